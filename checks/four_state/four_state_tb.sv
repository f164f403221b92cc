// Runs one region through the RTL from an unknown start and fails on any unknown control output or output beat.
`timescale 1ns/1ps

module four_state_tb;

  localparam real PERIOD_NS    = 0.889;
  localparam int  RESET_CYCLES = 8;       // minimum reset length
  localparam int  UNKNOWN_LEAD = 4;       // cycles of unknown inputs ahead of the reset
  localparam int  TAIL_CYCLES  = 64;
  localparam int  MAX_CYCLES   = 200000;
  localparam int  MAX_REPORTED = 8;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'bx;
  logic        in_valid = 1'bx;
  logic        in_ready;
  logic [47:0] in_data = 'x;
  logic        in_last = 1'bx;
  logic        out_valid;
  logic        out_ready = 1'bx;
  logic [63:0] out_data;
  logic        out_last;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 'x;
  logic [15:0] scan_out;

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

  always #(PERIOD_NS / 2) clk_core = !clk_core;

  // CASE FILES
  string       case_dir;
  logic [48:0] in_beats[$];     // {last, data}
  logic [64:0] out_beats[$];    // {last, data}

  function automatic bit read_beats(string path, bit output_side);
    int          file;
    string       line;
    int          last;
    logic [63:0] value;
    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%d %h", last, value) != 2) begin
        $fclose(file);
        return 1'b0;
      end
      if (output_side)
        out_beats.push_back({last[0], value});
      else
        in_beats.push_back({last[0], value[47:0]});
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // CHECKER
  int    cycle = 0;
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (errors <= MAX_REPORTED)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  initial begin
    int in_index;
    int out_index;
    int status_cycle;

    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/limit1";
    if (!read_beats({case_dir, "/in.txt"}, 1'b0) || !read_beats({case_dir, "/out.txt"}, 1'b1) ||
        in_beats.size() == 0 || out_beats.size() == 0) begin
      $display("CHECK four_state FAIL cannot read the case in %s", case_dir);
      $error("no case");
      $finish;
    end

    // UNKNOWN START
    // Every register, every SRAM word and every input is unknown until the reset begins.
    repeat (UNKNOWN_LEAD) @(negedge clk_core);

    // RESET
    // The data inputs stay unknown through the reset, which must hold both ports closed on its own.
    rst_core_n = 1'b0;
    for (int edge_count = 0; edge_count < RESET_CYCLES; edge_count++) begin
      @(negedge clk_core);
      cycle++;
      if (in_ready !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("in_ready %b, out_valid %b in reset", in_ready, out_valid));
    end
    rst_core_n = 1'b1;
    in_valid = 1'b0;
    in_last = 1'b0;
    out_ready = 1'b1;

    // REGION
    // The beats are offered back to back and the output is always ready. Between beats the data stays unknown.
    in_index = 0;
    out_index = 0;
    status_cycle = -1;
    while (cycle < MAX_CYCLES && (status_cycle < 0 || cycle < status_cycle + TAIL_CYCLES)) begin
      if (in_index < in_beats.size()) begin
        in_valid = 1'b1;
        {in_last, in_data} = in_beats[in_index];
      end else begin
        in_valid = 1'b0;
        in_last = 1'b0;
        in_data = 'x;
      end
      @(posedge clk_core);
      if (in_valid && in_ready === 1'b1)
        in_index++;
      if (out_valid === 1'b1 && out_ready) begin
        if ($isunknown({out_last, out_data}))
          fail($sformatf("output beat %0d has unknown bits: last %b, data %h", out_index, out_last, out_data));
        else if (out_index >= out_beats.size())
          fail($sformatf("output beat %0d beyond the %0d expected", out_index, out_beats.size()));
        else if ({out_last, out_data} !== out_beats[out_index])
          fail($sformatf("output beat %0d is %b %h, expected %b %h", out_index, out_last, out_data,
                         out_beats[out_index][64], out_beats[out_index][63:0]));
        if (out_last === 1'b1 && status_cycle < 0)
          status_cycle = cycle;
        out_index++;
      end
      @(negedge clk_core);
      cycle++;
      if ($isunknown({in_ready, out_valid, out_last}))
        fail($sformatf("control output unknown: in_ready %b, out_valid %b, out_last %b", in_ready, out_valid,
                       out_last));
      if (errors >= MAX_REPORTED)
        break;
    end

    // RESULT
    if (status_cycle < 0)
      fail($sformatf("no status beat after %0d cycles (%0d of %0d input beats, %0d output beats)", cycle, in_index,
                     in_beats.size(), out_index));
    else if (out_index != out_beats.size())
      fail($sformatf("%0d output beats, expected %0d", out_index, out_beats.size()));

    if (errors == 0) begin
      $display("CHECK four_state PASS %0d output beats known and as expected, status at cycle %0d, no unknown control output in %0d cycles",
               out_index, status_cycle, cycle);
    end else begin
      $display("CHECK four_state FAIL %0d errors (%s)", errors, first_error);
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
