// Scan shift through every chain of a level's netlist, with chain lengths from the trace.
`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_setup.svh"

  localparam real SHIFT_PERIOD = 10.0;
  localparam int CHECK_BITS = 96;

  logic                shift_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in = '0;
  wire  [CHAINS-1:0]   scan_out;

  `include "scan_dut.svh"

  always #(SHIFT_PERIOD / 2.0) shift_clk = ~shift_clk;

  // PATTERN AND CHECK
  // Every chain starts unknown, so its output must stay X until exactly its
  // length of edges has passed, and then repeat the bits shifted in.
  bit sent [CHAINS][];
  int misses [CHAINS];
  int early [CHAINS];
  int longest;
  int failing;

  initial begin
    longest = 0;
    foreach (LENGTH[chain]) longest = (LENGTH[chain] > longest) ? LENGTH[chain] : longest;
    foreach (sent[chain]) begin
      sent[chain] = new[longest + CHECK_BITS];
      for (int bit_index = 0; bit_index < longest + CHECK_BITS; bit_index++) sent[chain][bit_index] = 1'($urandom_range(1));
      scan_in[chain] = sent[chain][0];
    end

    for (int edges = 1; edges < longest + CHECK_BITS; edges++) begin
      @(negedge shift_clk);
      #(SHIFT_PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edges < LENGTH[chain]) begin
          if (scan_out[chain] !== 1'bx) early[chain]++;
        end else if (edges < LENGTH[chain] + CHECK_BITS) begin
          if (scan_out[chain] !== (sent[chain][edges - LENGTH[chain]] ^ INVERTS[chain])) misses[chain]++;
        end
        scan_in[chain] = sent[chain][edges];
      end
    end

    // REPORT
    failing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %s, %0d of %0d bits wrong, %0d known before the chain was full",
               chain, LENGTH[chain], INVERTS[chain] ? "inverting" : "not inverting",
               misses[chain], CHECK_BITS, early[chain]);
      if (misses[chain] != 0 || early[chain] != 0) failing++;
    end
    $display("FIGURE scan_chains_failing %0d", failing);
    if (failing == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
      $error("%0d of %0d scan chains failed", failing, CHAINS);
    end
    $finish;
  end

endmodule
