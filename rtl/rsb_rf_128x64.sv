// Two-port 128 x 64 register file with separate write and read clocks.
module rsb_rf_128x64 (
  input  logic        test_enable,
  input  logic        write_clk,
  input  logic        write,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_clk,
  input  logic        read,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic gated_write_clk;
  logic gated_read_clk;

  // PORT CLOCK GATES
  rsb_clock_gate u_write_gate (
    .clk         (write_clk),
    .enable      (write),
    .test_enable (test_enable),
    .gated_clk   (gated_write_clk)
  );

  rsb_clock_gate u_read_gate (
    .clk         (read_clk),
    .enable      (read),
    .test_enable (test_enable),
    .gated_clk   (gated_read_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (gated_write_clk),
    .wen_in    (write),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (gated_read_clk),
    .ren_in    (read),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
