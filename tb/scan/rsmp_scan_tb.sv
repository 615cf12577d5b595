// Scan shift through every chain of a stitched netlist

`timescale 1ns/1ps

module rsmp_scan_tb;

  localparam real PERIOD_NS = 40.0;

  logic vclk = 1'b0;
  logic pclk = 1'b0;
  logic vrst_n = 1'b1;
  logic prst_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  // Chain lengths, and the netlist with its other inputs at 0
  `include "scan_dut.svh"

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      if (CHAIN_LENGTH[chain] > length) length = CHAIN_LENGTH[chain];
    end
    return length;
  endfunction

  // Every chain is read out for one whole length of the longest chain after
  // its first bit arrives, so each flop shows the value it was given
  localparam int SHIFTS = 2 * longest() + 8;

  always #(PERIOD_NS / 2) vclk = ~vclk;
  always #(PERIOD_NS / 2) pclk = ~pclk;

  // Patterns
  // Each chain gets 0011 repeated, with one bit inverted at gaps that start at
  // one and widen by the chain's index plus one. A dropped, doubled or
  // inverted flop then changes what comes out, and since no chain's pattern is
  // another's shifted in time, so does a crossing between chains.
  logic pattern [CHAINS][SHIFTS];

  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int marker = chain;
      int gap = 1;
      for (int bit_index = 0; bit_index < SHIFTS; bit_index++) begin
        pattern[chain][bit_index] = (bit_index >> 1) & 1;
        if (bit_index == marker) begin
          pattern[chain][bit_index] = ~pattern[chain][bit_index];
          marker += gap;
          gap += chain + 1;
        end
      end
    end
  endtask

  // Shift and compare
  // After n rising edges the last flop of a chain of length L holds bit n - L
  // of its pattern. New bits go in and scan_out is read half a period after
  // each edge, while the clocks are low.
  int first_known [CHAINS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic seen [CHAINS];
  logic expected [CHAINS];

  initial begin
    automatic int failed = 0;

    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];

    for (int edge_count = 1; edge_count <= SHIFTS; edge_count++) begin
      @(negedge vclk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = edge_count;
        if (edge_count >= CHAIN_LENGTH[chain]) begin
          automatic int bit_index = edge_count - CHAIN_LENGTH[chain];
          compared[chain]++;
          if (scan_out[chain] !== pattern[chain][bit_index]) begin
            if (wrong[chain] == 0) begin
              first_wrong[chain] = bit_index;
              seen[chain] = scan_out[chain];
              expected[chain] = pattern[chain][bit_index];
            end
            wrong[chain]++;
          end
        end
        if (edge_count < SHIFTS) scan_in[chain] = pattern[chain][edge_count];
      end
    end

    // Report
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic string known = first_known[chain] < 0 ? "never known" : $sformatf("first known after %0d shifts", first_known[chain]);
      if (wrong[chain] == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits out as shifted in, %s",
                 chain, CHAIN_LENGTH[chain], compared[chain], known);
      end else begin
        failed++;
        $error("SCAN chain %0d FAIL: %0d flops, bit %0d out after %0d shifts was %b, expected %b; %0d of %0d bits wrong, %s",
               chain, CHAIN_LENGTH[chain], first_wrong[chain], first_wrong[chain] + CHAIN_LENGTH[chain], seen[chain],
               expected[chain], wrong[chain], compared[chain], known);
      end
    end
    if (failed == 0) $display("SCAN PASS %0d chains, %0d shifts", CHAINS, SHIFTS);
    else $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
