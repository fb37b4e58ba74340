`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_RING_CYCLES = 16;
  localparam int AFTER_RING_CYCLES = 16;

  `include "mocoa_rsb_ports.svh"

  mocoa_rsb dut (.*);

  // CLOCKS
  always #0.625 core_clk = ~core_clk;
  always #2.5 ring_clk = ~ring_clk;

  // OUTPUT MONITOR
  // Every output is sampled at each falling core edge from the release of both resets to the end.
  localparam int OUTPUTS = 6;
  string name [OUTPUTS] = '{"throttle", "fail_valid", "ring_out_valid", "scan_out", "fail_data", "ring_out_data"};
  bit control [OUTPUTS] = '{1, 1, 1, 1, 0, 0};
  int unknown_samples [OUTPUTS];
  int unknown_bits_at_end [OUTPUTS];
  int samples;
  bit released;

  function automatic logic [63:0] output_value(int index);
    case (index)
      0: return 64'(throttle);
      1: return 64'(fail_valid);
      2: return 64'(ring_out_valid);
      3: return 64'(scan_out);
      4: return fail_data;
      default: return 64'(ring_out_data);
    endcase
  endfunction

  function automatic int unknown_bits(logic [63:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 64; bit_index++)
      count += $isunknown(value[bit_index]);
    return count;
  endfunction

  always @(negedge core_clk)
    if (released) begin
      samples++;
      for (int k = 0; k < OUTPUTS; k++)
        if (unknown_bits(output_value(k)) != 0)
          unknown_samples[k]++;
    end

  // STIMULUS
  // Flops, latches and macros start unknown. Valids and readys are low, and every payload stays unknown, because
  // no control output may depend on a payload while its valid is low.
  initial begin
    int failed;

    {core_clk, ring_clk, scan_clk} = '0;
    {core_rst_n, ring_rst_n} = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    {axi_awvalid, axi_awready, axi_wvalid, axi_wready, axi_bvalid, axi_bready} = '0;
    {axi_arvalid, axi_arready, axi_rvalid, axi_rready} = '0;
    {axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} = 'x;
    {axi_wdata, axi_wstrb, axi_wlast} = 'x;
    {axi_bid, axi_bresp} = 'x;
    {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} = 'x;
    {axi_rid, axi_rdata, axi_rresp, axi_rlast} = 'x;
    fail_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 'x;
    samples = 0;
    released = 0;
    for (int k = 0; k < OUTPUTS; k++)
      unknown_samples[k] = 0;

    // RESET
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk);
    {core_rst_n, ring_rst_n} = '1;
    released = 1;
    repeat (AFTER_RING_CYCLES) @(posedge ring_clk);
    @(negedge core_clk);

    // RESULTS
    failed = 0;
    for (int k = 0; k < OUTPUTS; k++) begin
      unknown_bits_at_end[k] = unknown_bits(output_value(k));
      $display("output %s kind %s samples %0d unknown_samples %0d unknown_bits_at_end %0d",
               name[k], control[k] ? "control" : "data", samples, unknown_samples[k], unknown_bits_at_end[k]);
      if (control[k] && unknown_samples[k] != 0)
        failed++;
    end
    if (failed != 0)
      $error("reset: %0d control outputs unknown after reset", failed);
    else
      $display("reset: every control output known after reset");
    $finish;
  end

endmodule
