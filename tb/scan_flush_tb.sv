`timescale 1ns/1ps

module scan_flush_tb;

  // The chain lengths and polarities are written for each netlist from its chain record.
  `include "scan_chains.svh"

  // RUN SETTINGS
  localparam realtime HALF_PERIOD = 5ns;  // 100 MHz
  localparam int GROUPS = 16;             // 0011 groups
  localparam int GAP = 32;                // zeros on each side of the walking one
  localparam int WALK_FROM = 4 * GROUPS + GAP;
  localparam int PATTERN_BITS = WALK_FROM + CHAINS + GAP;
  localparam int MAX_REPORTS = 20;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (CHAIN_LENGTH[chain] > longest)
        longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int EDGES = longest_chain() + PATTERN_BITS;

  // Bit k of a chain's input is 0011 repeated, then zeros with a single one, which walks one place
  // further for each chain. The one fixes the length exactly and tells the chains apart.
  function automatic logic pattern_bit(int chain, int index);
    if (index < 4 * GROUPS)
      return index[1];
    return index == WALK_FROM + chain;
  endfunction

  // PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         trk_valid = 1'b0;
  logic         trk_first = 1'b0;
  logic [7:0]   trk_region = '0;
  logic [127:0] trk_data = '0;
  logic         clu_valid = 1'b0;
  logic         clu_first = 1'b0;
  logic [7:0]   clu_region = '0;
  logic [91:0]  clu_data = '0;
  logic [136:0] ft_in = '0;
  logic [136:0] ft_out;
  logic [3:0]   cand_valid;
  logic [7:0]   cand_region;
  logic         cand_last;
  logic [223:0] cand_data;
  logic         ctl_req = 1'b0;
  logic         ctl_we = 1'b0;
  logic [15:0]  ctl_addr = '0;
  logic [31:0]  ctl_wdata = '0;
  logic         ctl_ack;
  logic [31:0]  ctl_rdata;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  bolster_pfl dut (
    .clk,
    .rst_n,
    .trk_valid,
    .trk_first,
    .trk_region,
    .trk_data,
    .clu_valid,
    .clu_first,
    .clu_region,
    .clu_data,
    .ft_in,
    .ft_out,
    .cand_valid,
    .cand_region,
    .cand_last,
    .cand_data,
    .ctl_req,
    .ctl_we,
    .ctl_addr,
    .ctl_wdata,
    .ctl_ack,
    .ctl_rdata,
    .scan_en,
    .test_mode,
    .scan_in,
    .scan_out
  );

  always #HALF_PERIOD clk = ~clk;

  int mismatches [CHAINS];
  int matched [CHAINS];
  int first_known [CHAINS];
  int reports = 0;

  // SHIFT AND CHECK
  // Inputs change and outputs are read at the falling edge. The bit shifted in at rising edge k must
  // leave the chain of length L after edge k + L - 1, inverted where the chain inverts.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
      matched[chain] = 0;
      first_known[chain] = -1;
      scan_in[chain] = pattern_bit(chain, 0);
    end

    for (int edge_index = 0; edge_index < EDGES; edge_index++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int index = edge_index - CHAIN_LENGTH[chain] + 1;
        automatic logic expected;

        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = edge_index;
        if (index >= 0) begin
          expected = pattern_bit(chain, index) ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] === expected) begin
            matched[chain]++;
          end else begin
            mismatches[chain]++;
            if (reports++ < MAX_REPORTS)
              $error("edge %0d: scan_out[%0d] is %b, expected %b (input bit %0d)", edge_index, chain,
                     scan_out[chain], expected, index);
          end
        end
        scan_in[chain] = pattern_bit(chain, edge_index + 1);
      end
    end

    // RESULT
    begin
      automatic int failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, %s, output known from edge %s, %0d bits matched, %0d wrong", chain,
                 CHAIN_LENGTH[chain], CHAIN_INVERTS[chain] ? "inverting" : "true",
                 first_known[chain] < 0 ? "none" : $sformatf("%0d", first_known[chain]), matched[chain],
                 mismatches[chain]);
        if (mismatches[chain] != 0 || matched[chain] != EDGES - CHAIN_LENGTH[chain] + 1)
          failed++;
      end
      if (failed == 0)
        $display("SCAN FLUSH PASS: %0d chains, %0d edges at %0.0f MHz", CHAINS, EDGES, 1000.0 / (2 * HALF_PERIOD));
      else
        $display("SCAN FLUSH FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

  // A run that stops short of its last edge never prints the pass line.
  initial begin
    #((EDGES + 16) * 2 * HALF_PERIOD);
    $fatal(1, "SCAN FLUSH FAIL: no result after %0d edges", EDGES + 16);
  end

endmodule
