// Clock selection at the root of a clock tree, built from library cells.
module rsb_clock_mux (
  input  logic clk_functional,
  input  logic clk_scan,
  input  logic select_scan,
  output logic clk
);

  logic select_functional;

  // Each clock enters the gate on one pin, so that its early and late arrivals follow one arc.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A (select_scan),
    .Y (select_functional)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_functional),
    .A2 (select_functional),
    .B1 (clk_scan),
    .B2 (select_scan),
    .Y  (clk)
  );

endmodule
