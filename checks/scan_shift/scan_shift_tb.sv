// Shifts a known sequence through every scan chain of the netlist and checks what leaves each chain.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 16;
  localparam int HALF_PERIOD = 5;     // ns, the 100 MHz shift clock
  localparam int TAIL_CYCLES = 64;
  localparam int MAX_REPORTED = 8;

  // PORTS
  logic        clk_core = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;

  // Functional inputs stay quiet. With scan_en high every flop takes its scan input and every clock gate is open.
  unwrap dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (48'd0),
    .in_last    (1'b0),
    .out_valid  (out_valid),
    .out_ready  (1'b0),
    .out_data   (out_data),
    .out_last   (out_last),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN DESCRIPTION
  int length[CHAINS];
  int inversions[CHAINS];
  int marker[CHAINS];
  int mismatches[CHAINS];
  int marker_seen[CHAINS];

  // 0011 repeated, with one bit inverted at a cycle of the chain's own. The period of four shows a chain that is one or
  // two flops off, and the marker shows one that is off by a multiple of four or that arrives on another chain's output.
  function automatic logic pattern(int chain, int cycle);
    return logic'((cycle % 4) >= 2) ^ logic'(cycle == marker[chain]);
  endfunction

  initial begin
    int    longest;
    int    cycles;
    int    failed_chains;
    int    flops;
    string problem;

    // PLUSARGS
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inversions_%0d=%%d", chain), inversions[chain]) || length[chain] < 1) begin
        $display("CHECK scan_shift FAIL no length or inversion count for chain %0d", chain);
        $error("chain description missing");
        $finish;
      end
      marker[chain] = 8 + 5 * chain;
      mismatches[chain] = 0;
      marker_seen[chain] = -1;
      longest = (length[chain] > longest) ? length[chain] : longest;
      flops += length[chain];
    end
    cycles = longest + marker[CHAINS - 1] + TAIL_CYCLES;

    // SHIFT
    // Bit k of a chain's sequence enters at rising edge k. After edge c the last flop holds bit c - length + 1,
    // inverted once for each inversion along the chain.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, cycle);
      #HALF_PERIOD clk_core = 1'b1;
      #HALF_PERIOD clk_core = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   index;
        logic expected;
        index = cycle - length[chain] + 1;
        if (index < 0)
          continue;
        expected = pattern(chain, index) ^ logic'(inversions[chain] % 2);
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= MAX_REPORTED)
            $display("chain %0d: scan_out %b after edge %0d, expected %b", chain, scan_out[chain], cycle, expected);
        end else if (index == marker[chain]) begin
          marker_seen[chain] = cycle + 1;
        end
      end
    end

    // RESULT
    failed_chains = 0;
    problem = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && marker_seen[chain] == marker[chain] + length[chain]) begin
        $display("chain %0d: %0d flops, %0d inversions, marker out after %0d edges, passed", chain, length[chain],
                 inversions[chain], marker_seen[chain] - marker[chain]);
      end else begin
        $display("chain %0d: %0d flops, %0d inversions, %0d wrong bits, failed", chain, length[chain],
                 inversions[chain], mismatches[chain]);
        if (failed_chains == 0)
          problem = $sformatf("chain %0d has %0d wrong bits of %0d", chain, mismatches[chain], cycles - length[chain] + 1);
        failed_chains++;
      end
    end

    if (failed_chains == 0) begin
      $display("CHECK scan_shift PASS %0d of %0d chains, %0d flops, %0d shift cycles", CHAINS, CHAINS, flops, cycles);
    end else begin
      $display("CHECK scan_shift FAIL %0d of %0d chains (%s)", failed_chains, CHAINS, problem);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
