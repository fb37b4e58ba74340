diff -ruN a/rtl/mocoa_rsb.sv b/rtl/mocoa_rsb.sv
--- a/rtl/mocoa_rsb.sv
+++ b/rtl/mocoa_rsb.sv
@@ -71,6 +71,7 @@
   logic [3:0]   aw_id;
   logic [35:0]  aw_addr;
   logic [7:0]   aw_len;
+  logic         aw_single;                // one-beat burst, for the W burst length count
   logic [2:0]   aw_size;
   logic [1:0]   aw_burst;
   logic         w_valid;
@@ -119,6 +120,8 @@
   logic         read_throttle;
   logic         unsupported_write_valid;
   logic [63:0]  unsupported_write_record;
+  logic         burst_protocol_valid;
+  logic [63:0]  burst_protocol_record;
   logic         alloc_valid;
   logic [9:0]   alloc_line;
   logic         alloc_null;
@@ -206,8 +209,8 @@
   logic [255:0] commit_prior;
 
   // FAIL OUTPUT AND LOG
-  logic [4:0]       source_valid;
-  logic [4:0][63:0] source_record;
+  logic [5:0]       source_valid;
+  logic [5:0][63:0] source_record;
   logic             log_write;
   logic [63:0]      log_record;
   logic [31:0]      fail_count;
@@ -291,6 +294,7 @@
     .aw_id       (aw_id),
     .aw_addr     (aw_addr),
     .aw_len      (aw_len),
+    .aw_single   (aw_single),
     .aw_size     (aw_size),
     .aw_burst    (aw_burst),
     .w_valid     (w_valid),
@@ -332,6 +336,7 @@
     .aw_id              (aw_id),
     .aw_addr            (aw_addr),
     .aw_len             (aw_len),
+    .aw_single          (aw_single),
     .aw_size            (aw_size),
     .aw_burst           (aw_burst),
     .w_valid            (w_valid),
@@ -342,6 +347,8 @@
     .queue_throttle     (queue_throttle),
     .unsupported_valid  (unsupported_write_valid),
     .unsupported_record (unsupported_write_record),
+    .protocol_valid     (burst_protocol_valid),
+    .protocol_record    (burst_protocol_record),
     .alloc_valid        (alloc_valid),
     .alloc_line         (alloc_line),
     .alloc_null         (alloc_null),
@@ -574,8 +581,8 @@
   assign commit_prior = prior_chain[3] | prior_chain[4];
 
   // FAIL OUTPUT
-  assign source_valid = {unsupported_read_valid, unsupported_write_valid, protocol_valid, write_error_valid, check_record_valid};
-  assign source_record = {unsupported_read_record, unsupported_write_record, protocol_record, write_error_record, check_record};
+  assign source_valid = {burst_protocol_valid, unsupported_read_valid, unsupported_write_valid, protocol_valid, write_error_valid, check_record_valid};
+  assign source_record = {burst_protocol_record, unsupported_read_record, unsupported_write_record, protocol_record, write_error_record, check_record};
 
   rsb_fail_out u_fail_out (
     .clk           (core_clock),
diff -ruN a/rtl/rsb_fail_out.sv b/rtl/rsb_fail_out.sv
--- a/rtl/rsb_fail_out.sv
+++ b/rtl/rsb_fail_out.sv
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
 
diff -ruN a/rtl/rsb_tap.sv b/rtl/rsb_tap.sv
--- a/rtl/rsb_tap.sv
+++ b/rtl/rsb_tap.sv
@@ -43,6 +43,7 @@
   output logic [3:0]   aw_id,
   output logic [35:0]  aw_addr,
   output logic [7:0]   aw_len,
+  output logic         aw_single,
   output logic [2:0]   aw_size,
   output logic [1:0]   aw_burst,
 
@@ -115,6 +116,7 @@
     aw_id <= axi_awid;
     aw_addr <= axi_awaddr;
     aw_len <= axi_awlen;
+    aw_single <= axi_awlen == 8'd0;
     aw_size <= axi_awsize;
     aw_burst <= axi_awburst;
   end
diff -ruN a/rtl/rsb_write_path.sv b/rtl/rsb_write_path.sv
--- a/rtl/rsb_write_path.sv
+++ b/rtl/rsb_write_path.sv
@@ -9,6 +9,7 @@
   input  logic [3:0]   aw_id,
   input  logic [35:0]  aw_addr,
   input  logic [7:0]   aw_len,
+  input  logic         aw_single,
   input  logic [2:0]   aw_size,
   input  logic [1:0]   aw_burst,
 
@@ -22,6 +23,8 @@
 
   output logic         unsupported_valid,
   output logic [63:0]  unsupported_record,
+  output logic         protocol_valid,
+  output logic [63:0]  protocol_record,
 
   output logic         alloc_valid,
   output logic [9:0]   alloc_line,
@@ -68,6 +71,7 @@
   localparam int QUEUE_DEPTH = 9;
   localparam logic [3:0] SKID_LAST = 4'(SKID_DEPTH - 1);
   localparam logic [3:0] QUEUE_LAST = 4'(QUEUE_DEPTH - 1);
+  localparam logic [3:0] SHORT_OFFSET = 4'd15;
 
   // AW DECODE
   logic        aw_incr;
@@ -92,6 +96,9 @@
   logic [9:0]             queue_line [QUEUE_DEPTH];
   logic [3:0]             queue_lines [QUEUE_DEPTH];
   logic [5:0]             queue_sequence [QUEUE_DEPTH];
+  logic [7:0]             queue_length [QUEUE_DEPTH];
+  logic                   queue_single [QUEUE_DEPTH];
+  logic [4:0]             queue_address_low [QUEUE_DEPTH];
   logic [QUEUE_DEPTH-1:0] queue_clk;
   logic [3:0]             queue_tail;
   logic [3:0]             queue_head;
@@ -119,6 +126,24 @@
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
@@ -199,8 +224,8 @@
       unsupported_record <= {3'd4, aw_id, 4'd0, 4'd0, aw_burst, aw_size, aw_len, aw_addr};
 
   // AW QUEUE
-  // An AW leaves the queue once it is allocated and all its beats have
-  // entered the skid. Beats in the skid carry what they need of it.
+  // An AW leaves the queue once it is allocated and its W burst has ended
+  // on wlast. Beats in the skid carry what they need of it.
   assign queue_pop = queue_valid[queue_head] & queue_allocated[queue_head] & queue_done[queue_head];
 
   always_ff @(posedge clk)
@@ -252,6 +277,9 @@
     logic [9:0]  line;
     logic [3:0]  lines;
     logic [5:0]  sequence_number;
+    logic [7:0]  length;
+    logic        single;
+    logic [4:0]  address_low;
 
     always_ff @(posedge queue_clk[i]) begin
       id <= aw_id;
@@ -262,6 +290,9 @@
       line <= aw_line;
       lines <= aw_lines;
       sequence_number <= aw_sequence;
+      length <= aw_len;
+      single <= aw_single;
+      address_low <= aw_addr[4:0];
     end
 
     assign queue_id[i] = id;
@@ -272,6 +303,9 @@
     assign queue_line[i] = line;
     assign queue_lines[i] = lines;
     assign queue_sequence[i] = sequence_number;
+    assign queue_length[i] = length;
+    assign queue_single[i] = single;
+    assign queue_address_low[i] = address_low;
   end
 
   // The head that pops in this cycle has all its beats in the skid and is
@@ -294,6 +328,9 @@
       w_line = aw_line;
       w_sequence = aw_sequence;
       w_id = aw_id;
+      w_length = aw_len;
+      w_single = aw_single;
+      w_address_low = aw_addr[4:0];
     end else begin
       w_null = queue_null[w_slot];
       w_start = queue_start[w_slot];
@@ -302,16 +339,33 @@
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
@@ -327,8 +381,39 @@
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
+  // The fields are taken in every cycle, since the fail output reads them
+  // only with protocol_valid. An enable on the fault arrives too late.
+  always_ff @(posedge clk) begin
+    protocol_id <= w_id;
+    protocol_address <= {w_start, w_address_low};
+    protocol_short <= ~w_ended;
+  end
+
+  assign protocol_record = {3'd6, protocol_id, 4'd0, 5'd0, protocol_address, 30'd0, 1'b1, protocol_short};
 
   // ALLOCATION
   // One line a cycle. A line that already has an entry waits for it to be
@@ -428,7 +513,7 @@
       offset <= w_offset;
       sequence_number <= w_sequence;
       id <= w_id;
-      last <= w_last;
+      last <= w_end;
       null_beat <= w_null;
     end
 
@@ -546,6 +631,7 @@
       assert (!(aw_valid && queue_valid[queue_tail] && !(queue_pop && queue_head == queue_tail)));
       assert (!(skid_write && skid_valid[skid_tail]));
       assert (!(w_valid && !w_has_aw));
+      assert (!(candidate_valid && skid_last[issue_pointer] && candidate_distance == 6'd0));
       assert (!(commit_valid && commit_index != skid_head));
       assert (!(issue_valid && pending_valid && !issue_null && !pending_null && issue_beat == pending_beat));
     end
diff --git a/tb/mocoa_rsb_tb.sv b/tb/mocoa_rsb_tb.sv
index 9a1612b..bbcad53 100644
--- a/tb/mocoa_rsb_tb.sv
+++ b/tb/mocoa_rsb_tb.sv
@@ -386,7 +386,7 @@ module mocoa_rsb_tb;
       axi_wready = w_go;
       axi_wdata = w_burst.wdata[w_index];
       axi_wstrb = w_burst.wstrb[w_index];
-      axi_wlast = w_index == w_burst.beats() - 1;
+      axi_wlast = w_index == w_burst.w_beats() - 1;
     end else begin
       axi_wvalid = 1'b0;
       axi_wready = junk.chance(50);
@@ -437,7 +437,7 @@ module mocoa_rsb_tb;
     if (aw_go)
       model.aw(aw_burst.id, aw_burst.addr, aw_burst.len, aw_burst.size, aw_burst.kind, now);
     if (w_go)
-      model.w(w_burst.beat_addr(w_index), now);
+      model.w(w_burst.beat_addr(w_index), w_index == w_burst.w_beats() - 1, now);
     if (ar_go)
       model.ar(ar_burst.id, ar_burst.addr, ar_burst.len, ar_burst.size, ar_burst.kind, now);
     if (model.tracking && !model.uncertain(now) && model.reads_open >= READS_THRESHOLD)
@@ -469,7 +469,7 @@ module mocoa_rsb_tb;
     end
     if (errors + model.errors >= 30)
       fail_and_stop("too many errors");
-    if (now > limit_cycles && limit_cycles > 0)
+    if (now - test_start > limit_cycles && limit_cycles > 0)
       fail_and_stop($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit_cycles));
   endtask
 
@@ -2408,38 +2408,268 @@ module mocoa_rsb_tb;
     check_log("mixed", 0);
   endtask
 
+  // W BURST LENGTH
+  // Write data whose every byte differs from each of the given beats
+  function automatic bit [255:0] unlike(bit [255:0] others[$]);
+    bit [255:0] value;
+    bit clash;
+    value = rng.beat();
+    for (int lane = 0; lane < 32; lane++)
+      do begin
+        clash = rsb_random::is_reserved(value[lane*8 +: 8]);
+        foreach (others[index])
+          if (value[lane*8 +: 8] == others[index][lane*8 +: 8])
+            clash = 1;
+        if (clash)
+          value[lane*8 +: 8] = value[lane*8 +: 8] + 8'd37;
+      end while (clash);
+    return value;
+  endfunction
+
+  // A write whose W burst has sent beats where its AW has len + 1 = beats.
+  // Each beat sent differs in every byte from the old bytes of every beat
+  // address it could land on, and from the other beats sent.
+  function automatic rsb_burst bad_write(bit [3:0] id, bit [35:0] addr, int beats, int sent);
+    rsb_burst burst;
+    bit [255:0] others[$];
+    burst = make_write(id, addr, beats);
+    burst.w_count = sent;
+    burst.complete();
+    for (int index = 0; index < beats + sent; index++)
+      others.push_back(ctrl.peek(burst.beat_addr(index)));
+    for (int index = 0; index < sent; index++) begin
+      burst.wdata[index] = unlike(others);
+      others.push_back(burst.wdata[index]);
+    end
+    return burst;
+  endfunction
+
+  task automatic test_wburst();
+    rsb_burst first;
+    rsb_burst second;
+    rsb_burst burst;
+    rsb_burst long_burst;
+    rsb_burst held_line;
+    rsb_burst short_burst;
+    rsb_burst bad[$];
+    bit [255:0] old_data[$];
+    bit [255:0] others[$];
+    bit [35:0] outside;
+    counters_t baseline;
+    int drops_reported;
+    limit_cycles = 40000;
+    setup(pick_window());
+    read_counters(baseline);
+    drops_reported = model.drops_reported;
+    outside = base ^ 36'h0_0001_0000;
+
+    // random traffic in lines 256 to 767 throughout
+    background_traffic();
+    traffic.inject_percent = 2;
+    cycles(300);
+
+    // C15: AW ID 0 and AW ID 1 of one beat each, then three W beats for ID 0
+    // and one for ID 1. The traffic pauses and the first W beat is held
+    // until both AWs are sent, because throttle can delay the second AW.
+    traffic.enabled = 0;
+    while (!engine.idle())
+      cycles(1);
+    first = bad_write(0, line_addr(0), 1, 3);
+    first.w_lag = limit_cycles;
+    second = make_write(1, line_addr(1), 1);
+    others = first.wdata;
+    others.push_back(ctrl.peek(line_addr(1)));
+    second.wdata[0] = unlike(others);
+    second.w_lag = 0;
+    issue(first);
+    issue(second);
+    bad.push_back(first);
+    wait_issued(second);
+    first.w_lag = 0;
+    traffic.enabled = 1;
+
+    // short bursts, one of them a null write outside the window
+    burst = bad_write(2, line_addr(8), 4, 3);
+    issue(burst);
+    bad.push_back(burst);
+    burst = bad_write(3, line_addr(24), 16, 1);
+    burst.w_lag = 0;
+    issue(burst);
+    bad.push_back(burst);
+    burst = bad_write(4, outside + 36'h800, 4, 2);
+    issue(burst);
+    bad.push_back(burst);
+
+    // long bursts, whose extra beats would run on into the next line
+    long_burst = bad_write(5, line_addr(16), 2, 5);
+    long_burst.w_lag = 0;
+    issue(long_burst);
+    bad.push_back(long_burst);
+    burst = bad_write(6, outside + 36'h400, 2, 4);
+    issue(burst);
+    bad.push_back(burst);
+    foreach (bad[index])
+      wait_done(bad[index]);
+    wait_done(second);
+    cycles(1000);
+    drain();
+    note($sformatf("%0d PROTOCOL records for W bursts and %0d dropped behind an earlier one, %0d expected",
+                   model.w_protocol_received, model.w_protocol_dropped, model.w_protocol_expected));
+    if (model.w_protocol_expected != bad.size())
+      fail($sformatf("bench: %0d PROTOCOL records expected for %0d bad bursts", model.w_protocol_expected, bad.size()));
+    if (model.w_protocol_received + model.w_protocol_dropped != model.w_protocol_expected)
+      fail($sformatf("%0d PROTOCOL records for W bursts and %0d dropped, expected %0d", model.w_protocol_received,
+                     model.w_protocol_dropped, model.w_protocol_expected));
+
+    // The shadow holds what the model holds. The reads carry no injected
+    // lanes, so a single MISMATCH fails the test.
+    verify_lines(line_addr(0), 4, 0);
+    verify_lines(line_addr(8), 4, 0);
+    verify_lines(line_addr(16), 4, 0);
+    verify_lines(line_addr(24), 8, 0);
+
+    // the dropped beats read back where they could have landed must fail
+    for (int index = 0; index < 4; index++) begin
+      old_data.delete();
+      old_data.push_back(first.wdata[1 + index % 2]);
+      stale_read(4'(1 + index), line_addr(0) + 36'(32 + 32 * (index / 2)), old_data, burst);
+    end
+    old_data.delete();
+    for (int index = 2; index < 5; index++)
+      old_data.push_back(long_burst.wdata[index]);
+    stale_read(7, line_addr(17), old_data, burst);
+    drain();
+
+    // every line of a bad burst takes a new write, so none was left open
+    for (int line = 0; line < 32; line += 8) begin
+      burst = make_write(4'(8 + line / 8), line_addr(line), line == 24 ? 16 : 4);
+      issue(burst);
+    end
+    drain();
+    verify_lines(line_addr(0), 32, 5);
+    verify_lines(line_addr(256), 512, 2);
+
+    // SHORT BURST BEHIND A HELD LINE
+    // The short burst covers lines 40 to 42, and line 42 is held by an
+    // earlier write whose B comes late. The burst's own B is given first, so
+    // the block must keep it until line 42 is allocated, or that entry is
+    // never closed and the rewrite below waits at allocation for good.
+    held_line = make_write(9, line_addr(42), 2);
+    held_line.b_delay = 200;
+    held_line.w_lag = 0;
+    issue(held_line);
+    short_burst = bad_write(10, line_addr(40) + 36'h20, 4, 3);
+    short_burst.b_delay = 2;
+    short_burst.w_lag = 0;
+    issue(short_burst);
+    wait_done(held_line);
+    wait_done(short_burst);
+    if (short_burst.b_cycle >= held_line.b_cycle)
+      fail("bench: the short burst's B came after the B of the write that holds its last line");
+    drain();
+    if (model.w_protocol_received + model.w_protocol_dropped != model.w_protocol_expected ||
+        model.w_protocol_expected != bad.size() + 1)
+      fail($sformatf("%0d PROTOCOL records for W bursts and %0d dropped, expected %0d", model.w_protocol_received,
+                     model.w_protocol_dropped, bad.size() + 1));
+    verify_lines(line_addr(40), 4, 0);
+
+    // every line of the short burst takes a new write that merges
+    snapshot(line_addr(40), 16, old_data);
+    burst = make_write(11, line_addr(40), 16);
+    foreach (burst.wdata[index])
+      burst.wdata[index] = distinct_beat(old_data[index], old_data[index]);
+    issue(burst);
+    drain();
+    while (old_data.size() > 6)
+      void'(old_data.pop_back());
+    stale_read(12, line_addr(40), old_data, burst);
+    drain();
+    verify_lines(line_addr(40), 8, 0);
+
+    // a dropped W burst record is counted in the next record that enters
+    if (model.drops_reported - drops_reported != model.dropped_records - baseline.dropped)
+      fail($sformatf("wburst: the records carry %0d drops, %0d records went missing",
+                     model.drops_reported - drops_reported, model.dropped_records - baseline.dropped));
+    check_counters(baseline, "wburst");
+    check_log("wburst");
+  endtask
+
   // RUN
+  // +test takes a list such as errors,wburst. Each test after the first
+  // starts from a reset of both domains, with new bench objects seeded as
+  // when it runs alone.
+  int test_start = 0;
+
+  function automatic void split_tests(string list, ref string names[$]);
+    int first;
+    first = 0;
+    for (int index = 0; index <= list.len(); index++)
+      if (index == list.len() || list.getc(index) == ",") begin
+        if (index > first)
+          names.push_back(list.substr(first, index - 1));
+        first = index + 1;
+      end
+  endfunction
+
+  function automatic void renew_bench();
+    rng = new(seed);
+    junk = new(seed + 1000);
+    engine = new(rng);
+    ctrl = new(rng);
+    traffic = new(rng, engine, ctrl);
+    traffic.b_limit = B_LIMIT;
+    model = new();
+    throttle_lag = 2;
+    ready_stall_percent = 0;
+    shared_bus = 0;
+    sink_mode = 0;
+  endfunction
+
   initial begin
+    string test_list;
+    string tests[$];
     limit_cycles = 400000;
     #0.05;
-    power_up();
-    case (test_name)
-      "workload": test_workload();
-      "latency": test_latency();
-      "conflicts": test_conflicts();
-      "table": test_table();
-      "onebank": test_onebank();
-      "throttle": test_throttle();
-      "errors": test_errors();
-      "resets": test_resets();
-      "ring": test_ring();
-      "backpressure": test_backpressure();
-      "scan": test_scan();
-      "mixed": test_mixed();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
-    drain();
-    errors += model.errors;
-    if (traffic.condition_misses > 0 && traffic.keep_conditions)
-      note($sformatf("%0d bursts could not be placed under the throughput conditions", traffic.condition_misses));
-    note($sformatf("%0d records, %0d beats compared, %0d unsupported bursts, %0d records dropped, %0d throttle cycles",
-                   model.records_received, model.checked_beats, model.unsupported_bursts, model.dropped_records,
-                   throttle_cycles));
+    test_list = test_name;
+    split_tests(test_list, tests);
+    foreach (tests[position]) begin
+      test_name = tests[position];
+      if (position > 0) begin
+        renew_bench();
+        test_start = now;
+      end
+      power_up();
+      case (test_name)
+        "workload": test_workload();
+        "latency": test_latency();
+        "conflicts": test_conflicts();
+        "table": test_table();
+        "onebank": test_onebank();
+        "throttle": test_throttle();
+        "errors": test_errors();
+        "resets": test_resets();
+        "ring": test_ring();
+        "backpressure": test_backpressure();
+        "scan": test_scan();
+        "mixed": test_mixed();
+        "wburst": test_wburst();
+        default: fail($sformatf("unknown test %s", test_name));
+      endcase
+      drain();
+      errors += model.errors;
+      if (traffic.condition_misses > 0 && traffic.keep_conditions)
+        note($sformatf("%0d bursts could not be placed under the throughput conditions", traffic.condition_misses));
+      note($sformatf("%0d records, %0d beats compared, %0d unsupported bursts, %0d records dropped, %0d throttle cycles",
+                     model.records_received, model.checked_beats, model.unsupported_bursts, model.dropped_records,
+                     throttle_cycles));
+    end
     finished = 1;
+    if (tests.size() == 0)
+      fail("no test named");
     if (errors == 0)
       $display("BENCH PASS");
     else
-      $display("BENCH FAIL test %s with %0d errors", test_name, errors);
+      $display("BENCH FAIL test %s with %0d errors", test_list, errors);
     $finish;
   end
 
diff --git a/tb/rsb_burst.sv b/tb/rsb_burst.sv
index 917f71e..284e803 100644
--- a/tb/rsb_burst.sv
+++ b/tb/rsb_burst.sv
@@ -12,6 +12,7 @@ class rsb_burst;
   // WRITE DATA AND RESPONSE
   bit [255:0] wdata[$];
   bit [31:0] wstrb[$];
+  int w_count = -1;                  // W beats sent, wlast on the last; below zero: len + 1
   int effect_delay = 0;              // cycles from a W beat to its memory write
   int b_delay = 4;                   // cycles from wlast to B, at least one
   bit [1:0] bresp = 2'd0;
@@ -55,6 +56,10 @@ class rsb_burst;
     return int'(len) + 1;
   endfunction
 
+  function int w_beats();
+    return w_count < 0 ? beats() : w_count;
+  endfunction
+
   // Beat address by the AXI rules for aligned and unaligned starts
   static function bit [35:0] axi_beat_addr(bit [35:0] start, bit [7:0] count, bit [2:0] beat_size,
                                            bit [1:0] burst_kind, int index);
@@ -112,9 +117,9 @@ class rsb_burst;
       expect_bad.push_back(32'd0);
     while (has_expect.size() < beats())
       has_expect.push_back(1'b0);
-    while (write && wstrb.size() < beats())
+    while (write && (wstrb.size() < beats() || wstrb.size() < w_beats()))
       wstrb.push_back(32'hFFFF_FFFF);
-    while (write && wdata.size() < beats())
+    while (write && (wdata.size() < beats() || wdata.size() < w_beats()))
       wdata.push_back(256'd0);
   endfunction
 endclass
diff --git a/tb/rsb_controller.sv b/tb/rsb_controller.sv
index a815c2e..c3a0a0a 100644
--- a/tb/rsb_controller.sv
+++ b/tb/rsb_controller.sv
@@ -117,6 +117,8 @@ class rsb_controller;
     writes_open++;
   endfunction
 
+  // Beats past the AW's length never reach memory, and those that a short
+  // burst lacks leave the old bytes
   function void accept_w(rsb_burst burst, int index, int cyc);
     pending_t entry;
     int due;
@@ -126,9 +128,10 @@ class rsb_controller;
     entry.w_cycle = cyc;
     entry.due = cyc + burst.effect_delay;
     entry.serial = burst.serial;
-    pending.push_back(entry);
+    if (index < burst.beats())
+      pending.push_back(entry);
     w_beats++;
-    if (index == burst.beats() - 1) begin
+    if (index == burst.w_beats() - 1) begin
       burst.last_cycle = cyc;
       due = cyc + (burst.b_delay < 1 ? 1 : burst.b_delay);
       if (b_deadline > 0 && due > burst.issue_cycle + b_deadline)
diff --git a/tb/rsb_engine.sv b/tb/rsb_engine.sv
index 8058907..0d32f91 100644
--- a/tb/rsb_engine.sv
+++ b/tb/rsb_engine.sv
@@ -58,7 +58,7 @@ class rsb_engine;
     int index;
     index = burst.beats_done;
     burst.beats_done++;
-    if (burst.beats_done == burst.beats())
+    if (burst.beats_done == burst.w_beats())
       void'(w_open.pop_front());
     return index;
   endfunction
diff --git a/tb/rsb_ref_model.sv b/tb/rsb_ref_model.sv
index 5d61502..bbf89e1 100644
--- a/tb/rsb_ref_model.sv
+++ b/tb/rsb_ref_model.sv
@@ -5,6 +5,7 @@ class rsb_ref_model;
     bit optional;
     int expire;
     bit timed;                       // held to the record latency limit
+    bit droppable;                   // its holding register may still hold an earlier record
   } expect_t;
 
   typedef struct {
@@ -18,6 +19,13 @@ class rsb_ref_model;
     int cycle;
   } request_t;
 
+  typedef struct {
+    bit [3:0] id;
+    bit [35:0] addr;
+    bit [7:0] len;
+    int count;
+  } w_burst_t;
+
   localparam bit [63:0] DROP_FIELD = 64'h01E0_0000_0000_0000;
   localparam int LATENCY_LIMIT = 10;
   localparam int LOG_DEPTH = 128;
@@ -25,6 +33,7 @@ class rsb_ref_model;
   expect_t expected[$];
   request_t reads[16][$];
   request_t writes[16][$];
+  w_burst_t w_order[$];              // AWs in order, each until its wlast beat
   int last_w_cycle[bit [29:0]];
 
   bit tracking = 0;
@@ -39,6 +48,9 @@ class rsb_ref_model;
   int records_received = 0;
   int checked_beats = 0;
   int unsupported_bursts = 0;
+  int w_protocol_expected = 0;       // PROTOCOL records of bad W bursts
+  int w_protocol_received = 0;
+  int w_protocol_dropped = 0;
   int drops_reported = 0;
   int dropped_records = 0;
   int worst_latency = -1;
@@ -68,6 +80,7 @@ class rsb_ref_model;
       reads[id].delete();
       writes[id].delete();
     end
+    w_order.delete();
     reads_ended += reads_open;
     reads_open = 0;
   endfunction
@@ -127,6 +140,7 @@ class rsb_ref_model;
     entry.optional = optional || uncertain(cyc);
     entry.expire = cyc + 2000;
     entry.timed = timed && !entry.optional;
+    entry.droppable = 0;
     expected.push_back(entry);
   endfunction
 
@@ -159,6 +173,7 @@ class rsb_ref_model;
       return;
     request = describe(1, addr, len, size, kind);
     writes[id].push_back(request);
+    w_order.push_back('{id, addr, len, 0});
     if (!request.supported) begin
       expect_record(unsupported_record(4, id, request), cyc, !armed, 0);
       unsupported_bursts++;
@@ -170,9 +185,62 @@ class rsb_ref_model;
     end
   endfunction
 
-  function void w(bit [35:0] addr, int cyc);
-    if (tracking)
+  // W BURST LENGTH
+  // A burst is counted against its AW's len, null writes included. Beats
+  // past len + 1 are dropped and the beats that a short burst lacks keep the
+  // old bytes. The controller's memory does the same, so reads compare
+  // against it and only the record is predicted here.
+  function bit [63:0] w_burst_record(w_burst_t burst, bit [1:0] source);
+    bit [63:0] value;
+    value = record(6, burst.id);
+    value[47:32] = burst.addr[15:0];
+    value[1:0] = source;
+    return value;
+  endfunction
+
+  static function bit is_w_protocol(bit [63:0] value);
+    return value[63:61] == 3'd6 && value[1];
+  endfunction
+
+  // The W burst records share one holding register in the block. While an
+  // earlier one has not left the stream that register may still be full, so
+  // the new record may be dropped and counted instead.
+  function void expect_w_protocol(bit [63:0] value, int cyc);
+    bit waiting;
+    waiting = 0;
+    foreach (expected[index])
+      if (is_w_protocol(expected[index].value))
+        waiting = 1;
+    expect_record(value, cyc, 0, 0);
+    expected[expected.size() - 1].droppable = waiting && !expected[expected.size() - 1].optional;
+    w_protocol_expected++;
+  endfunction
+
+  function void record_dropped(int index);
+    dropped_records++;
+    if (is_w_protocol(expected[index].value))
+      w_protocol_dropped++;
+  endfunction
+
+  function void w(bit [35:0] addr, bit last, int cyc);
+    int expected_beats;
+    if (!tracking)
+      return;
+    if (w_order.size() == 0) begin
+      error("bench: a W beat with no AW ahead of it");
+      return;
+    end
+    w_order[0].count++;
+    expected_beats = int'(w_order[0].len) + 1;
+    if (w_order[0].count <= expected_beats)
       last_w_cycle[addr[35:6]] = cyc;
+    if (w_order[0].count == expected_beats + 1)
+      expect_w_protocol(w_burst_record(w_order[0], 2'd2), cyc);
+    if (last) begin
+      if (w_order[0].count < expected_beats)
+        expect_w_protocol(w_burst_record(w_order[0], 2'd3), cyc);
+      void'(w_order.pop_front());
+    end
   endfunction
 
   function void b(bit [3:0] id, bit [1:0] resp, int cyc);
@@ -264,6 +332,8 @@ class rsb_ref_model;
         found = index;
     drops_reported += int'(value[56:53]);
     records_received++;
+    if (is_w_protocol(value))
+      w_protocol_received++;
     if (log_records.size() < LOG_DEPTH)
       log_records.push_back(value);
     else
@@ -294,8 +364,11 @@ class rsb_ref_model;
   function void check_overdue(int cyc, int limit);
     for (int index = expected.size() - 1; index >= 0; index--)
       if (!expected[index].optional && expected[index].cycle + limit < cyc) begin
-        error($sformatf("no fail record %016h for the event in cycle %0d", expected[index].value,
-                        expected[index].cycle));
+        if (expected[index].droppable)
+          record_dropped(index);
+        else
+          error($sformatf("no fail record %016h for the event in cycle %0d", expected[index].value,
+                          expected[index].cycle));
         expected.delete(index);
       end
   endfunction
@@ -321,8 +394,8 @@ class rsb_ref_model;
   function void settle();
     for (int index = expected.size() - 1; index >= 0; index--) begin
       if (!expected[index].optional) begin
-        if (allow_drops)
-          dropped_records++;
+        if (allow_drops || expected[index].droppable)
+          record_dropped(index);
         else
           error($sformatf("no fail record %016h for the event in cycle %0d", expected[index].value,
                           expected[index].cycle));
diff --git a/tb/write_path/rsb_write_path_tb.sv b/tb/write_path/rsb_write_path_tb.sv
index 2979d08..c6a40c4 100644
--- a/tb/write_path/rsb_write_path_tb.sv
+++ b/tb/write_path/rsb_write_path_tb.sv
@@ -138,6 +138,7 @@ module rsb_write_path_tb;
     .aw_id              (aw_id),
     .aw_addr            (aw_addr),
     .aw_len             (aw_len),
+    .aw_single          (aw_len == 8'd0),
     .aw_size            (aw_size),
     .aw_burst           (aw_burst),
     .w_valid            (w_valid),
