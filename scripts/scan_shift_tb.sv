// Shift through every scan chain of a layout netlist (scripts/scan_shift.sh)
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int PATTERN = 64;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Function inputs stay open: with scan_en high every flop takes SI and every clock gate passes.
  vlsu dut (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #5 clk = ~clk;

  // Two marker ones, the chain's number, then alternating bits, so that a chain crossed with
  // another of the same length still shows the wrong number.
  function automatic bit pattern(int chain, int t);
    if (t < 2) return 1'b1;
    if (t < 6) return 1'(chain >> (5 - t));
    return 1'(t);
  endfunction

  int lengths[CHAINS];
  int inverting[CHAINS];
  int longest = 0;
  logic [CHAINS-1:0] flushed;
  logic [CHAINS-1:0] samples[$];
  int failures = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain]) ||
          !$value$plusargs($sformatf("inverting%0d=%%d", chain), inverting[chain]))
        $fatal(1, "SCAN FAIL: no length or polarity given for chain %0d", chain);
      if (lengths[chain] > longest) longest = lengths[chain];
    end

    // flush with zeros, after which each output holds the parity of its chain's inversions
    @(negedge clk);
    repeat (longest + 16) @(negedge clk);
    flushed = scan_out;

    // shift the pattern in and record the outputs until every chain has had time to show it
    for (int t = 0; t < longest + PATTERN + 16; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = t < PATTERN ? pattern(chain, t) : 1'b0;
      @(negedge clk);
      samples.push_back(scan_out);
    end

    // Each flop inverts, and so does each inverter on the links, which the netlist's trace counts.
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int seen = -1;
      automatic int wrong = 0;
      automatic logic polarity = 1'(inverting[chain]);
      for (int t = 0; t < samples.size(); t++)
        if (samples[t][chain] !== flushed[chain]) begin seen = t + 1; break; end
      if (seen > 0)
        for (int t = 0; t < PATTERN; t++)
          if (seen - 1 + t >= samples.size() || samples[seen - 1 + t][chain] !== (pattern(chain, t) ^ polarity)) wrong++;
      if (flushed[chain] !== polarity || seen != lengths[chain] || wrong) begin
        failures++;
        $display("chain %0d: FAIL, netlist %0d flops, pattern out after %0d shifts, resting level %b against %b, %0d of %0d bits wrong",
                 chain, lengths[chain], seen, flushed[chain], polarity, wrong, PATTERN);
      end else if (polarity)
        $display("chain %0d: %0d flops, pattern out after %0d shifts, inverted", chain, lengths[chain], seen);
      else
        $display("chain %0d: %0d flops, pattern out after %0d shifts, not inverted", chain, lengths[chain], seen);
    end

    if (failures) $display("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    else $display("SCAN PASS: %0d chains shifted, longest %0d flops", CHAINS, longest);
    $finish;
  end
endmodule
