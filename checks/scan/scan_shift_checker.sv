// Shifts a pseudo-random sequence into every scan chain and finds it again at the chain's output.
`timescale 1ns / 1ps

module scan_shift_checker #(
  parameter int CHAINS = 1,
  parameter int CYCLES = 1024
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // A length is taken where this many bits in a row match, and every later bit must match too.
  localparam int WINDOW = 64;

  // Right-shifting Galois LFSR, x^32 + x^22 + x^2 + x + 1
  localparam logic [31:0] TAPS = 32'h8020_0003;

  logic pattern [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];
  int   netlist_length [CHAINS];
  int   failures = 0;

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ TAPS : state >> 1;
  endfunction

  // PATTERNS
  // Each chain gets its own seed, so a swap of two chains cannot pass.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h1D87_2B41 ^ (32'h9E37_79B9 * (chain + 1));
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        state = lfsr_step(state);
        pattern[chain][cycle] = state[0];
      end
    end
  end

  // NETLIST LENGTHS
  initial begin
    int chains_traced;
    if (!$value$plusargs("chains=%d", chains_traced) || chains_traced != CHAINS) begin
      $fatal(1, "the netlist trace gives no chain count, or not %0d chains", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("netlist_length_%0d=%%d", chain), netlist_length[chain])) begin
        $fatal(1, "the netlist trace gives no length for chain %0d", chain);
      end
      if (netlist_length[chain] + 2 * WINDOW > CYCLES) begin
        $fatal(1, "chain %0d is %0d flops in the netlist, too long for %0d shift cycles",
               chain, netlist_length[chain], CYCLES);
      end
    end
  end

  // CLOCK-TO-Q CHECK
  // At zero delay a flop behind a deeper clock tree can take its neighbour's new value, so a bit
  // skips a flop. An output that changes in the time step of the clock edge shows that the
  // layout's delays were not annotated.
  realtime rising_edge = -1.0;
  int      early_changes = 0;

  always @(posedge scan_clk) begin
    rising_edge = $realtime;
  end

  always @(scan_out) begin
    if ($realtime == rising_edge) begin
      early_changes++;
    end
  end

  // SHIFT
  // scan_in changes and scan_out is sampled a quarter period before each rising edge, far from
  // any edge, so a bit driven before edge t returns at the sample before edge t + length.
  realtime period;

  initial begin
    if (!$value$plusargs("scan_period=%f", period) || period <= 0.0) begin
      $fatal(1, "no +scan_period=NS with the shift mode's scan_clk period");
    end
    $display("scan_clk period %0.3f ns, %0d cycles", period, CYCLES);
    scan_clk = 1'b0;
    scan_in = '0;
    #(period);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(period / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(period / 4.0);
      scan_clk = 1'b1;
      #(period / 2.0);
      scan_clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    if (early_changes > 0) begin
      failures++;
      $error("scan_out changed %0d times at a rising edge of scan_clk, so the flops have no clock-to-Q delay",
             early_changes);
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d faults", failures);
    end
    $finish;
  end

  function automatic bit matches_at(int chain, int length, bit inverted);
    for (int index = 0; index < WINDOW; index++) begin
      if (observed[chain][length + index] !== (pattern[chain][index] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // COMPARE
  // The first WINDOW bits of the pattern fix the length, and every bit after that must come out
  // known and equal. The bits before it are the chain's unknown start state and are not read.
  task automatic check_chain(int chain);
    int length = -1;
    int inverted_length = -1;
    int unknown = 0;
    int wrong = 0;
    int first_bad = -1;

    for (int candidate = 1; candidate + WINDOW <= CYCLES && length < 0; candidate++) begin
      if (matches_at(chain, candidate, 1'b0)) begin
        length = candidate;
      end else if (inverted_length < 0 && matches_at(chain, candidate, 1'b1)) begin
        inverted_length = candidate;
      end
    end

    if (length < 0) begin
      failures++;
      if (inverted_length >= 0) begin
        $error("chain %0d: the pattern returns inverted after %0d cycles", chain, inverted_length);
      end else begin
        $error("chain %0d: the pattern never returns in %0d cycles, output %s", chain, CYCLES,
               summary(chain));
      end
      return;
    end

    for (int cycle = length; cycle < CYCLES; cycle++) begin
      if ($isunknown(observed[chain][cycle])) begin
        unknown++;
      end else if (observed[chain][cycle] !== pattern[chain][cycle - length]) begin
        wrong++;
      end
      if (observed[chain][cycle] !== pattern[chain][cycle - length] && first_bad < 0) begin
        first_bad = cycle;
      end
    end

    if (unknown + wrong > 0) begin
      failures++;
      $error("chain %0d: %0d wrong and %0d unknown bits of %0d after a length of %0d, first at cycle %0d",
             chain, wrong, unknown, CYCLES - length, length, first_bad);
    end else if (length != netlist_length[chain]) begin
      failures++;
      $error("chain %0d: length %0d in simulation, %0d in the netlist", chain, length, netlist_length[chain]);
    end else begin
      $display("chain %0d: length %0d, netlist %0d, %0d bits returned exactly", chain, length,
               netlist_length[chain], CYCLES - length);
    end
  endtask

  // Counts of zeros, ones and unknowns at the output, for a chain whose pattern never came back
  function automatic string summary(int chain);
    int zeros = 0;
    int ones = 0;
    int unknown = 0;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      case (observed[chain][cycle])
        1'b0: zeros++;
        1'b1: ones++;
        default: unknown++;
      endcase
    end
    return $sformatf("%0d zeros, %0d ones, %0d unknown", zeros, ones, unknown);
  endfunction

endmodule
