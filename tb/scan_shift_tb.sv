// Scan shift test of the stitched netlist through every chain.
`timescale 1ns / 1ps

`ifndef SCAN_TOP
`define SCAN_TOP ifu
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_BITS = 32;

  logic       clk = 1'b0;
  logic       pclk = 1'b0;
  logic       rst_n = 1'b1;
  logic       preset_n = 1'b1;
  logic       scan_en = 1'b1;
  logic       scan_mode = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  `SCAN_TOP dut (
    .clk       (clk),
    .pclk      (pclk),
    .rst_n     (rst_n),
    .preset_n  (preset_n),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // Both clocks run at 50 ns and in phase, as in the shift mode.
  always #25 clk = ~clk;
  always #25 pclk = ~pclk;

  // SHIFT AND COMPARE
  int    length [CHAINS];
  int    mismatches [CHAINS];
  int    compared [CHAINS];
  bit    sent [CHAINS][$];
  string lengths;
  int    seed;
  int    longest;
  int    failed_chains;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths)) begin
      $fatal(1, "scan_shift_tb: +lengths=L0,...,L7 is missing");
    end
    if ($sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3],
                length[4], length[5], length[6], length[7]) != CHAINS) begin
      $fatal(1, "scan_shift_tb: +lengths=%s does not give %0d chain lengths", lengths, CHAINS);
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $fatal(1, "scan_shift_tb: chain %0d has no flops", chain);
      end
      longest = (length[chain] > longest) ? length[chain] : longest;
    end

    // A bit driven in cycle k leaves its chain in cycle k + length, so
    // scan_out is compared from then on, before each new bit goes in.
    for (int cycle = 0; cycle < 2 * longest + EXTRA_BITS; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== sent[chain][cycle - length[chain]]) begin
            if (mismatches[chain] < 5) begin
              $display("scan_shift_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]]);
            end
            mismatches[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain].push_back(1'($urandom_range(1, 0)));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // RESULTS
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] == 0) begin
        failed_chains++;
      end
    end
    $display("scan shift: %0d passed, %0d failed", CHAINS - failed_chains, failed_chains);
    if (failed_chains != 0) begin
      $fatal(1, "scan_shift_tb: %0d chains failed", failed_chains);
    end
    $finish;
  end

endmodule
