// Clock selection at the root of a clock tree.
module rsb_clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk
);

  assign clk = select_scan ? clk_scan : clk_functional;

endmodule
