// Shift simulation through every scan chain of a level's stitched netlist
module rmu_scan_tb;
  import rmu_pkg::*;

  // chain numbers and lengths of the level, from its chain report
  `include "scan_chains.svh"

`ifdef SCAN_TOP
  localparam int PORTS = SCAN_CHAINS;
`else
  localparam int PORTS = SLICE_SCAN_CHAINS;
`endif
  localparam time PERIOD = 10ns;

  // Every chain is shifted twice its length, so that a whole chain of known bits passes each stage.
  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    end
    return longest;
  endfunction
  localparam int SHIFTS = 2 * longest_chain();

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  logic [PORTS-1:0] scan_out;

  always #(PERIOD / 2) clk = !clk;

`ifdef SCAN_TOP
  logic cfg_clk;
  logic cfg_rst_n = 1'b1;

  // both clocks at 100 MHz in shift, in phase
  assign cfg_clk = clk;

  rmu dut (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  rmu_slice dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`endif

  // Input streams: a 31-bit LFSR for each chain, seeded from its number, so that the chains carry
  // different streams and a chain that reads another's stage fails.
  bit stream [CHAINS][SHIFTS + 1];

  initial begin
    bit [30:0] state;
    foreach (CHAIN_PORT[chain]) begin
      state = 31'h1234_5678 ^ (31'(CHAIN_PORT[chain]) << 7) ^ 31'(CHAIN_PORT[chain] + 1);
      for (int shift = 0; shift <= SHIFTS; shift++) begin
        stream[chain][shift] = state[0];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Shift and check. Each SDFHx1 stage inverts, so after a chain of L stages the scan output
  // carries the input of L shifts before, inverted when L is odd. Until the chain is full the
  // flops hold their unknown start state, and nothing is judged.
  initial begin
    bit expected;
    bit failed;

    foreach (CHAIN_PORT[chain]) begin
      scan_in[CHAIN_PORT[chain]] = stream[chain][0];
      first_mismatch[chain] = -1;
    end

    for (int shift = 1; shift <= SHIFTS; shift++) begin
      @(posedge clk);
      @(negedge clk);
      foreach (CHAIN_PORT[chain]) begin
        if (shift >= CHAIN_LENGTH[chain]) begin
          expected = stream[chain][shift - CHAIN_LENGTH[chain]] ^ CHAIN_LENGTH[chain][0];
          compared[chain]++;
          if (scan_out[CHAIN_PORT[chain]] !== expected) begin
            mismatches[chain]++;
            if (first_mismatch[chain] < 0) begin
              first_mismatch[chain] = shift;
            end
          end
        end
        scan_in[CHAIN_PORT[chain]] = stream[chain][shift];
      end
    end

    // one line per chain, then the verdict
    failed = 1'b0;
    foreach (CHAIN_PORT[chain]) begin
      if (mismatches[chain] == 0 && compared[chain] > 0) begin
        $display("chain %0d length %0d: %0d bits compared, PASS", CHAIN_PORT[chain], CHAIN_LENGTH[chain],
                 compared[chain]);
      end
      else begin
        failed = 1'b1;
        $display("chain %0d length %0d: %0d bits compared, %0d wrong from shift %0d, FAIL", CHAIN_PORT[chain],
                 CHAIN_LENGTH[chain], compared[chain], mismatches[chain], first_mismatch[chain]);
      end
    end
    if (failed) begin
      $display("SCAN FAIL");
      $fatal(1, "scan shift simulation failed");
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
