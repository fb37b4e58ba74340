`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;

  `include "mocoa_rsb_ports.svh"

  mocoa_rsb dut (.*);

  // CHAINS
  // One line a chain: index, length in flops, and 1 where the chain inverts.
  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_mismatch [CHAINS];
  int compared [CHAINS];

  task automatic read_chains();
    string path;
    int file;
    int chain;
    int flops;
    int inverts;
    int found;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: no +chains= file");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "scan shift: can't open %s", path);
    for (int k = 0; k < CHAINS; k++)
      length[k] = 0;
    while (!$feof(file)) begin
      found = $fscanf(file, "%d %d %d\n", chain, flops, inverts);
      if (found != 3)
        $fatal(1, "scan shift: unreadable line in %s", path);
      if (chain < 0 || chain >= CHAINS || flops < 1)
        $fatal(1, "scan shift: chain %0d of length %0d in %s", chain, flops, path);
      length[chain] = flops;
      inverted[chain] = inverts[0];
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++)
      if (length[k] == 0)
        $fatal(1, "scan shift: no length for chain %0d", k);
  endtask

  // PATTERN
  // Each chain gets its own 32-bit LFSR, so a chain that is crossed with another shows it.
  bit [31:0] lfsr [CHAINS];

  function automatic bit next_bit(int chain);
    bit out = lfsr[chain][0];
    lfsr[chain] = {1'b0, lfsr[chain][31:1]} ^ (out ? 32'hA3000000 : 32'h0);
    return out;
  endfunction

  // CLOCK
  always #5 scan_clk = ~scan_clk;

  initial begin
    int cycles;
    int longest;
    int failed;

    {core_clk, ring_clk, scan_clk} = '0;
    {core_rst_n, ring_rst_n} = '1;
    {axi_awvalid, axi_awready, axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst} = '0;
    {axi_wvalid, axi_wready, axi_wdata, axi_wstrb, axi_wlast} = '0;
    {axi_bvalid, axi_bready, axi_bid, axi_bresp} = '0;
    {axi_arvalid, axi_arready, axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst} = '0;
    {axi_rvalid, axi_rready, axi_rid, axi_rdata, axi_rresp, axi_rlast} = '0;
    {fail_ready, ring_in_valid, ring_in_data} = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;

    read_chains();
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = length[k] > longest ? length[k] : longest;
      lfsr[k] = 32'h1 + 32'h9E3779B9 * (k + 1);
      mismatches[k] = 0;
      unknowns[k] = 0;
      compared[k] = 0;
      first_mismatch[k] = -1;
    end
    cycles = 2 * longest;
    if (cycles > MAX_CYCLES)
      $fatal(1, "scan shift: chains of %0d flops need more than the testbench's %0d cycles", longest, MAX_CYCLES);

    // SHIFT
    // Two chain lengths: the first fills every chain, the second shifts all of it out. The bit sent before
    // edge t leaves a chain of L flops after edge t + L - 1.
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        sent[k][t] = next_bit(k);
        scan_in[k] = sent[k][t];
      end
      @(posedge scan_clk);
      @(negedge scan_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k] - 1) begin
          logic expected;
          expected = sent[k][t - length[k] + 1] ^ inverted[k];
          compared[k]++;
          if ($isunknown(scan_out[k]))
            unknowns[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (first_mismatch[k] < 0)
              first_mismatch[k] = t;
          end
        end
      end
    end

    // RESULTS
    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %0d length %0d inverted %0d compared %0d mismatches %0d unknown %0d first_mismatch %0d",
               k, length[k], inverted[k], compared[k], mismatches[k], unknowns[k], first_mismatch[k]);
      if (mismatches[k] != 0)
        failed++;
    end
    if (failed != 0)
      $error("scan shift: %0d of %0d chains do not shift as expected", failed, CHAINS);
    else
      $display("scan shift: %0d chains shift as expected", CHAINS);
    $finish;
  end

endmodule
