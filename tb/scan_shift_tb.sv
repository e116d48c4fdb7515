// Shifts a pattern through every scan chain of a level's gate-level netlist.
module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 8;
`endif

  // Longest chain that a run can measure, and the scan flops that the netlists hold
  int bound = 2048;
  int flops = -1;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DESIGN
  // Only the clocks, resets and scan ports are driven. With scan_en high every flop takes SI, so
  // the other inputs may float.
`ifdef SCAN_TOP
  lsq_top dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .ring_clk   (clock),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .scan_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  lsq_slice dut (
    .core_clk   (clock),
    .core_reset (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // SHIFT CLOCK
  // 100 MHz, as in the shift mode
  always #5 clock = ~clock;

  // PATTERN
  // Zeros for a whole bound flush the chains, then a single one marks the start, then each chain
  // gets its own pseudo-random bits.
  logic [31:0] lfsr [CHAINS];
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic logic [31:0] lfsr_step(logic [31:0] value);
    return {value[30:0], value[31] ^ value[21] ^ value[1] ^ value[0]};
  endfunction

  int failures = 0;

  task automatic verdict(bit passed, string name, string text);
    while (name.len() < 18) begin
      name = {name, " "};
    end
    $display("%s  %s %s", passed ? "PASS" : "FAIL", name, text);
    if (!passed) begin
      failures++;
    end
  endtask

  initial begin
    int cycles;
    int chained;

    void'($value$plusargs("bound=%d", bound));
    void'($value$plusargs("flops=%d", flops));
    cycles = 2 * bound + 128;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
    end

    // One bit in at each rising edge; the output is read in the low phase that follows.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit value;
        if (cycle < bound) begin
          value = 1'b0;
        end else if (cycle == bound) begin
          value = 1'b1;
        end else begin
          lfsr[chain] = lfsr_step(lfsr[chain]);
          value = lfsr[chain][0];
        end
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
      end
    end

    // CHAINS
    // The flushed output is the chain's polarity. The marker's first change gives the length,
    // and every later bit must match the bit sent that many edges earlier.
    chained = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      logic polarity;
      int length;
      int mismatches;
      int compared;

      name = $sformatf("chain_%0d", chain);
      polarity = seen[chain][bound - 1];
      if ($isunknown(polarity)) begin
        verdict(0, name, $sformatf("output unknown after %0d zeros; chain broken or longer than the bound", bound));
        continue;
      end
      length = 0;
      for (int cycle = bound; cycle < cycles; cycle++) begin
        if (seen[chain][cycle] !== polarity) begin
          length = cycle - bound + 1;
          break;
        end
      end
      if (length == 0) begin
        verdict(0, name, $sformatf("marker not seen within %0d edges", cycles - bound));
        continue;
      end
      if ($isunknown(seen[chain][bound + length - 1])) begin
        verdict(0, name, $sformatf("output unknown %0d edges after the marker", length));
        continue;
      end

      mismatches = 0;
      compared = 0;
      for (int cycle = bound + length - 1; cycle < cycles; cycle++) begin
        compared++;
        if (seen[chain][cycle] !== (sent[chain][cycle - length + 1] ^ polarity)) begin
          mismatches++;
        end
      end
      chained += length;

      // Every stage is a scan flop with only QN, so a chain of odd length inverts.
      verdict(mismatches == 0 && polarity == length[0], name,
              $sformatf("length %0d, %s (expected %s), %0d of %0d bits wrong", length,
                        polarity ? "inverting" : "not inverting", length[0] ? "inverting" : "not inverting",
                        mismatches, compared));
    end

    // FLOPS
    verdict(chained == flops, "scan_flops",
            $sformatf("%0d flops on the chains, %0d scan flops in the netlists", chained, flops));

    $display("scan_shift: %0d chains, %0d failed", CHAINS, failures);
    if (failures != 0) begin
      $error("scan_shift: %0d checks failed", failures);
    end
    $finish;
  end

endmodule
