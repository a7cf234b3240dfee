// Shifts test patterns through every scan chain and checks each bit that leaves.
module scan_chain_checker #(
  parameter int CHAINS = 4,
  parameter string NAME = "scan"
) (
  input  logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  input  logic              sram_fault,
  output logic              done
);

  localparam int MAX_LENGTH = 4096;
  localparam int FRAME = 17;

  int expected_length [CHAINS];
  bit inverted [CHAINS];
  int measured_length [CHAINS];
  bit shifted [CHAINS][$];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int cycle;
  int total_errors;

  // EXPECTED CHAINS
  initial begin
    int chains_found;
    if (!$value$plusargs("chains=%d", chains_found) || chains_found != CHAINS)
      $fatal(1, "%s: +chains must give %0d chains", NAME, CHAINS);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string key;
      int value;
      key = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(key, expected_length[chain]))
        $fatal(1, "%s: no expected length for chain %0d", NAME, chain);
      key = $sformatf("chain_inverted_%0d=%%d", chain);
      if (!$value$plusargs(key, value))
        $fatal(1, "%s: no inversion flag for chain %0d", NAME, chain);
      inverted[chain] = value[0];
      if (expected_length[chain] < 1 || expected_length[chain] > MAX_LENGTH)
        $fatal(1, "%s: chain %0d length %0d out of range", NAME, chain, expected_length[chain]);
      if (expected_length[chain] > longest)
        longest = expected_length[chain];
    end
  end

  // PATTERN PER CHAIN
  // Flush, one isolated bit for the length, alternating bits, a walking one
  // and a walking zero in frames of 17 bits, then a flush that empties the chain.
  function automatic bit pattern_bit(int chain, int step);
    int flush_end;
    int marker_end;
    int alternate_end;
    int walk_one_end;
    int walk_zero_end;
    flush_end = longest + 8;
    marker_end = flush_end + longest + 24;
    alternate_end = marker_end + 2 * longest;
    walk_one_end = alternate_end + FRAME * FRAME;
    walk_zero_end = walk_one_end + FRAME * FRAME;
    if (step < flush_end)
      return 1'b0;
    if (step < marker_end)
      return step == flush_end;
    if (step < alternate_end)
      return (step + chain) % 2;
    if (step < walk_one_end)
      return (step - alternate_end) % FRAME == ((step - alternate_end) / FRAME + chain) % FRAME;
    if (step < walk_zero_end)
      return (step - walk_one_end) % FRAME != ((step - walk_one_end) / FRAME + chain) % FRAME;
    return 1'b0;
  endfunction

  function automatic int marker_step();
    return longest + 8;
  endfunction

  function automatic int total_steps();
    return 5 * longest + 8 + 24 + 2 * FRAME * FRAME + 16;
  endfunction

  // SHIFT AND CHECK
  // Outputs are read and inputs changed on each falling edge, so the bit read
  // at step t is the one driven at step t - length.
  initial begin
    done = 1'b0;
    scan_in = '0;
    total_errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured_length[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    #1;
    for (cycle = 0; cycle < total_steps(); cycle++) begin
      @(negedge scan_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic out_bit;
        int length;
        out_bit = scan_out[chain];
        length = expected_length[chain];
        if (cycle > marker_step() && measured_length[chain] < 0 && out_bit === (1'b1 ^ inverted[chain]))
          measured_length[chain] = cycle - marker_step();
        if (cycle >= length) begin
          logic expected_bit;
          expected_bit = shifted[chain][cycle - length] ^ inverted[chain];
          checked[chain]++;
          if (out_bit !== expected_bit) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 5)
              $display("%s: chain %0d step %0d: scan_out %b, expected %b (bit shifted in at step %0d)",
                       NAME, chain, cycle, out_bit, expected_bit, cycle - length);
          end
        end
        shifted[chain].push_back(pattern_bit(chain, cycle));
        scan_in[chain] = pattern_bit(chain, cycle);
      end
    end

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%s: chain %0d: traced length %0d, measured length %0d, %0d bits checked, %0d mismatches",
               NAME, chain, expected_length[chain], measured_length[chain], checked[chain], mismatches[chain]);
      if (measured_length[chain] != expected_length[chain]) begin
        $display("%s: chain %0d: measured length %0d differs from traced length %0d",
                 NAME, chain, measured_length[chain], expected_length[chain]);
        total_errors++;
      end
      if (mismatches[chain] != 0 || checked[chain] < 4 * expected_length[chain])
        total_errors++;
    end
    if (sram_fault) begin
      $display("%s: an SRAM enable was not low during the shift", NAME);
      total_errors++;
    end
    done = 1'b1;
    if (total_errors == 0)
      $display("%s PASS: %0d chains, every bit checked", NAME, CHAINS);
    else begin
      $display("%s FAIL: %0d faults", NAME, total_errors);
      $error("%s failed", NAME);
    end
    $finish;
  end

endmodule
