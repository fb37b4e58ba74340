// AW queue, W skid buffer, entry allocation and the write issue pipeline.
module rsb_write_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [19:0]  window,

  input  logic         aw_valid,
  input  logic [3:0]   aw_id,
  input  logic [35:0]  aw_addr,
  input  logic [7:0]   aw_len,
  input  logic         aw_single,
  input  logic [2:0]   aw_size,
  input  logic [1:0]   aw_burst,

  input  logic         w_valid,
  input  logic [255:0] w_data,
  input  logic [31:0]  w_strb,
  input  logic         w_last,

  output logic         skid_throttle,
  output logic         queue_throttle,

  output logic         unsupported_valid,
  output logic [63:0]  unsupported_record,
  output logic         protocol_valid,
  output logic [63:0]  protocol_record,

  output logic         alloc_valid,
  output logic [9:0]   alloc_line,
  output logic         alloc_null,
  output logic         alloc_first,
  output logic [3:0]   alloc_id,
  input  logic         alloc_ready,

  output logic         candidate_valid,
  output logic         candidate_null,
  output logic [2:0]   candidate_bank,
  output logic         pending_valid,
  output logic         pending_null,
  output logic [2:0]   pending_bank,
  input  logic         grant,
  input  logic         displace,

  output logic         read_valid,
  output logic [2:0]   read_bank,
  output logic [7:0]   read_row,
  output logic [9:0]   issue_line,
  input  logic [5:0]   issue_entry,
  output logic [255:0] bus_data,
  output logic [31:0]  bus_strobe,

  output logic         strobe_write,
  output logic [5:0]   strobe_entry,
  output logic         strobe_half,

  output logic         commit_valid,
  output logic         commit_null,
  output logic         commit_last,
  output logic [3:0]   commit_id,
  output logic [5:0]   commit_entry,
  output logic [2:0]   commit_bank,
  output logic [7:0]   commit_row,

  input  logic [10:0]  check_beat,
  input  logic [255:0] check_data,
  output logic [31:0]  skid_seen
);

  localparam int SKID_DEPTH = 16;                // threshold 12 and the four transfers after throttle
  localparam int QUEUE_DEPTH = 12;               // threshold 8 and the four AWs after throttle
  localparam logic [3:0] SKID_LAST = 4'(SKID_DEPTH - 1);
  localparam logic [3:0] QUEUE_LAST = 4'(QUEUE_DEPTH - 1);
  localparam logic [3:0] SHORT_OFFSET = 4'd15;

  // AW DECODE
  logic        aw_incr;
  logic        aw_wrap;
  logic        aw_wrap_length;
  logic        aw_supported;
  logic        aw_null;
  logic [10:0] aw_start;
  logic [3:0]  aw_mask;
  logic [9:0]  aw_line;
  logic [3:0]  aw_lines;

  // AW QUEUE
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [QUEUE_DEPTH-1:0] queue_allocated;
  logic [QUEUE_DEPTH-1:0] queue_done;
  logic [3:0]             queue_id [QUEUE_DEPTH];
  logic                   queue_null [QUEUE_DEPTH];
  logic [10:0]            queue_start [QUEUE_DEPTH];
  logic [3:0]             queue_mask [QUEUE_DEPTH];
  logic                   queue_wrap [QUEUE_DEPTH];
  logic [9:0]             queue_line [QUEUE_DEPTH];
  logic [3:0]             queue_lines [QUEUE_DEPTH];
  logic [5:0]             queue_sequence [QUEUE_DEPTH];
  logic [7:0]             queue_length [QUEUE_DEPTH];
  logic                   queue_single [QUEUE_DEPTH];
  logic [4:0]             queue_address_low [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] queue_clk;
  logic [3:0]             queue_tail;
  logic [3:0]             queue_head;
  logic [3:0]             queue_count;
  logic [5:0]             aw_sequence;
  logic                   queue_pop;

  // W SIDE
  logic [3:0]  w_slot;
  logic [5:0]  w_done_sequence;
  logic        w_first;
  logic [10:0] w_next_beat;
  logic        w_from_tap;
  logic        w_has_aw;
  logic        w_accept;
  logic        w_null;
  logic [10:0] w_start;
  logic [3:0]  w_mask;
  logic        w_wrap;
  logic [9:0]  w_line;
  logic [5:0]  w_sequence;
  logic [3:0]  w_id;
  logic [10:0] w_beat;
  logic [10:0] w_step;
  logic [3:0]  w_offset;
  logic        skid_write;

  // W BURST LENGTH
  logic [7:0]  w_length;
  logic [4:0]  w_address_low;
  logic [7:0]  w_count;
  logic [7:0]  w_index;
  logic        w_single;
  logic        w_next_final;
  logic        w_final;
  logic        w_end;
  logic        w_short;
  logic        w_ended;
  logic        w_drop;
  logic        w_over;
  logic        w_fault;
  logic [3:0]  protocol_id;
  logic [15:0] protocol_address;
  logic        protocol_short;

  // ALLOCATION
  logic       allocating;
  logic [3:0] alloc_slot;
  logic [3:0] alloc_left;
  logic [3:0] alloc_done;
  logic [5:0] alloc_sequence;
  logic [3:0] alloc_next_slot;
  logic       alloc_idle_ready;
  logic       alloc_next_ready;
  logic       alloc_finish;
  logic       alloc_load;
  logic [3:0] alloc_load_slot;
  logic       alloc_step;

  // W SKID BUFFER
  logic [SKID_DEPTH-1:0] skid_valid;
  logic [255:0]          skid_data [SKID_DEPTH];
  logic [31:0]           skid_strb [SKID_DEPTH];
  logic [10:0]           skid_beat [SKID_DEPTH];
  logic [3:0]            skid_offset [SKID_DEPTH];
  logic [5:0]            skid_sequence [SKID_DEPTH];
  logic [3:0]            skid_id [SKID_DEPTH];
  logic                  skid_last [SKID_DEPTH];
  logic                  skid_null [SKID_DEPTH];
  logic [SKID_DEPTH-1:0] skid_clk;
  logic [3:0]            skid_tail;
  logic [3:0]            skid_head;
  logic [4:0]            skid_count;
  logic [3:0]            issue_pointer;

  // ISSUE PIPELINE
  logic [5:0]  candidate_distance;
  logic        candidate_ready;
  logic [3:0]  candidate_offset;
  logic        issue_valid;
  logic [3:0]  issue_index;
  logic [10:0] issue_beat;
  logic        issue_null;
  logic        issue_last;
  logic [3:0]  issue_id;
  logic        bus_clk;
  logic        pending_last;
  logic [3:0]  pending_index;
  logic [10:0] pending_beat;
  logic [3:0]  pending_id;
  logic [5:0]  pending_entry;
  logic [3:0]  commit_index;

  function automatic logic [3:0] skid_next(input logic [3:0] index);
    return (index == SKID_LAST) ? 4'd0 : index + 4'd1;
  endfunction

  function automatic logic [3:0] queue_next(input logic [3:0] index);
    return (index == QUEUE_LAST) ? 4'd0 : index + 4'd1;
  endfunction

  assign aw_incr = aw_burst == 2'b01;
  assign aw_wrap = aw_burst == 2'b10;
  assign aw_wrap_length = aw_len == 8'd1 || aw_len == 8'd3 || aw_len == 8'd7 || aw_len == 8'd15;
  assign aw_supported = aw_size == 3'd5 && ((aw_incr && aw_len <= 8'd15) || (aw_wrap && aw_wrap_length));
  assign aw_null = !aw_supported || aw_addr[35:16] != window;
  assign aw_start = aw_addr[15:5];
  assign aw_mask = aw_wrap ? aw_len[3:0] : 4'd0;
  assign aw_line = aw_start[10:1] & ~{7'd0, aw_mask[3:1]};

  // A null write holds one entry, only to pair its B.
  assign aw_lines = aw_null ? 4'd1 : 4'(({4'd0, aw_start[0] & ~aw_wrap} + {1'b0, aw_len[3:0]}) >> 1) + 4'd1;

  // UNSUPPORTED WRITE RECORD
  always_ff @(posedge clk)
    if (!rst_n)
      unsupported_valid <= 1'b0;
    else
      unsupported_valid <= aw_valid & ~aw_supported;

  always_ff @(posedge clk)
    if (aw_valid)
      unsupported_record <= {3'd4, aw_id, 4'd0, 4'd0, aw_burst, aw_size, aw_len, aw_addr};

  // AW QUEUE
  // An AW leaves the queue once it is allocated and its W burst has ended
  // on wlast. Beats in the skid carry what they need of it.
  assign queue_pop = queue_valid[queue_head] & queue_allocated[queue_head] & queue_done[queue_head];

  always_ff @(posedge clk)
    if (!rst_n) begin
      queue_valid <= '0;
      queue_allocated <= '0;
      queue_done <= '0;
      queue_tail <= '0;
      queue_head <= '0;
      queue_count <= '0;
      aw_sequence <= '0;
    end else begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        if (aw_valid && queue_tail == 4'(i)) begin
          queue_valid[i] <= 1'b1;
          queue_allocated[i] <= 1'b0;
          queue_done[i] <= w_accept & w_from_tap & w_last;
        end else begin
          if (queue_pop && queue_head == 4'(i))
            queue_valid[i] <= 1'b0;
          if (alloc_finish && alloc_slot == 4'(i))
            queue_allocated[i] <= 1'b1;
          if (w_accept && w_last && w_slot == 4'(i))
            queue_done[i] <= 1'b1;
        end
      end
      if (aw_valid) begin
        queue_tail <= queue_next(queue_tail);
        aw_sequence <= aw_sequence + 6'd1;
      end
      if (queue_pop)
        queue_head <= queue_next(queue_head);
      queue_count <= queue_count + {3'd0, aw_valid} - {3'd0, queue_pop};
    end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_queue
    rsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (aw_valid && queue_tail == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    logic [3:0]  id;
    logic        null_write;
    logic [10:0] start;
    logic [3:0]  mask;
    logic        wrap;
    logic [9:0]  line;
    logic [3:0]  lines;
    logic [5:0]  sequence_number;
    logic [7:0]  length;
    logic        single;
    logic [4:0]  address_low;

    always_ff @(posedge queue_clk[i]) begin
      id <= aw_id;
      null_write <= aw_null;
      start <= aw_start;
      mask <= aw_mask;
      wrap <= aw_wrap;
      line <= aw_line;
      lines <= aw_lines;
      sequence_number <= aw_sequence;
      length <= aw_len;
      single <= aw_single;
      address_low <= aw_addr[4:0];
    end

    assign queue_id[i] = id;
    assign queue_null[i] = null_write;
    assign queue_start[i] = start;
    assign queue_mask[i] = mask;
    assign queue_wrap[i] = wrap;
    assign queue_line[i] = line;
    assign queue_lines[i] = lines;
    assign queue_sequence[i] = sequence_number;
    assign queue_length[i] = length;
    assign queue_single[i] = single;
    assign queue_address_low[i] = address_low;
  end

  // The head that pops in this cycle no longer counts. Up to seven AWs at the
  // B bound, four with W data due and three waiting for allocation.
  assign queue_throttle = ({1'b0, queue_count} - {4'd0, queue_pop} + {4'd0, aw_valid}) >= 5'd8;

  // W SIDE
  // W never precedes its AW, so a beat whose AW is not queued yet finds it
  // in the tap register in the same cycle.
  assign w_from_tap = ~queue_valid[w_slot];
  assign w_has_aw = queue_valid[w_slot] | (aw_valid & queue_tail == w_slot);
  assign w_accept = w_valid & w_has_aw;

  always_comb begin
    if (w_from_tap) begin
      w_null = aw_null;
      w_start = aw_start;
      w_mask = aw_mask;
      w_wrap = aw_wrap;
      w_line = aw_line;
      w_sequence = aw_sequence;
      w_id = aw_id;
      w_length = aw_len;
      w_single = aw_single;
      w_address_low = aw_addr[4:0];
    end else begin
      w_null = queue_null[w_slot];
      w_start = queue_start[w_slot];
      w_mask = queue_mask[w_slot];
      w_wrap = queue_wrap[w_slot];
      w_line = queue_line[w_slot];
      w_sequence = queue_sequence[w_slot];
      w_id = queue_id[w_slot];
      w_length = queue_length[w_slot];
      w_single = queue_single[w_slot];
      w_address_low = queue_address_low[w_slot];
    end
  end

  assign w_beat = w_first ? w_start : w_next_beat;
  assign w_step = w_wrap ? ((w_beat & ~{7'd0, w_mask}) | ((w_beat + 11'd1) & {7'd0, w_mask})) : w_beat + 11'd1;
  // W BURST LENGTH
  // Beat len + 1 ends the burst for the block, with or without wlast, and
  // the beats after it are dropped up to wlast. The last beat of a burst
  // that ends early takes an offset past every line of its AW, so it waits
  // until the AW is allocated and its B then closes every line.
  // Whether a beat is its burst's last by length is known a cycle ahead, so
  // that the compare stays off the skid write, which is late already.
  assign w_index = w_first ? 8'd0 : w_count;
  assign w_final = w_first ? w_single : w_next_final;
  assign w_end = w_last | w_final;
  assign w_short = w_last & ~w_final;
  assign w_over = w_ended | w_drop;
  assign w_fault = w_ended | (w_short & ~w_over);

  assign w_offset = w_short ? SHORT_OFFSET : 4'(w_beat[10:1] - w_line);

  // Beats of a null write are dropped, except the one that ends its burst,
  // which marks the end in order with the other beats.
  assign skid_write = w_accept & ~w_over & (~w_null | w_end);

  always_ff @(posedge clk)
    if (!rst_n) begin
      w_slot <= '0;
      w_first <= 1'b1;
      w_done_sequence <= '0;
    end else if (w_accept) begin
      w_first <= w_last;
      if (w_last) begin
        w_slot <= queue_next(w_slot);
        w_done_sequence <= w_done_sequence + 6'd1;
      end
    end

  always_ff @(posedge clk)
    if (w_accept) begin
      w_next_beat <= w_step;
      w_count <= w_index + 8'd1;
      w_next_final <= w_index + 8'd1 == w_length;
    end

  always_ff @(posedge clk)
    if (!rst_n) begin
      w_ended <= 1'b0;
      w_drop <= 1'b0;
    end else if (w_accept) begin
      w_ended <= ~w_over & w_final & ~w_last;
      w_drop <= w_over & ~w_last;
    end

  // W BURST LENGTH RECORD
  // A long burst is reported at its first beat past len + 1, a short one at
  // its wlast beat.
  always_ff @(posedge clk)
    if (!rst_n)
      protocol_valid <= 1'b0;
    else
      protocol_valid <= w_accept & w_fault;

  // The fields are taken in every cycle, since the fail output reads them
  // only with protocol_valid. An enable on the fault arrives too late.
  always_ff @(posedge clk) begin
    protocol_id <= w_id;
    protocol_address <= {w_start, w_address_low};
    protocol_short <= ~w_ended;
  end

  assign protocol_record = {3'd6, protocol_id, 4'd0, 5'd0, protocol_address, 30'd0, 1'b1, protocol_short};

  // ALLOCATION
  // One line a cycle. A line that already has an entry waits for it to be
  // freed. Beats may issue once their own line has an entry.
  // An AW is taken up at most two AWs ahead of the one whose W beats are
  // arriving. Entries are then held from shortly before their beats instead
  // of from the AW, which keeps the table from filling when AWs run ahead.
  // The next AW is loaded in the cycle that allocates the last line of the
  // current one, so a one-line AW takes a single cycle.
  function automatic logic within_lead(input logic [5:0] sequence_number, input logic [5:0] done_sequence);
    logic [5:0] lead;
    lead = sequence_number - done_sequence;
    return lead <= 6'd2 || lead[5];
  endfunction

  assign alloc_valid = allocating;
  assign alloc_first = alloc_done == 4'd0;
  assign alloc_step = allocating & alloc_ready;
  assign alloc_finish = alloc_step & (alloc_left == 4'd1);
  assign alloc_next_slot = queue_next(alloc_slot);
  assign alloc_idle_ready = queue_valid[alloc_slot] & ~queue_allocated[alloc_slot] & within_lead(alloc_sequence, w_done_sequence);
  assign alloc_next_ready = queue_valid[alloc_next_slot] & ~queue_allocated[alloc_next_slot] & within_lead(alloc_sequence + 6'd1, w_done_sequence);
  assign alloc_load = allocating ? (alloc_finish & alloc_next_ready) : alloc_idle_ready;
  assign alloc_load_slot = allocating ? alloc_next_slot : alloc_slot;

  always_ff @(posedge clk)
    if (!rst_n) begin
      allocating <= 1'b0;
      alloc_slot <= '0;
      alloc_sequence <= '0;
    end else begin
      if (alloc_load)
        allocating <= 1'b1;
      else if (alloc_finish)
        allocating <= 1'b0;
      if (alloc_finish) begin
        alloc_slot <= alloc_next_slot;
        alloc_sequence <= alloc_sequence + 6'd1;
      end
    end

  always_ff @(posedge clk)
    if (alloc_load) begin
      alloc_line <= queue_line[alloc_load_slot];
      alloc_left <= queue_lines[alloc_load_slot];
      alloc_done <= 4'd0;
      alloc_null <= queue_null[alloc_load_slot];
      alloc_id <= queue_id[alloc_load_slot];
    end else if (alloc_step) begin
      alloc_line <= alloc_line + 10'd1;
      alloc_left <= alloc_left - 4'd1;
      alloc_done <= alloc_done + 4'd1;
    end

  // W SKID BUFFER
  always_ff @(posedge clk)
    if (!rst_n) begin
      skid_valid <= '0;
      skid_tail <= '0;
      skid_head <= '0;
      skid_count <= '0;
    end else begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        if (skid_write && skid_tail == 4'(i))
          skid_valid[i] <= 1'b1;
        else if (commit_valid && commit_index == 4'(i))
          skid_valid[i] <= 1'b0;
      end
      if (skid_write)
        skid_tail <= skid_next(skid_tail);
      if (commit_valid)
        skid_head <= skid_next(skid_head);
      skid_count <= skid_count + {4'd0, skid_write} - {4'd0, commit_valid};
    end

  for (genvar i = 0; i < SKID_DEPTH; i++) begin : g_skid
    rsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_write && skid_tail == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (skid_clk[i])
    );

    logic [255:0] data;
    logic [31:0]  strb;
    logic [10:0]  beat;
    logic [3:0]   offset;
    logic [5:0]   sequence_number;
    logic [3:0]   id;
    logic         last;
    logic         null_beat;

    always_ff @(posedge skid_clk[i]) begin
      data <= w_data;
      strb <= w_strb;
      beat <= w_beat;
      offset <= w_offset;
      sequence_number <= w_sequence;
      id <= w_id;
      last <= w_end;
      null_beat <= w_null;
    end

    assign skid_data[i] = data;
    assign skid_strb[i] = strb;
    assign skid_beat[i] = beat;
    assign skid_offset[i] = offset;
    assign skid_sequence[i] = sequence_number;
    assign skid_id[i] = id;
    assign skid_last[i] = last;
    assign skid_null[i] = null_beat;
  end

  // Beats tapped and not yet merged, with the tap register. Up to eleven at the B bound.
  assign skid_throttle = ({1'b0, skid_count} + {5'd0, w_valid}) >= 6'd12;

  // ISSUE
  // A beat may issue when its AW is allocated, or when the AW is being
  // allocated and the line of the beat already has its entry.
  assign candidate_distance = alloc_sequence - skid_sequence[issue_pointer];
  assign candidate_offset = skid_offset[issue_pointer];
  assign candidate_ready = (candidate_distance != 6'd0 && !candidate_distance[5]) ||
                           (candidate_distance == 6'd0 && allocating && candidate_offset < alloc_done);
  assign candidate_valid = skid_valid[issue_pointer] & candidate_ready;
  assign candidate_null = skid_null[issue_pointer];
  assign candidate_bank = skid_beat[issue_pointer][2:0];

  // A displaced write-back cancels itself and every younger beat in flight,
  // and issue starts again from it. Nothing of them has been written yet.
  always_ff @(posedge clk)
    if (!rst_n) begin
      issue_pointer <= '0;
      issue_valid <= 1'b0;
      pending_valid <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      if (displace)
        issue_pointer <= pending_index;
      else if (grant)
        issue_pointer <= skid_next(issue_pointer);
      issue_valid <= grant & ~displace;
      pending_valid <= issue_valid & ~displace;
      commit_valid <= pending_valid & ~displace;
    end

  always_ff @(posedge clk) begin
    issue_index <= issue_pointer;
    issue_beat <= skid_beat[issue_pointer];
    issue_null <= skid_null[issue_pointer];
    issue_last <= skid_last[issue_pointer];
    issue_id <= skid_id[issue_pointer];
  end

  assign read_valid = issue_valid & ~issue_null;
  assign read_bank = issue_beat[2:0];
  assign read_row = issue_beat[10:3];
  assign issue_line = issue_beat[10:1];

  // W BUS SOURCE
  rsb_clock_gate u_bus_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (bus_clk)
  );

  always_ff @(posedge bus_clk) begin
    bus_data <= skid_data[issue_index];
    bus_strobe <= skid_strb[issue_index];
  end

  always_ff @(posedge clk) begin
    pending_index <= issue_index;
    pending_beat <= issue_beat;
    pending_null <= issue_null;
    pending_last <= issue_last;
    pending_id <= issue_id;
    pending_entry <= issue_entry;
  end

  assign pending_bank = pending_beat[2:0];

  // The strobe store takes the strobes a cycle before the commit. Until the
  // commit sets the merged flag nothing reads them.
  assign strobe_write = pending_valid & ~pending_null & ~displace;
  assign strobe_entry = pending_entry;
  assign strobe_half = pending_beat[0];

  // COMMIT
  always_ff @(posedge clk) begin
    commit_index <= pending_index;
    commit_null <= pending_null;
    commit_last <= pending_last;
    commit_id <= pending_id;
    commit_entry <= pending_entry;
    commit_bank <= pending_beat[2:0];
    commit_row <= pending_beat[10:3];
  end

  // SKID COMPARE FOR THE CHECKER
  always_comb begin
    skid_seen = '0;
    for (int i = 0; i < SKID_DEPTH; i++)
      if (skid_valid[i] && !skid_null[i] && skid_beat[i] == check_beat)
        for (int j = 0; j < 32; j++)
          if (skid_strb[i][j] && skid_data[i][8*j +: 8] == check_data[8*j +: 8])
            skid_seen[j] = 1'b1;
  end

  // HAZARDS
  // Writes to one line are serialized by allocation, so a row is never read
  // again while its own write-back is pending, and the bank needs no bypass.
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(aw_valid && queue_valid[queue_tail] && !(queue_pop && queue_head == queue_tail)));
      assert (!(skid_write && skid_valid[skid_tail]));
      assert (!(w_valid && !w_has_aw));
      assert (!(candidate_valid && skid_last[issue_pointer] && candidate_distance == 6'd0));
      assert (!(commit_valid && commit_index != skid_head));
      assert (!(issue_valid && pending_valid && !issue_null && !pending_null && issue_beat == pending_beat));
    end

endmodule
