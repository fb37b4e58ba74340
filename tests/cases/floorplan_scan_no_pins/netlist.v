module mocoa_rsb (core_clk, scan_in, scan_out, throttle);
  input core_clk;
  input [0:0] scan_in;
  output [0:0] scan_out;
  output throttle;
  DFFHQNx1_ASAP7_75t_R state (.CLK(core_clk), .D(scan_in[0]), .QN(throttle));
  fakeram_256x128 u_macro (.clk(core_clk));
endmodule
