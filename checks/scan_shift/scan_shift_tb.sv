// Shifts a known sequence through every scan chain of the netlist and checks what leaves each chain.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS      = 16;
  localparam int HALF_PERIOD = 5;     // ns, the 100 MHz shift clock
  localparam int TAIL_CYCLES = 64;
  localparam int MAX_REPORTED = 8;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n;
  logic        in_valid;
  logic [47:0] in_data;
  logic        in_last;
  logic        out_ready;
  logic        scan_en;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic        out_last;

  unwrap dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CHAIN DESCRIPTION
  int length[CHAINS];
  int parity[CHAINS];          // of scan_out against scan_in
  int in_port[CHAINS];
  int out_port[CHAINS];
  int listed[CHAINS];          // flop lines
  int marker[CHAINS];
  int mismatches[CHAINS];
  int marker_seen[CHAINS];
  string shift_value[string];  // of each input port, by the name the description gives

  // An input that the description lets take any value in shift gets a new random one every cycle, so that the
  // shift shows it has no effect. One that must be held gets its value.
  function automatic logic [47:0] shift_input(string port);
    if (shift_value[port] == "any")
      return {$urandom, $urandom};
    return {48{shift_value[port] == "1"}};
  endfunction

  task automatic drive_inputs();
    rst_core_n = shift_input("rst_core_n");
    in_valid = shift_input("in_valid");
    in_data = shift_input("in_data[47:0]");
    in_last = shift_input("in_last");
    out_ready = shift_input("out_ready");
    scan_en = shift_input("scan_en");
  endtask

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
    int    file;
    int    value;
    int    announced;
    int    current;
    string path;
    string line;
    string problem;
    string port;
    string direction;
    string role;
    string setting;

    // DESCRIPTION
    // The scan description names each chain's ports, length and output parity, and the value of every input port
    // in shift. A chain block ends at its line "end".
    if (!$value$plusargs("description=%s", path)) begin
      $display("CHECK scan_shift FAIL no scan description given");
      $error("scan description missing");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("CHECK scan_shift FAIL cannot open the scan description %s", path);
      $error("scan description missing");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
      parity[chain] = -1;
      in_port[chain] = -1;
      out_port[chain] = -1;
      listed[chain] = 0;
    end
    announced = -1;
    current = -1;
    problem = "";
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chains %d", value) == 1) begin
        announced = value;
      end else if ($sscanf(line, "port %s %s %s shift=%s", port, direction, role, setting) == 4) begin
        if (direction == "input")
          shift_value[port] = setting;
      end else if ($sscanf(line, "chain %d", value) == 1) begin
        current = value;
        if (value < 0 || value >= CHAINS)
          problem = $sformatf("chain %0d is not one of the %0d", value, CHAINS);
      end else if (current >= 0 && current < CHAINS) begin
        if ($sscanf(line, "scan_in scan_in[%d]", value) == 1)
          in_port[current] = value;
        else if ($sscanf(line, "scan_out scan_out[%d]", value) == 1)
          out_port[current] = value;
        else if ($sscanf(line, "length %d", value) == 1)
          length[current] = value;
        else if ($sscanf(line, "out_parity %d", value) == 1)
          parity[current] = value;
        else if ($sscanf(line, "flop %d", value) == 1)
          listed[current]++;
        else if (line.substr(0, 2) == "end")
          current = -1;
      end
    end
    $fclose(file);

    longest = 0;
    flops = 0;
    if (announced != CHAINS && problem == "")
      problem = $sformatf("%0d chains described, the block has %0d", announced, CHAINS);
    foreach (shift_value[name])
      if (problem == "" && name != "clk_core" && name != "scan_in[15:0]" &&
          shift_value[name] != "any" && shift_value[name] != "0" && shift_value[name] != "1")
        problem = $sformatf("input %s has shift value %s", name, shift_value[name]);
    if (problem == "" && !(shift_value.exists("rst_core_n") && shift_value.exists("in_valid") &&
                           shift_value.exists("in_data[47:0]") && shift_value.exists("in_last") &&
                           shift_value.exists("out_ready") && shift_value.exists("scan_en")))
      problem = "an input port has no shift value";
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (problem != "")
        break;
      if (length[chain] < 1 || listed[chain] != length[chain])
        problem = $sformatf("chain %0d lists %0d flops, but its length is %0d", chain, listed[chain], length[chain]);
      else if (parity[chain] != 0 && parity[chain] != 1)
        problem = $sformatf("chain %0d has no output parity", chain);
      else if (in_port[chain] < 0 || in_port[chain] >= CHAINS || out_port[chain] < 0 || out_port[chain] >= CHAINS)
        problem = $sformatf("chain %0d has no scan_in or scan_out bit", chain);
      for (int other = 0; other < chain; other++)
        if (problem == "" && (in_port[other] == in_port[chain] || out_port[other] == out_port[chain]))
          problem = $sformatf("chains %0d and %0d share a scan port", other, chain);
      marker[chain] = 8 + 5 * chain;
      mismatches[chain] = 0;
      marker_seen[chain] = -1;
      longest = (length[chain] > longest) ? length[chain] : longest;
      flops += length[chain];
    end
    if (problem != "") begin
      $display("CHECK scan_shift FAIL scan description %s: %s", path, problem);
      $error("scan description unusable");
      $finish;
    end
    cycles = longest + marker[CHAINS - 1] + TAIL_CYCLES;

    // SHIFT
    // Bit k of a chain's sequence enters at rising edge k. After edge c the last flop holds bit c - length + 1,
    // which leaves the chain at its output parity.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      drive_inputs();
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[in_port[chain]] = pattern(chain, cycle);
      #HALF_PERIOD clk_core = 1'b1;
      #HALF_PERIOD clk_core = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int   index;
        logic expected;
        index = cycle - length[chain] + 1;
        if (index < 0)
          continue;
        expected = pattern(chain, index) ^ logic'(parity[chain]);
        if (scan_out[out_port[chain]] !== expected) begin
          mismatches[chain]++;
          if (mismatches[chain] <= MAX_REPORTED)
            $display("chain %0d: scan_out[%0d] %b after edge %0d, expected %b", chain, out_port[chain],
                     scan_out[out_port[chain]], cycle, expected);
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
        $display("chain %0d: %0d flops, output parity %0d, marker out after %0d edges, passed", chain, length[chain],
                 parity[chain], marker_seen[chain] - marker[chain]);
      end else begin
        $display("chain %0d: %0d flops, output parity %0d, %0d wrong bits, failed", chain, length[chain],
                 parity[chain], mismatches[chain]);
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
