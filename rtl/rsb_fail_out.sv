// Fail record FIFO, fail stream output and log feed.
module rsb_fail_out #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [5:0]       source_valid,
  input  logic [5:0][63:0] source_record,
  output logic             fail_valid,
  output logic [63:0]      fail_data,
  input  logic             fail_ready,
  output logic             log_write,
  output logic [63:0]      log_record,
  output logic [31:0]      fail_count,
  output logic [31:0]      drop_count
);

  localparam int POINTER_WIDTH = (DEPTH > 16) ? 5 : (DEPTH > 8) ? 4 : (DEPTH > 4) ? 3 : 2;
  localparam int COUNT_WIDTH = POINTER_WIDTH + 1;
  localparam logic [POINTER_WIDTH-1:0] LAST_SLOT = POINTER_WIDTH'(DEPTH - 1);
  localparam logic [COUNT_WIDTH-1:0] FULL_COUNT = COUNT_WIDTH'(DEPTH);

  // HOLDING REGISTERS OF SOURCES 1 TO 5
  logic [5:1]       hold_valid;
  logic [5:1][63:0] hold_record;
  logic [5:1]       hold_first;
  logic [5:1]       hold_leave;
  logic [5:1]       hold_load;
  logic [5:1]       hold_drop;
  logic [5:1]       hold_clk;

  // FIFO
  logic [DEPTH-1:0][63:0]   storage;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [COUNT_WIDTH-1:0]   occupancy;
  logic                     fifo_full;
  logic                     fifo_empty;
  logic                     enter;
  logic [63:0]              stamped_record;
  logic                     source_drop;
  logic                     output_load;
  logic                     advance;
  logic [DEPTH-1:0]         slot_write;
  logic [DEPTH-1:0]         slot_clk;
  logic                     log_clk;

  // DROP ACCOUNTING
  logic [2:0]  drops_now;
  logic [2:0]  dropped_last;
  logic [3:0]  drops_unreported;
  logic [4:0]  drops_total;
  logic [3:0]  drops_since;
  logic        entered_last;
  logic [32:0] drop_sum;

  // ARBITRATION
  assign fifo_full = occupancy == FULL_COUNT;
  assign fifo_empty = occupancy == '0;

  // Source 5 ranks after source 2 and ahead of sources 3 and 4, which keep
  // their numbers and registers.
  assign hold_first[1] = hold_valid[1];
  assign hold_first[2] = hold_valid[2] & ~hold_valid[1];
  assign hold_first[5] = hold_valid[5] & ~|hold_valid[2:1];
  assign hold_first[3] = hold_valid[3] & ~|hold_valid[2:1] & ~hold_valid[5];
  assign hold_first[4] = hold_valid[4] & ~|hold_valid[3:1] & ~hold_valid[5];

  assign enter = (source_valid[0] | |hold_valid) & ~fifo_full;
  assign hold_leave = (~source_valid[0] & ~fifo_full) ? hold_first : 5'b00000;

  // The sources leave the DROPPED field at zero, and it is filled in here.
  always_comb begin
    stamped_record = source_record[0];
    if (!source_valid[0]) begin
      for (int i = 5; i >= 1; i--)
        if (hold_first[i])
          stamped_record = hold_record[i];
    end
    stamped_record[56:53] = drops_since;
  end

  // A holding register that empties in this cycle takes a new record at once.
  assign hold_load = source_valid[5:1] & (~hold_valid | hold_leave);
  assign hold_drop = source_valid[5:1] & hold_valid & ~hold_leave;
  assign source_drop = source_valid[0] & fifo_full;

  always_ff @(posedge clk)
    if (!rst_n)
      hold_valid <= '0;
    else
      hold_valid <= hold_load | (hold_valid & ~hold_leave);

  // Records are rare, so each holding register and FIFO slot has a clock
  // gate of its own.
  for (genvar i = 1; i <= 5; i++) begin : g_hold
    rsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (hold_load[i]),
      .test_enable (scan_en),
      .gated_clk   (hold_clk[i])
    );

    always_ff @(posedge hold_clk[i])
      hold_record[i] <= source_record[i];
  end

  // FIFO WRITE
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    assign slot_write[i] = enter & (write_pointer == POINTER_WIDTH'(i));

    rsb_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_write[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[i])
    );

    always_ff @(posedge slot_clk[i])
      storage[i] <= stamped_record;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      write_pointer <= '0;
    else if (enter)
      write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + 1'b1;

  // OUTPUT REGISTER
  // fail_ready arrives late, so it only opens the load of the output register
  // and moves the read pointer. The full flag ignores a pop in the same cycle.
  assign output_load = ~fail_valid | fail_ready;
  assign advance = output_load & ~fifo_empty;

  always_ff @(posedge clk)
    if (!rst_n)
      fail_valid <= 1'b0;
    else if (output_load)
      fail_valid <= ~fifo_empty;

  always_ff @(posedge clk)
    if (advance)
      fail_data <= storage[read_pointer];

  always_ff @(posedge clk)
    if (!rst_n)
      read_pointer <= '0;
    else if (advance)
      read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + 1'b1;

  always_ff @(posedge clk)
    if (!rst_n)
      occupancy <= '0;
    else if (enter && !advance)
      occupancy <= occupancy + 1'b1;
    else if (advance && !enter)
      occupancy <= occupancy - 1'b1;

  // LOG FEED
  always_ff @(posedge clk)
    if (!rst_n)
      log_write <= 1'b0;
    else
      log_write <= enter;

  rsb_clock_gate u_log_gate (
    .clk         (clk),
    .enable      (enter),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  always_ff @(posedge log_clk)
    log_record <= stamped_record;

  // DROPPED FIELD
  // Drops are registered before they are added up, which keeps the adder
  // off the arbitration path. A drop in the cycle of an entry goes into the
  // next record.
  assign drops_now = {2'b00, source_drop} + {2'b00, hold_drop[1]} + {2'b00, hold_drop[2]} + {2'b00, hold_drop[3]} + {2'b00, hold_drop[4]} + {2'b00, hold_drop[5]};
  assign drops_total = {1'b0, drops_unreported} + {2'b00, dropped_last};
  assign drops_since = (drops_total > 5'd15) ? 4'd15 : drops_total[3:0];

  always_ff @(posedge clk)
    if (!rst_n)
      drops_unreported <= '0;
    else if (enter)
      drops_unreported <= '0;
    else
      drops_unreported <= drops_since;

  // COUNTERS
  always_ff @(posedge clk)
    if (!rst_n) begin
      entered_last <= 1'b0;
      dropped_last <= '0;
    end else begin
      entered_last <= enter;
      dropped_last <= drops_now;
    end

  assign drop_sum = {1'b0, drop_count} + {30'd0, dropped_last};

  always_ff @(posedge clk)
    if (!rst_n)
      fail_count <= '0;
    else if (entered_last && fail_count != '1)
      fail_count <= fail_count + 1'b1;

  always_ff @(posedge clk)
    if (!rst_n)
      drop_count <= '0;
    else
      drop_count <= drop_sum[32] ? '1 : drop_sum[31:0];

endmodule
