// Register ring node with the configuration and status registers.
module rsb_ring_node (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  output logic        command,
  output logic [2:0]  control,
  output logic        window_write,
  output logic [19:0] window,
  input  logic        busy,
  input  logic        started,
  input  logic        armed,
  input  logic        core_ready,
  input  logic        log_clear_pending,
  input  logic [31:0] fail_count,
  input  logic [31:0] drop_count,
  input  logic [31:0] unsupported_count,
  input  logic [31:0] checked_beats,
  input  logic [15:0] log_lost,
  input  logic [63:0] log_head,
  input  logic [7:0]  log_level,
  output logic        log_pop
);

  localparam logic [31:0] IDENTITY = 32'h5253_4201;

  localparam logic [7:0] ADDRESS_ID                = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL           = 8'h01;
  localparam logic [7:0] ADDRESS_WINDOW            = 8'h02;
  localparam logic [7:0] ADDRESS_STATUS            = 8'h03;
  localparam logic [7:0] ADDRESS_FAIL_COUNT        = 8'h04;
  localparam logic [7:0] ADDRESS_DROP_COUNT        = 8'h05;
  localparam logic [7:0] ADDRESS_UNSUPPORTED_COUNT = 8'h06;
  localparam logic [7:0] ADDRESS_CHECKED_BEATS     = 8'h07;
  localparam logic [7:0] ADDRESS_LOG_STATUS        = 8'h08;
  localparam logic [7:0] ADDRESS_LOG_LOW           = 8'h09;
  localparam logic [7:0] ADDRESS_LOG_HIGH          = 8'h0A;

  // INPUT REGISTERS
  logic        word_valid;
  logic [31:0] word;

  // FRAME STATE
  logic        data_phase;          // the next word is a data word
  logic        serving;             // the open frame is served here
  logic        serving_write;
  logic [7:0]  serving_address;

  // COMMAND AND DATA
  logic        is_response;
  logic [5:0]  hop;
  logic        target;
  logic [31:0] forwarded_command;
  logic [31:0] read_value;
  logic [31:0] outgoing;
  logic        data_served;
  logic        write_control;
  logic        write_window;
  logic        read_log_high;
  logic [63:0] log_visible;

  always_ff @(posedge clk)
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= ring_in_valid;

  always_ff @(posedge clk)
    if (ring_in_valid)
      word <= ring_in_data;

  // COMMAND WORD
  assign is_response = word[30];
  assign hop = word[29:24];
  assign target = ~is_response & (hop == 6'd0);

  always_comb begin
    forwarded_command = word;
    if (target)
      forwarded_command[30] = 1'b1;
    else if (!is_response)
      forwarded_command[29:24] = hop - 6'd1;
  end

  always_ff @(posedge clk)
    if (!rst_n) begin
      data_phase <= 1'b0;
      serving <= 1'b0;
    end else if (word_valid) begin
      data_phase <= ~data_phase;
      if (!data_phase)
        serving <= target;
    end

  always_ff @(posedge clk)
    if (word_valid && !data_phase) begin
      serving_write <= word[31];
      serving_address <= word[7:0];
    end

  // REGISTER READS
  // Log reads show nothing while a clear is open.
  assign log_visible = log_clear_pending ? '0 : log_head;

  always_comb begin
    case (serving_address)
      ADDRESS_ID:                read_value = IDENTITY;
      ADDRESS_CONTROL:           read_value = {29'd0, log_clear_pending, control[1:0]};
      ADDRESS_WINDOW:            read_value = {12'd0, window};
      ADDRESS_STATUS:            read_value = {28'd0, core_ready, busy, armed, started};
      ADDRESS_FAIL_COUNT:        read_value = fail_count;
      ADDRESS_DROP_COUNT:        read_value = drop_count;
      ADDRESS_UNSUPPORTED_COUNT: read_value = unsupported_count;
      ADDRESS_CHECKED_BEATS:     read_value = checked_beats;
      ADDRESS_LOG_STATUS:        read_value = {log_lost, 8'd0, log_clear_pending ? 8'd0 : log_level};
      ADDRESS_LOG_LOW:           read_value = log_visible[31:0];
      ADDRESS_LOG_HIGH:          read_value = log_visible[63:32];
      default:                   read_value = '0;
    endcase
  end

  // REGISTER WRITES
  assign data_served = word_valid & data_phase & serving;
  assign write_control = data_served & serving_write & (serving_address == ADDRESS_CONTROL);
  assign write_window = data_served & serving_write & (serving_address == ADDRESS_WINDOW);
  assign read_log_high = data_served & ~serving_write & (serving_address == ADDRESS_LOG_HIGH);

  always_ff @(posedge clk)
    if (!rst_n) begin
      control <= '0;
      window <= '0;
      command <= 1'b0;
      window_write <= 1'b0;
      log_pop <= 1'b0;
    end else begin
      command <= write_control;
      window_write <= write_window;
      log_pop <= read_log_high & ~log_clear_pending;
      if (write_control)
        control <= word[2:0];
      if (write_window)
        window <= word[19:0];
    end

  // OUTPUT REGISTERS
  always_comb begin
    if (!data_phase)
      outgoing = forwarded_command;
    else if (serving && !serving_write)
      outgoing = read_value;
    else
      outgoing = word;
  end

  always_ff @(posedge clk)
    if (!rst_n)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= word_valid;

  always_ff @(posedge clk)
    if (!rst_n)
      ring_out_data <= '0;
    else if (word_valid)
      ring_out_data <= outgoing;

endmodule
