// Scan shift through every chain of one level's netlist
`timescale 1ps / 1ps

module scan_shift_tb;

  // Level, chain ports and lengths of the netlist under test
  `include "scan_chains.svh"

  localparam int PERIOD = 5000;
  localparam int TAIL = 256;

  function automatic int longest_chain();
    int longest = 0;
    for (int c = 0; c < CHAINS; c++)
      if (CHAIN_LENGTH[c] > longest)
        longest = CHAIN_LENGTH[c];
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + TAIL;

  logic clk = 1'b0;
  logic scan_en = 1'b1;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire  [SCAN_WIDTH-1:0] scan_out;

  // Inputs other than these are left open: in shift every flop takes SI,
  // and the scan_en gates at the chains' ends pass the bits unchanged
  `SCAN_LEVEL dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // Pseudo-random bits, one stream for each chain
  bit sent [CHAINS][CYCLES];
  int unsigned state [CHAINS];

  function automatic bit next_bit(int c);
    state[c] ^= state[c] << 13;
    state[c] ^= state[c] >> 17;
    state[c] ^= state[c] << 5;
    return state[c][0];
  endfunction

  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  int quiet_errors = 0;

  initial begin
    int total;
    bit expected;
    logic observed;

    total = 0;
    for (int c = 0; c < CHAINS; c++) begin
      state[c] = 32'h9e3779b9 ^ (c * 32'h01000193 + 1);
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      total += CHAIN_LENGTH[c];
    end
    if (total != SCAN_FLOPS)
      $error("chains hold %0d flops, the netlist %0d", total, SCAN_FLOPS);

    // Each bit is set up at the falling edge and taken at the next rising
    // one. After rising edge n the output shows the bit sent at edge
    // n - L + 1, inverted once for each of the chain's L flops.
    for (int n = 0; n < CYCLES; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        sent[c][n] = next_bit(c);
        scan_in[CHAIN_PORT[c]] = sent[c][n];
      end
      @(posedge clk);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n < CHAIN_LENGTH[c] - 1)
          continue;
        expected = sent[c][n - CHAIN_LENGTH[c] + 1] ^ CHAIN_LENGTH[c][0];
        observed = scan_out[CHAIN_PORT[c]];
        compared[c]++;
        if (observed !== expected) begin
          mismatches[c]++;
          if (first_mismatch[c] < 0)
            first_mismatch[c] = n;
        end
      end
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0 && compared[c] >= TAIL)
        $display("PASS chain %0d: %0d flops, %0d bits out as sent", CHAIN_PORT[c], CHAIN_LENGTH[c], compared[c]);
      else
        $error("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d",
               CHAIN_PORT[c], CHAIN_LENGTH[c], mismatches[c], compared[c], first_mismatch[c]);
    end
    // With scan_en low the gates hold every scan output at 0, whatever the
    // flops take from the open inputs
    scan_en = 1'b0;
    for (int n = 0; n < 4; n++) begin
      @(negedge clk);
      if (scan_out !== '0)
        quiet_errors++;
    end
    if (quiet_errors == 0)
      $display("PASS quiet: every scan output at 0 with scan_en low");
    else
      $error("FAIL quiet: scan outputs %b with scan_en low", scan_out);

    $display("scan shift of %0d chains, %0d flops, %0d edges", CHAINS, total, CYCLES);
    $finish;
  end

endmodule
