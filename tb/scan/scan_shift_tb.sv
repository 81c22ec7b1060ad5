// ============================================================================
// scan_shift_tb.sv : scan shift through every chain of a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS  = `SCAN_CHAINS;
  localparam int PATTERN = 128;

  logic              clk     = 1'b1;
  logic              rst_n   = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Reset is held and the functional inputs are left open, so that a
  // flip-flop that takes D in place of SI corrupts its chain.
  `SCAN_DESIGN dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // ==========================================================================
  // Shift clock
  // ==========================================================================

  real period_ns = 5.0;

  // The first falling edge comes before any rising edge, so cycle 0 sees
  // the chains before the first shift.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Expected chains
  // ==========================================================================

  int length [CHAINS];
  bit inverted [CHAINS];
  int longest = 0;

  // Flip-flops of the netlist, blocks included, which the passing chains
  // must add up to
  int flops = 0;

  task automatic read_chains(string path);
    int file;
    int index;
    int chain_length;
    int polarity;
    int count = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open %s", path);
      $error("no chain table");
      $finish;
    end
    while ($fscanf(file, "%d %d %d", index, chain_length, polarity) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        length[index]   = chain_length;
        inverted[index] = polarity[0];
        longest         = (chain_length > longest) ? chain_length : longest;
        count++;
      end
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("SCAN FAIL %s lists %0d of %0d chains", path, count, CHAINS);
      $error("incomplete chain table");
      $finish;
    end
  endtask

  // ==========================================================================
  // Shift
  // ==========================================================================

  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;
  bit        pattern [CHAINS][$];
  int        checked [CHAINS];
  int        wrong [CHAINS];
  int        first_wrong [CHAINS];
  int        first_known [CHAINS];

  function automatic bit next_bit();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[0];
  endfunction

  initial begin
    string path;
    int    cycles;
    int    failed;
    int    shifted;
    logic  expected;

    if (!$value$plusargs("chains=%s", path)) path = "chains.txt";
    read_chains(path);
    void'($value$plusargs("flops=%d", flops));
    cycles = longest + PATTERN;
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain]     = 0;
      wrong[chain]       = 0;
      first_wrong[chain] = -1;
      first_known[chain] = -1;
    end

    // Cycle c samples the outputs after c shift edges, then drives the bit
    // that the next edge takes in. A bit driven in cycle c leaves a chain of
    // length L in cycle c + L.
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = c;
        if (c >= length[chain]) begin
          expected = pattern[chain][c - length[chain]] ^ inverted[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = c;
          end
        end
        pattern[chain].push_back(next_bit());
        scan_in[chain] = pattern[chain][c];
      end
    end

    // ========================================================================
    // Results
    // ========================================================================

    failed  = 0;
    shifted = 0;
    // In a four-state run every flip-flop starts unknown, so an output turns
    // known after exactly its chain's length. A two-state run shows zero.
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      verdict = "ok";
      if (wrong[chain] > 0) verdict = $sformatf("FAIL from cycle %0d", first_wrong[chain]);
      else if (checked[chain] < PATTERN) verdict = "FAIL too few bits";
      else if (first_known[chain] > 0 && first_known[chain] != length[chain]) verdict = "FAIL known too early";
      if (verdict != "ok") failed++;
      else shifted += length[chain];
      $display("SCAN chain %0d length %0d inverted %0d checked %0d wrong %0d first_known %0d %s", chain,
               length[chain], inverted[chain], checked[chain], wrong[chain], first_known[chain], verdict);
    end

    // A flip-flop that loads from a chain but drives none passes every
    // chain, so only the count finds it.
    $display("SCAN flip-flops shifted %0d of %0d %s", shifted, flops,
             (flops > 0 && shifted == flops) ? "ok" : "FAIL");
    if (failed == 0 && flops > 0 && shifted == flops)
      $display("SCAN PASS %0d chains, %0d flip-flops, %0d shift cycles", CHAINS, flops, cycles);
    else begin
      $display("SCAN FAIL %0d of %0d chains, %0d of %0d flip-flops shifted", failed, CHAINS, shifted, flops);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
