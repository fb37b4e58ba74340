module mocoa_rsb (core_clk,
    fail_ready,
    fail_valid);
 input core_clk;
 input fail_ready;
 output fail_valid;

 wire ready_n;
 wire load;
 wire next_valid;
 wire valid_n;
 wire clock_buffered;
 wire next_valid_held;

 TAPCELL_ASAP7_75t_R TAP_0 ();
 TAPCELL_ASAP7_75t_R TAP_1 ();
 BUFx4_ASAP7_75t_SL clkbuf_0_core_clk (.A(core_clk),
    .Y(clock_buffered));
 INVx1_ASAP7_75t_SL _01_ (.A(fail_ready),
    .Y(ready_n));
 NAND2x1_ASAP7_75t_SL _02_ (.A(ready_n),
    .B(fail_valid),
    .Y(load));
 OR2x2_ASAP7_75t_L _03_ (.A(load),
    .B(valid_n),
    .Y(next_valid));
 INVx1_ASAP7_75t_R _04_ (.A(valid_n),
    .Y(fail_valid));
 BUFx2_ASAP7_75t_R hold1 (.A(next_valid),
    .Y(next_valid_held));
 SDFHx1_ASAP7_75t_R \u_fail_out.fail_valid$_DFFE_PP_  (.CLK(clock_buffered),
    .QN(valid_n),
    .D(next_valid_held),
    .SE(1'b0),
    .SI(1'b0));
endmodule
