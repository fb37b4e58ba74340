diff -ruN a/rtl/mocoa_rsb.sv b/rtl/mocoa_rsb.sv
--- a/rtl/mocoa_rsb.sv	2026-12-22 20:42:15.336532322 +0000
+++ b/rtl/mocoa_rsb.sv	2026-12-22 20:42:15.344563151 +0000
@@ -119,6 +119,8 @@
   logic         read_throttle;
   logic         unsupported_write_valid;
   logic [63:0]  unsupported_write_record;
+  logic         burst_protocol_valid;
+  logic [63:0]  burst_protocol_record;
   logic         alloc_valid;
   logic [9:0]   alloc_line;
   logic         alloc_null;
@@ -206,8 +208,8 @@
   logic [255:0] commit_prior;
 
   // FAIL OUTPUT AND LOG
-  logic [4:0]       source_valid;
-  logic [4:0][63:0] source_record;
+  logic [5:0]       source_valid;
+  logic [5:0][63:0] source_record;
   logic             log_write;
   logic [63:0]      log_record;
   logic [31:0]      fail_count;
@@ -342,6 +344,8 @@
     .queue_throttle     (queue_throttle),
     .unsupported_valid  (unsupported_write_valid),
     .unsupported_record (unsupported_write_record),
+    .protocol_valid     (burst_protocol_valid),
+    .protocol_record    (burst_protocol_record),
     .alloc_valid        (alloc_valid),
     .alloc_line         (alloc_line),
     .alloc_null         (alloc_null),
@@ -574,8 +578,8 @@
   assign commit_prior = prior_chain[3] | prior_chain[4];
 
   // FAIL OUTPUT
-  assign source_valid = {unsupported_read_valid, unsupported_write_valid, protocol_valid, write_error_valid, check_record_valid};
-  assign source_record = {unsupported_read_record, unsupported_write_record, protocol_record, write_error_record, check_record};
+  assign source_valid = {burst_protocol_valid, unsupported_read_valid, unsupported_write_valid, protocol_valid, write_error_valid, check_record_valid};
+  assign source_record = {burst_protocol_record, unsupported_read_record, unsupported_write_record, protocol_record, write_error_record, check_record};
 
   rsb_fail_out u_fail_out (
     .clk           (core_clock),
diff -ruN a/rtl/rsb_fail_out.sv b/rtl/rsb_fail_out.sv
--- a/rtl/rsb_fail_out.sv	2026-12-22 20:42:15.337635875 +0000
+++ b/rtl/rsb_fail_out.sv	2026-12-22 20:42:15.344635058 +0000
@@ -4,8 +4,8 @@
 ) (
   input  logic             clk,
   input  logic             rst_n,
-  input  logic [4:0]       source_valid,
-  input  logic [4:0][63:0] source_record,
+  input  logic [5:0]       source_valid,
+  input  logic [5:0][63:0] source_record,
   output logic             fail_valid,
   output logic [63:0]      fail_data,
   input  logic             fail_ready,
@@ -20,13 +20,13 @@
   localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(DEPTH - 1);
   localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);
 
-  // HOLDING REGISTERS OF SOURCES 1 TO 4
-  logic [4:1]       hold_valid;
-  logic [4:1][63:0] hold_record;
-  logic [4:1]       hold_first;
-  logic [4:1]       hold_leave;
-  logic [4:1]       hold_load;
-  logic [4:1]       hold_drop;
+  // HOLDING REGISTERS OF SOURCES 1 TO 5
+  logic [5:1]       hold_valid;
+  logic [5:1][63:0] hold_record;
+  logic [5:1]       hold_first;
+  logic [5:1]       hold_leave;
+  logic [5:1]       hold_load;
+  logic [5:1]       hold_drop;
 
   // FIFO
   logic [63:0]              storage [DEPTH];
@@ -54,19 +54,22 @@
   assign fifo_full = occupancy == FULL_COUNT;
   assign fifo_empty = occupancy == '0;
 
+  // Source 5 ranks after source 2 and ahead of sources 3 and 4, which keep
+  // their numbers and registers.
   assign hold_first[1] = hold_valid[1];
   assign hold_first[2] = hold_valid[2] & ~hold_valid[1];
-  assign hold_first[3] = hold_valid[3] & ~|hold_valid[2:1];
-  assign hold_first[4] = hold_valid[4] & ~|hold_valid[3:1];
+  assign hold_first[5] = hold_valid[5] & ~|hold_valid[2:1];
+  assign hold_first[3] = hold_valid[3] & ~|hold_valid[2:1] & ~hold_valid[5];
+  assign hold_first[4] = hold_valid[4] & ~|hold_valid[3:1] & ~hold_valid[5];
 
   assign enter = (source_valid[0] | |hold_valid) & ~fifo_full;
-  assign hold_leave = (~source_valid[0] & ~fifo_full) ? hold_first : 4'b0000;
+  assign hold_leave = (~source_valid[0] & ~fifo_full) ? hold_first : 5'b00000;
 
   // The sources leave the DROPPED field at zero, and it is filled in here.
   always_comb begin
     stamped_record = source_record[0];
     if (!source_valid[0]) begin
-      for (int i = 4; i >= 1; i--)
+      for (int i = 5; i >= 1; i--)
         if (hold_first[i])
           stamped_record = hold_record[i];
     end
@@ -74,8 +77,8 @@
   end
 
   // A holding register that empties in this cycle takes a new record at once.
-  assign hold_load = source_valid[4:1] & (~hold_valid | hold_leave);
-  assign hold_drop = source_valid[4:1] & hold_valid & ~hold_leave;
+  assign hold_load = source_valid[5:1] & (~hold_valid | hold_leave);
+  assign hold_drop = source_valid[5:1] & hold_valid & ~hold_leave;
   assign source_drop = source_valid[0] & fifo_full;
 
   always_ff @(posedge clk)
@@ -85,7 +88,7 @@
       hold_valid <= hold_load | (hold_valid & ~hold_leave);
 
   always_ff @(posedge clk)
-    for (int i = 1; i <= 4; i++)
+    for (int i = 1; i <= 5; i++)
       if (hold_load[i])
         hold_record[i] <= source_record[i];
 
@@ -145,7 +148,7 @@
   // Drops are registered before they are added up, which keeps the adder
   // off the arbitration path. A drop in the cycle of an entry goes into the
   // next record.
-  assign drops_now = {2'b00, source_drop} + {2'b00, hold_drop[1]} + {2'b00, hold_drop[2]} + {2'b00, hold_drop[3]} + {2'b00, hold_drop[4]};
+  assign drops_now = {2'b00, source_drop} + {2'b00, hold_drop[1]} + {2'b00, hold_drop[2]} + {2'b00, hold_drop[3]} + {2'b00, hold_drop[4]} + {2'b00, hold_drop[5]};
   assign drops_total = {1'b0, drops_unreported} + {2'b00, dropped_last};
   assign drops_since = (drops_total > 5'd15) ? 4'd15 : drops_total[3:0];
 
diff -ruN a/rtl/rsb_write_path.sv b/rtl/rsb_write_path.sv
--- a/rtl/rsb_write_path.sv	2026-12-22 20:42:15.338905391 +0000
+++ b/rtl/rsb_write_path.sv	2026-12-22 20:42:15.344692748 +0000
@@ -22,6 +22,8 @@
 
   output logic         unsupported_valid,
   output logic [63:0]  unsupported_record,
+  output logic         protocol_valid,
+  output logic [63:0]  protocol_record,
 
   output logic         alloc_valid,
   output logic [9:0]   alloc_line,
@@ -68,6 +70,7 @@
   localparam int QUEUE_DEPTH = 9;
   localparam logic [3:0] SKID_LAST = 4'(SKID_DEPTH - 1);
   localparam logic [3:0] QUEUE_LAST = 4'(QUEUE_DEPTH - 1);
+  localparam logic [3:0] SHORT_OFFSET = 4'd15;
 
   // AW DECODE
   logic        aw_incr;
@@ -92,6 +95,9 @@
   logic [9:0]             queue_line [QUEUE_DEPTH];
   logic [3:0]             queue_lines [QUEUE_DEPTH];
   logic [5:0]             queue_sequence [QUEUE_DEPTH];
+  logic [7:0]             queue_length [QUEUE_DEPTH];
+  logic                   queue_single [QUEUE_DEPTH];
+  logic [4:0]             queue_address_low [QUEUE_DEPTH];
   logic [QUEUE_DEPTH-1:0] queue_clk;
   logic [3:0]             queue_tail;
   logic [3:0]             queue_head;
@@ -119,6 +125,24 @@
   logic [3:0]  w_offset;
   logic        skid_write;
 
+  // W BURST LENGTH
+  logic [7:0]  w_length;
+  logic [4:0]  w_address_low;
+  logic [7:0]  w_count;
+  logic [7:0]  w_index;
+  logic        w_single;
+  logic        w_next_final;
+  logic        w_final;
+  logic        w_end;
+  logic        w_short;
+  logic        w_ended;
+  logic        w_drop;
+  logic        w_over;
+  logic        w_fault;
+  logic [3:0]  protocol_id;
+  logic [15:0] protocol_address;
+  logic        protocol_short;
+
   // ALLOCATION
   logic       allocating;
   logic [3:0] alloc_slot;
@@ -199,8 +223,8 @@
       unsupported_record <= {3'd4, aw_id, 4'd0, 4'd0, aw_burst, aw_size, aw_len, aw_addr};
 
   // AW QUEUE
-  // An AW leaves the queue once it is allocated and all its beats have
-  // entered the skid. Beats in the skid carry what they need of it.
+  // An AW leaves the queue once it is allocated and its W burst has ended
+  // on wlast. Beats in the skid carry what they need of it.
   assign queue_pop = queue_valid[queue_head] & queue_allocated[queue_head] & queue_done[queue_head];
 
   always_ff @(posedge clk)
@@ -252,6 +276,9 @@
     logic [9:0]  line;
     logic [3:0]  lines;
     logic [5:0]  sequence_number;
+    logic [7:0]  length;
+    logic        single;
+    logic [4:0]  address_low;
 
     always_ff @(posedge queue_clk[i]) begin
       id <= aw_id;
@@ -262,6 +289,9 @@
       line <= aw_line;
       lines <= aw_lines;
       sequence_number <= aw_sequence;
+      length <= aw_len;
+      single <= aw_len == 8'd0;
+      address_low <= aw_addr[4:0];
     end
 
     assign queue_id[i] = id;
@@ -272,6 +302,9 @@
     assign queue_line[i] = line;
     assign queue_lines[i] = lines;
     assign queue_sequence[i] = sequence_number;
+    assign queue_length[i] = length;
+    assign queue_single[i] = single;
+    assign queue_address_low[i] = address_low;
   end
 
   // The head that pops in this cycle has all its beats in the skid and is
@@ -294,6 +327,9 @@
       w_line = aw_line;
       w_sequence = aw_sequence;
       w_id = aw_id;
+      w_length = aw_len;
+      w_single = aw_len == 8'd0;
+      w_address_low = aw_addr[4:0];
     end else begin
       w_null = queue_null[w_slot];
       w_start = queue_start[w_slot];
@@ -302,16 +338,33 @@
       w_line = queue_line[w_slot];
       w_sequence = queue_sequence[w_slot];
       w_id = queue_id[w_slot];
+      w_length = queue_length[w_slot];
+      w_single = queue_single[w_slot];
+      w_address_low = queue_address_low[w_slot];
     end
   end
 
   assign w_beat = w_first ? w_start : w_next_beat;
   assign w_step = w_wrap ? ((w_beat & ~{7'd0, w_mask}) | ((w_beat + 11'd1) & {7'd0, w_mask})) : w_beat + 11'd1;
-  assign w_offset = 4'(w_beat[10:1] - w_line);
-
-  // Beats of a null write are dropped, except the last, which marks the end
-  // of its burst in order with the other beats.
-  assign skid_write = w_accept & (~w_null | w_last);
+  // W BURST LENGTH
+  // Beat len + 1 ends the burst for the block, with or without wlast, and
+  // the beats after it are dropped up to wlast. The last beat of a burst
+  // that ends early takes an offset past every line of its AW, so it waits
+  // until the AW is allocated and its B then closes every line.
+  // Whether a beat is its burst's last by length is known a cycle ahead, so
+  // that the compare stays off the skid write, which is late already.
+  assign w_index = w_first ? 8'd0 : w_count;
+  assign w_final = w_first ? w_single : w_next_final;
+  assign w_end = w_last | w_final;
+  assign w_short = w_last & ~w_final;
+  assign w_over = w_ended | w_drop;
+  assign w_fault = w_ended | (w_short & ~w_over);
+
+  assign w_offset = w_short ? SHORT_OFFSET : 4'(w_beat[10:1] - w_line);
+
+  // Beats of a null write are dropped, except the one that ends its burst,
+  // which marks the end in order with the other beats.
+  assign skid_write = w_accept & ~w_over & (~w_null | w_end);
 
   always_ff @(posedge clk)
     if (!rst_n) begin
@@ -327,8 +380,38 @@
     end
 
   always_ff @(posedge clk)
-    if (w_accept)
+    if (w_accept) begin
       w_next_beat <= w_step;
+      w_count <= w_index + 8'd1;
+      w_next_final <= w_index + 8'd1 == w_length;
+    end
+
+  always_ff @(posedge clk)
+    if (!rst_n) begin
+      w_ended <= 1'b0;
+      w_drop <= 1'b0;
+    end else if (w_accept) begin
+      w_ended <= ~w_over & w_final & ~w_last;
+      w_drop <= w_over & ~w_last;
+    end
+
+  // W BURST LENGTH RECORD
+  // A long burst is reported at its first beat past len + 1, a short one at
+  // its wlast beat.
+  always_ff @(posedge clk)
+    if (!rst_n)
+      protocol_valid <= 1'b0;
+    else
+      protocol_valid <= w_accept & w_fault;
+
+  always_ff @(posedge clk)
+    if (w_accept && w_fault) begin
+      protocol_id <= w_id;
+      protocol_address <= {w_start, w_address_low};
+      protocol_short <= ~w_ended;
+    end
+
+  assign protocol_record = {3'd6, protocol_id, 4'd0, 5'd0, protocol_address, 30'd0, 1'b1, protocol_short};
 
   // ALLOCATION
   // One line a cycle. A line that already has an entry waits for it to be
@@ -428,7 +511,7 @@
       offset <= w_offset;
       sequence_number <= w_sequence;
       id <= w_id;
-      last <= w_last;
+      last <= w_end;
       null_beat <= w_null;
     end
 
@@ -546,6 +629,7 @@
       assert (!(aw_valid && queue_valid[queue_tail] && !(queue_pop && queue_head == queue_tail)));
       assert (!(skid_write && skid_valid[skid_tail]));
       assert (!(w_valid && !w_has_aw));
+      assert (!(candidate_valid && skid_last[issue_pointer] && candidate_distance == 6'd0));
       assert (!(commit_valid && commit_index != skid_head));
       assert (!(issue_valid && pending_valid && !issue_null && !pending_null && issue_beat == pending_beat));
     end
