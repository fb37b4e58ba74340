// Outstanding reads: per-ID order, beat addresses and the lines they hold.
module rsb_read_tracker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [19:0] window,
  input  logic        armed,

  input  logic        ar_valid,
  input  logic [3:0]  ar_id,
  input  logic [35:0] ar_addr,
  input  logic [7:0]  ar_len,
  input  logic [2:0]  ar_size,
  input  logic [1:0]  ar_burst,

  input  logic        r_valid,
  input  logic [3:0]  r_id,
  input  logic [1:0]  r_resp,
  input  logic        r_last,

  output logic [9:0]  b_sequence,
  output logic        read_throttle,
  output logic        unsupported_valid,
  output logic [63:0] unsupported_record,

  output logic        beat_valid,
  output logic        beat_compare,
  output logic        beat_error,
  output logic        beat_protocol,
  output logic [3:0]  beat_id,
  output logic [1:0]  beat_resp,
  output logic [15:0] beat_address,
  output logic [9:0]  beat_sequence,

  input  logic        hold_query,
  input  logic [9:0]  hold_line,
  input  logic [9:0]  hold_sequence,
  output logic        hold_found
);

  localparam int SLOTS = 64;

  // AR DECODE
  logic        ar_incr;
  logic        ar_wrap;
  logic        ar_wrap_length;
  logic        ar_supported;
  logic        ar_in_window;
  logic [10:0] ar_start;
  logic [3:0]  ar_mask;
  logic [7:0]  ar_step;                // one-hot transfer size, zero for FIXED
  logic [15:0] ar_low_mask;
  logic [15:0] ar_base;
  logic [6:0]  ar_low;                 // start bits below the transfer size
  logic [15:0] ar_wrap_mask;
  logic [9:0]  ar_first_line;
  logic [9:0]  ar_last_line;
  logic [9:0]  read_sequence;

  // SLOTS
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_holds;
  logic [9:0]       slot_low [SLOTS];
  logic [9:0]       slot_high [SLOTS];
  logic [9:0]       slot_sequence [SLOTS];
  logic [5:0]       slot_next [SLOTS];
  logic [SLOTS-1:0] slot_valid_next;
  logic [SLOTS-1:0] slot_free_first;
  logic [5:0]       slot_new;
  logic [6:0]       slot_count;
  logic [SLOTS-1:0] open_clk;
  logic [SLOTS-1:0] link_clk;
  logic [SLOTS-1:0] slot_found;

  // ORDER PER ID
  logic [15:0] list_valid;
  logic [5:0]  list_head [16];
  logic [5:0]  list_tail [16];
  logic [7:0]  beat_count [16];
  logic        count_clk;
  logic        r_listed;
  logic        r_pop;
  logic [5:0]  r_head;
  logic [5:0]  r_next;
  logic        r_single;

  // BEAT PIPELINE
  logic        p2_valid;
  logic        p2_protocol;
  logic [3:0]  p2_id;
  logic [1:0]  p2_resp;
  logic        p2_last;
  logic [5:0]  p2_slot;
  logic [7:0]  p2_count;
  logic [63:0] p2_word;
  logic [5:0]  unused_store_bits;
  logic [15:0] p2_base;
  logic [6:0]  p2_low;
  logic [15:0] p2_wrap_mask;
  logic [7:0]  p2_step;
  logic        p2_checkable;
  logic [15:0] p2_offset;
  logic [15:0] p2_sum;
  logic [15:0] p2_beat;
  logic        p3_end;
  logic [5:0]  p3_slot;
  logic        p4_end;
  logic [5:0]  p4_slot;
  logic        p5_end;
  logic [5:0]  p5_slot;

  // Lowest set bit, through a prefix OR of logarithmic depth.
  function automatic logic [SLOTS-1:0] lowest(input logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] below;
    below = bits;
    for (int step = 1; step < SLOTS; step = step * 2)
      below = below | (below << step);
    lowest = bits & ~(below << 1);
  endfunction

  function automatic logic [5:0] encode(input logic [SLOTS-1:0] onehot);
    encode = '0;
    for (int i = 0; i < SLOTS; i++)
      if (onehot[i])
        encode = encode | 6'(i);
  endfunction

  assign ar_incr = ar_burst == 2'b01;
  assign ar_wrap = ar_burst == 2'b10;
  assign ar_wrap_length = ar_len == 8'd1 || ar_len == 8'd3 || ar_len == 8'd7 || ar_len == 8'd15;
  assign ar_supported = ar_size == 3'd5 && (ar_incr || (ar_wrap && ar_wrap_length));
  assign ar_in_window = ar_addr[35:16] == window;
  assign ar_start = ar_addr[15:5];
  assign ar_mask = ar_wrap ? ar_len[3:0] : 4'd0;
  assign ar_first_line = ar_start[10:1] & ~{7'd0, ar_mask[3:1]};
  assign ar_last_line = ar_wrap ? (ar_first_line | {7'd0, ar_mask[3:1]}) : 10'((ar_start + {3'd0, ar_len}) >> 1);

  // TRANSFER ADDRESSES
  // Base, step and wrap mask of every transfer are set here, so that the beat
  // stage only adds. A WRAP of a length that AXI4 forbids is numbered as INCR.
  assign ar_step = (ar_burst == 2'b00) ? 8'd0 : 8'd1 << ar_size;
  assign ar_low_mask = (16'd1 << ar_size) - 16'd1;
  assign ar_base = (ar_burst == 2'b00) ? ar_addr[15:0] : ar_addr[15:0] & ~ar_low_mask;
  assign ar_low = ar_addr[6:0] & ~ar_base[6:0];
  assign ar_wrap_mask = (ar_wrap && ar_wrap_length) ? ({12'd0, ar_len[3:0]} << ar_size) | ar_low_mask : '1;

  // UNSUPPORTED READ RECORD
  always_ff @(posedge clk)
    if (!rst_n)
      unsupported_valid <= 1'b0;
    else
      unsupported_valid <= ar_valid & ~ar_supported;

  always_ff @(posedge clk)
    if (ar_valid)
      unsupported_record <= {3'd5, ar_id, 4'd0, 4'd0, ar_burst, ar_size, ar_len, ar_addr};

  // READ SEQUENCE
  // A B tapped in the same cycle as an AR counts as later than that read.
  assign b_sequence = read_sequence + 10'({ar_valid});

  always_ff @(posedge clk)
    if (!rst_n)
      read_sequence <= '0;
    else
      read_sequence <= b_sequence;

  // SLOT ALLOCATION
  // The free slot for the next AR is chosen a cycle ahead, so that the store
  // address and the slot enables come straight from registers.
  always_comb
    for (int i = 0; i < SLOTS; i++)
      slot_valid_next[i] = (slot_valid[i] | (ar_valid & slot_free_first[i])) & ~(p5_end && p5_slot == 6'(i));

  always_ff @(posedge clk)
    if (!rst_n) begin
      slot_valid <= '0;
      slot_count <= '0;
      slot_free_first <= SLOTS'(1);
      slot_new <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      slot_count <= slot_count + 7'({ar_valid}) - 7'({p5_end});
      slot_free_first <= lowest(~slot_valid_next);
      slot_new <= encode(lowest(~slot_valid_next));
    end

  assign read_throttle = ({1'b0, slot_count} + {7'd0, ar_valid}) >= 8'd60;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    rsb_clock_gate u_open_gate (
      .clk         (clk),
      .enable      (ar_valid & slot_free_first[i]),
      .test_enable (scan_en),
      .gated_clk   (open_clk[i])
    );

    rsb_clock_gate u_link_gate (
      .clk         (clk),
      .enable      (ar_valid && list_valid[ar_id] && list_tail[ar_id] == 6'(i)),
      .test_enable (scan_en),
      .gated_clk   (link_clk[i])
    );

    logic       holds;
    logic [9:0] low;
    logic [9:0] high;
    logic [9:0] sequence_number;
    logic [5:0] next;

    always_ff @(posedge open_clk[i]) begin
      holds <= ar_supported & ar_in_window;
      low <= ar_first_line;
      high <= ar_last_line;
      sequence_number <= read_sequence;
    end

    always_ff @(posedge link_clk[i])
      next <= slot_new;

    assign slot_holds[i] = holds;
    assign slot_low[i] = low;
    assign slot_high[i] = high;
    assign slot_sequence[i] = sequence_number;
    assign slot_next[i] = next;
  end

  rsb_rf_64x64 u_store (
    .clk           (clk),
    .test_enable   (scan_en),
    .write         (ar_valid),
    .write_address (slot_new),
    .write_data    ({6'd0, read_sequence, ar_supported & ar_in_window, ar_step, ar_wrap_mask, ar_low, ar_base}),
    .write_mask    ('1),
    .read          (r_valid & r_listed),
    .read_address  (r_head),
    .read_data     (p2_word)
  );

  // ORDER PER ID
  // An R beat belongs to the oldest outstanding read of its ID.
  assign r_listed = list_valid[r_id];
  assign r_head = list_head[r_id];
  assign r_next = slot_next[r_head];
  assign r_single = r_head == list_tail[r_id];
  assign r_pop = r_valid & r_listed & r_last;

  always_ff @(posedge clk)
    if (!rst_n)
      list_valid <= '0;
    else
      for (int i = 0; i < 16; i++) begin
        if (r_pop && r_id == 4'(i) && r_single)
          list_valid[i] <= ar_valid && ar_id == 4'(i);
        else if (ar_valid && ar_id == 4'(i))
          list_valid[i] <= 1'b1;
      end

  always_ff @(posedge clk)
    for (int i = 0; i < 16; i++) begin
      if (ar_valid && ar_id == 4'(i))
        list_tail[i] <= slot_new;
      if (r_pop && r_id == 4'(i)) begin
        if (r_single)
          list_head[i] <= slot_new;
        else
          list_head[i] <= r_next;
      end else if (ar_valid && ar_id == 4'(i) && !list_valid[i]) begin
        list_head[i] <= slot_new;
      end
    end

  rsb_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (r_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk)
    for (int i = 0; i < 16; i++) begin
      if (!rst_n)
        beat_count[i] <= '0;
      else if (r_valid && r_listed && r_id == 4'(i))
        beat_count[i] <= r_last ? 8'd0 : beat_count[i] + 8'd1;
    end

  // BEAT ADDRESS
  always_ff @(posedge clk)
    if (!rst_n)
      p2_valid <= 1'b0;
    else
      p2_valid <= r_valid;

  always_ff @(posedge clk) begin
    p2_protocol <= ~r_listed;
    p2_id <= r_id;
    p2_resp <= r_resp;
    p2_last <= r_last;
    p2_slot <= r_head;
    p2_count <= beat_count[r_id];
  end

  assign p2_base = p2_word[15:0];
  assign p2_low = p2_word[22:16];
  assign p2_wrap_mask = p2_word[38:23];
  assign p2_step = p2_word[46:39];
  assign p2_checkable = p2_word[47];
  assign unused_store_bits = p2_word[63:58];

  always_comb begin
    p2_offset = '0;
    for (int i = 0; i < 8; i++)
      if (p2_step[i])
        p2_offset = p2_offset | (16'(p2_count) << i);
  end

  assign p2_sum = p2_base + p2_offset;
  assign p2_beat = (p2_base & ~p2_wrap_mask) | (p2_sum & p2_wrap_mask);

  always_ff @(posedge clk)
    if (!rst_n) begin
      beat_valid <= 1'b0;
      p3_end <= 1'b0;
      p4_end <= 1'b0;
      p5_end <= 1'b0;
    end else begin
      beat_valid <= p2_valid;
      p3_end <= p2_valid & ~p2_protocol & p2_last;
      p4_end <= p3_end;
      p5_end <= p4_end;
    end

  always_ff @(posedge clk) begin
    beat_protocol <= p2_protocol;
    beat_compare <= ~p2_protocol & armed & p2_checkable & (p2_resp == 2'b00);
    beat_error <= ~p2_protocol & (p2_resp != 2'b00);
    beat_id <= p2_id;
    beat_resp <= p2_resp;
    beat_address <= p2_beat | {9'd0, (p2_count == 8'd0) ? p2_low : 7'd0};
    beat_sequence <= p2_word[57:48];
  end

  // A read ends when its last beat has passed the prior store read.
  always_ff @(posedge clk) begin
    p3_slot <= p2_slot;
    p4_slot <= p3_slot;
    p5_slot <= p4_slot;
  end

  // HOLD QUERY
  always_comb
    for (int i = 0; i < SLOTS; i++)
      slot_found[i] = slot_valid[i] & slot_holds[i] & (slot_low[i] <= hold_line) & (hold_line <= slot_high[i]) &
                      ((slot_sequence[i] - hold_sequence) >= 10'd512);

  always_ff @(posedge clk)
    if (!rst_n)
      hold_found <= 1'b0;
    else
      hold_found <= hold_query & |slot_found;

  // HAZARDS
  always_ff @(posedge clk)
    if (rst_n) begin
      assert (!(ar_valid && slot_free_first == '0));
    end

endmodule
