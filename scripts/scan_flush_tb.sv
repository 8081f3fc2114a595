// Scan flush through every chain at once, against the lengths and inversions in the trace's chains.vh

`timescale 1ns / 1ps

module scan_flush_tb;

  localparam int WINDOW = 256;
  localparam int CYCLES = 32768;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic [`CHAINS-1:0] scan_in = '0;
  wire [`CHAINS-1:0] scan_out;

  // Functional inputs stay unconnected: in shift mode every flop takes SI and every clock gate is open.
  `DUT dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int length [`CHAINS];
  bit inversion [`CHAINS];
  bit pattern [`CHAINS][CYCLES];
  int mismatches [`CHAINS];
  int first_mismatch [`CHAINS];
  int longest;
  int seed;
  int failed;
  int shifted;

  initial begin
    `include "chains.vh"

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    longest = 0;
    for (int chain = 0; chain < `CHAINS; chain++) begin
      if (length[chain] < 1) begin
        $display("SCAN FLUSH FAIL: chain %0d has no traced length", chain);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (longest + WINDOW > CYCLES) begin
      $display("SCAN FLUSH FAIL: a chain of %0d flops is longer than the testbench allows", longest);
      $finish;
    end

    // Patterns
    for (int chain = 0; chain < `CHAINS; chain++) begin
      for (int cycle = 0; cycle < longest + WINDOW; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // Shift: the bit put on scan_in before edge n leaves after edge n + length - 1.
    for (int cycle = 0; cycle < longest + WINDOW - 1; cycle++) begin
      for (int chain = 0; chain < `CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #5 clk = 1'b1;
      #5 clk = 1'b0;
      for (int chain = 0; chain < `CHAINS; chain++) begin
        shifted = cycle - length[chain] + 1;
        if (shifted >= 0 && shifted < WINDOW) begin
          if (scan_out[chain] !== (pattern[chain][shifted] ^ inversion[chain])) begin
            if (mismatches[chain] == 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
      end
    end

    // Verdict
    failed = 0;
    for (int chain = 0; chain < `CHAINS; chain++) begin
      if (mismatches[chain]) begin
        failed++;
        $display("fail: chain %0d, %0d flops: %0d of %0d bits wrong, the first after edge %0d", chain, length[chain],
                 mismatches[chain], WINDOW, first_mismatch[chain]);
      end else begin
        $display("chain %0d, %0d flops, inversion %0d: %0d bits flushed", chain, length[chain], inversion[chain],
                 WINDOW);
      end
    end
    if (failed) $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, `CHAINS);
    else $display("SCAN FLUSH PASS: %0d chains", `CHAINS);
    $finish;
  end

endmodule
