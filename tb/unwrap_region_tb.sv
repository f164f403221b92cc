`timescale 1ns/1ps

module unwrap_region_tb;

  localparam int RESET_CYCLES  = 8;        // minimum reset length
  localparam int OUTPUT_BEATS  = 1024;
  localparam int QUIET_CYCLES  = 64;
  localparam int IDLE_LIMIT    = 60000;    // edges without a transfer while a case runs
  localparam int MAX_REPORTED  = 10;
  localparam int HELD_EDGES    = 40;       // status beat held on out_ready before a reset
  localparam int SOLVE_EDGES   = 500;      // in_ready low this long once a region is in
  localparam int INGRESS_BEATS = 200;      // beats of a region taken before a reset in ingress
  localparam int EGRESS_BEATS  = 300;      // pixel beats sent before a reset in egress
  localparam int SWEEP_REGION  = 1;        // region whose solve the solve sweep cuts
  localparam int SWEEP_STRIDE  = 127;      // edges between the reset points of the solve sweep, odd
  localparam int SWEEP_CUTS    = 32;       // fewest reset points that the solve sweep must reach
  localparam logic [63:0] DIGEST_PRIME = 64'h0000_0100_0000_01b3;

  typedef enum int {PHASE_INGRESS, PHASE_SOLVE, PHASE_EGRESS} phase_t;
  localparam string PHASE_NAME[3] = '{"ingress", "the solve", "egress"};

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [47:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        out_last;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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

  // RUN SETTINGS
  string test_name;
  string case_dir;
  int    seed = 0;
  real   period_ns;
  int    period_ps = 0;
  bit    ignore_region = 1'b0;

  // CLOCK
  initial begin
    period_ns = 0.889;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps / 2) / 1000.0) clk_core = 1'b1;
      #((period_ps - period_ps / 2) / 1000.0) clk_core = 1'b0;
    end
  end

  // RANDOM NUMBERS
  int unsigned random_state = 32'h6a09_e667;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return (next_random() % 100) < percent;
  endfunction

  function automatic int pick(int low, int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // CASE DATA
  logic [48:0] in_beats[$];            // {last, data}
  logic [64:0] out_beats[$];           // {last, data}
  int          case_regions = 0;
  logic [64:0] file_beats[$];

  // CHECKER STATE
  int unsigned cycle = 0;
  int          errors = 0;
  int          stop_edge = 0;
  bit          armed = 1'b0;
  bit          previous_reset_low = 1'b0;
  bit          previous_stalled = 1'b0;
  logic [64:0] previous_out = '0;
  int          reported_index = -1;
  int          in_index = 0;
  int          out_index = 0;
  int          status_count = 0;
  int          status_in_index = 0;      // in_index at the last status beat
  bit          case_active = 1'b0;
  int          case_start_edge = 0;
  int          idle_cycles = 0;
  int          ready_low_edges = 0;
  int          held_edges = 0;           // edges the next status beat has waited on out_ready
  int          held_status_beats = 0;
  int          dropped_status_beats = 0;
  logic [63:0] digest = 64'hcbf2_9ce4_8422_2325;
  int          digest_edges = 0;

  // DRIVER STATE
  int          ingress_percent = 80;
  int          egress_percent = 70;
  bit          hold_status = 1'b0;       // hold each status beat on out_ready
  int          hold_edges = 0;
  int          hold_region = -1;         // region whose status beat waits for a reset
  int          reset_left = RESET_CYCLES;  // in reset from the start
  bit          reset_request = 1'b0;
  bit          ready_at_reset = 1'b0;
  bit          start_after_reset = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED)
      $display("ERROR cycle %0d, status beats %0d: %s", cycle, status_count, message);
    if (stop_edge == 0)
      stop_edge = cycle + 16;
  endfunction

  function automatic void finish_run(bit completed);
    $display("port digest %016h over %0d edges", digest, digest_edges);
    $display("run %s: %0d cycles, %0d status beats held on out_ready, %0d taken at the first edge in reset, %0d errors",
             test_name, cycle, held_status_beats, dropped_status_beats, errors);
    if (errors == 0 && completed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic bit case_done();
    return case_active && in_index == in_beats.size() && out_index == out_beats.size();
  endfunction

  function automatic bit status_next();
    return out_index < out_beats.size() && out_beats[out_index][64];
  endfunction

  // Bits 63:61 of a status beat, when the run is told to ignore them
  function automatic logic [64:0] masked(logic [64:0] beat);
    if (ignore_region && beat[64])
      beat[63:61] = 3'b000;
    return beat;
  endfunction

  function automatic void fold(logic [63:0] value);
    if ($isunknown(value))
      value = '1;
    digest = (digest ^ value) * DIGEST_PRIME;
  endfunction

  // CASE FILES
  function automatic bit read_beats(string path, int digits);
    int    file;
    int    line_number;
    string line;
    string token;
    int    last;
    logic [63:0] value;

    line_number = 0;
    file_beats.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 1'b0;
    end
    while ($fgets(line, file) > 0) begin
      int start;
      start = 0;
      line_number++;
      while (start < line.len() && (line[start] == " " || line[start] == "\t"))
        start++;
      if (start >= line.len() || line[start] == "#" || line[start] == "\n" || line[start] == "\r")
        continue;
      token = "";
      if ($sscanf(line, "%d %s", last, token) != 2 || (last != 0 && last != 1) || token.len() != digits) begin
        fail($sformatf("%s:%0d: expected a last flag and %0d hex digits", path, line_number, digits));
        $fclose(file);
        return 1'b0;
      end
      for (int index = 0; index < token.len(); index++) begin
        byte character;
        character = token[index];
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
              (character >= "A" && character <= "F"))) begin
          fail($sformatf("%s:%0d: '%s' is not hexadecimal", path, line_number, token));
          $fclose(file);
          return 1'b0;
        end
      end
      void'($sscanf(token, "%h", value));
      file_beats.push_back({last[0], value});
    end
    $fclose(file);
    if (file_beats.size() == 0) begin
      fail($sformatf("%s holds no beats", path));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic bit load_case();
    int pixel_count;

    pixel_count = 0;
    in_beats.delete();
    out_beats.delete();
    case_regions = 0;
    if (!read_beats({case_dir, "/in.txt"}, 12))
      return 1'b0;
    foreach (file_beats[index])
      in_beats.push_back({file_beats[index][64], file_beats[index][47:0]});
    if (!read_beats({case_dir, "/out.txt"}, 16))
      return 1'b0;
    out_beats = file_beats;
    foreach (out_beats[index]) begin
      if (out_beats[index][64]) begin
        if (pixel_count != OUTPUT_BEATS) begin
          fail($sformatf("out.txt: status beat %0d follows %0d pixel beats", case_regions, pixel_count));
          return 1'b0;
        end
        case_regions++;
        pixel_count = 0;
      end else begin
        pixel_count++;
      end
    end
    if (pixel_count != 0) begin
      fail("out.txt ends without a status beat");
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // EVERY EDGE
  always @(posedge clk_core) begin
    bit reset_low;
    bit first_low;
    bit in_transfer;
    bit out_transfer;
    logic [64:0] offered;

    cycle++;
    reset_low = (rst_core_n == 1'b0);
    first_low = reset_low && !previous_reset_low;
    in_transfer = (in_valid === 1'b1) && (in_ready === 1'b1);
    out_transfer = (out_valid === 1'b1) && (out_ready === 1'b1);
    offered = {out_last, out_data};

    // PORT CHECKS
    if (armed) begin
      if (previous_reset_low) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("in_ready %b, out_valid %b during reset", in_ready, out_valid));
      end else begin
        if (previous_stalled && (out_valid !== 1'b1 || offered !== previous_out))
          fail($sformatf("stalled output beat changed: valid %b last %b data %h, was %h",
                         out_valid, out_last, out_data, previous_out[63:0]));
        // A beat is checked while it is offered, so a status beat that a reset abandons is checked too
        if (out_valid === 1'b1 && !(case_active && out_index < out_beats.size())) begin
          fail($sformatf("output beat offered with none expected: last %b data %h", out_last, out_data));
        end else if (out_valid === 1'b1 && masked(offered) !== masked(out_beats[out_index]) &&
                     reported_index != out_index) begin
          reported_index = out_index;
          fail($sformatf("output beat %0d (status beat %0d next): got last %b data %h, expected last %b data %h",
                         out_index, status_count, out_last, out_data, out_beats[out_index][64],
                         out_beats[out_index][63:0]));
        end
      end

      // Bits 63:61 of status beats are left out, so that release 1.1 gives the same digest. While out_last is
      // high and no beat is offered, the word register holds the zeros of a status word in bits 63:61.
      fold({62'd0, in_ready, out_valid});
      if (out_valid === 1'b1) begin
        fold({63'd0, out_last});
        fold(out_last === 1'b1 ? {3'b000, out_data[60:0]} : out_data);
      end else if (out_last === 1'b1) begin
        fold({61'd0, out_data[63:61]});
      end
      digest_edges++;
    end

    // RESET
    if (first_low) begin
      // Transfers at the first edge in reset are dropped, and the case is abandoned
      if (armed && case_active && out_transfer && status_next())
        dropped_status_beats++;
      case_active = 1'b0;
    end
    if (reset_low)
      armed = 1'b1;

    // STATUS BEAT HELD ON OUT_READY
    if (!reset_low && case_active && status_next() && out_valid === 1'b1 && out_last === 1'b1 && !out_transfer) begin
      if (held_edges == 0)
        held_status_beats++;
      held_edges++;
    end

    // TRANSFERS
    if (!reset_low && case_active && in_transfer)
      in_index++;
    if (!reset_low && case_active && out_transfer && out_index < out_beats.size()) begin
      if (out_beats[out_index][64]) begin
        status_count++;
        status_in_index = in_index;
        held_edges = 0;
        hold_edges = pick(1, 2 * HELD_EDGES);
      end
      out_index++;
    end
    if (!reset_low && in_ready === 1'b0)
      ready_low_edges++;
    else
      ready_low_edges = 0;

    previous_stalled = !reset_low && out_valid === 1'b1 && out_ready !== 1'b1;
    previous_out = offered;
    previous_reset_low = reset_low;

    // WATCHDOG
    if (case_active && !case_done() && !reset_low) begin
      if (in_transfer || out_transfer)
        idle_cycles = 0;
      else
        idle_cycles++;
      if (idle_cycles > IDLE_LIMIT) begin
        fail($sformatf("watchdog: no transfer for %0d cycles", idle_cycles));
        finish_run(1'b0);
      end
    end
    if (stop_edge != 0 && int'(cycle) >= stop_edge)
      finish_run(1'b0);

    // INGRESS DRIVE
    if (case_active && in_index < in_beats.size() && chance(ingress_percent)) begin
      in_valid <= 1'b1;
      {in_last, in_data} <= in_beats[in_index];
    end else begin
      in_valid <= 1'b0;
      {in_last, in_data} <= {next_random() % 2 == 0, 16'(next_random()), 32'(next_random())};
    end

    // EGRESS DRIVE
    if (case_active && status_next() && status_count == hold_region)
      out_ready <= 1'b0;
    else if (case_active && status_next() && hold_status)
      out_ready <= held_edges >= hold_edges;
    else
      out_ready <= chance(egress_percent);

    // RESET DRIVE
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_core_n <= 1'b1;
        if (start_after_reset) begin
          // Offer the first beat in the first cycle out of reset
          start_after_reset = 1'b0;
          case_active = 1'b1;
          case_start_edge = cycle;
          in_index = 0;
          out_index = 0;
          status_count = 0;
          status_in_index = 0;
          held_edges = 0;
          hold_edges = pick(1, 2 * HELD_EDGES);
          reported_index = -1;
          idle_cycles = 0;
          in_valid <= 1'b1;
          {in_last, in_data} <= in_beats[0];
        end
      end
    end else if (reset_request) begin
      reset_request = 1'b0;
      reset_left = RESET_CYCLES;
      rst_core_n <= 1'b0;
      out_ready <= ready_at_reset;
    end
  end

  // SEQUENCE
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic reset_block(bit ready);
    @(negedge clk_core);
    ready_at_reset = ready;
    reset_request = 1'b1;
    while (reset_request || !previous_reset_low)
      @(negedge clk_core);
  endtask

  // Resets the block and starts the case in the first cycle after the reset
  task automatic start_case();
    if (reset_left == 0)
      reset_block(1'b0);
    start_after_reset = 1'b1;
    while (start_after_reset)
      @(negedge clk_core);
  endtask

  task automatic finish_case();
    while (!case_done())
      @(negedge clk_core);
    $display("case %s: %0d regions, %0d beats in, %0d beats out, %0d cycles",
             case_dir, case_regions, in_beats.size(), out_beats.size(), int'(cycle) - case_start_edge);
    wait_cycles(QUIET_CYCLES);
    if (in_ready !== 1'b1)
      fail("in_ready low after the case, so the block holds a region whose beats out.txt lacks");
  endtask

  // Resets the block in one phase of region `region`, once `region` status beats have gone out
  task automatic reset_in_region(int region, phase_t phase);
    int first_out;
    bit reached;
    start_case();
    first_out = region == 0 ? 0 : -1;
    reached = 1'b0;
    while (case_active && !case_done() && !reached) begin
      @(negedge clk_core);
      if (status_count == region && first_out < 0)
        first_out = out_index;
      case (phase)
        PHASE_INGRESS: reached = status_count == region && in_index >= status_in_index + INGRESS_BEATS;
        PHASE_SOLVE:   reached = status_count == region && ready_low_edges >= SOLVE_EDGES;
        default:       reached = status_count == region && out_index >= first_out + EGRESS_BEATS;
      endcase
      if (phase != PHASE_EGRESS)
        reached = reached && out_index == first_out && out_valid !== 1'b1;
    end
    if (reached)
      $display("reset in %s of region %0d, %0d beats in, %0d beats out", PHASE_NAME[phase], region, in_index, out_index);
    else
      fail($sformatf("no reset in %s of region %0d: the case ended after %0d status beats", PHASE_NAME[phase], region,
                     status_count));
    reset_block(1'b0);
  endtask

  // Resets the block in the solve of region `region`, once `region` status beats have gone out, at the
  // `edges`th edge with in_ready low after the region's ingress, and sets `cut`. When the region's first output
  // beat is offered first, it clears `cut` and returns without a reset, and the case runs on.
  task automatic reset_in_solve(int region, int edges, output bit cut);
    int first_out;
    bit ingress_seen;
    bit output_started;
    start_case();
    first_out = region == 0 ? 0 : -1;
    cut = 1'b0;
    ingress_seen = 1'b0;
    output_started = 1'b0;
    while (case_active && !case_done() && !cut && !output_started) begin
      @(negedge clk_core);
      if (status_count == region && first_out < 0)
        first_out = out_index;
      if (status_count == region && first_out >= 0) begin
        // ready_low_edges counts from the fall of in_ready once in_ready has been high in this region
        ingress_seen = ingress_seen || in_ready === 1'b1;
        output_started = out_index != first_out || out_valid === 1'b1;
        cut = ingress_seen && in_ready === 1'b0 && !output_started && ready_low_edges >= edges;
      end
    end
    if (cut)
      reset_block(1'b0);
    else if (!output_started)
      fail($sformatf("no reset in the solve of region %0d: the case ended after %0d status beats", region,
                     status_count));
  endtask

  // Holds the status beat of region `region` on out_ready, then resets the block. With `taken` the beat
  // is taken at the first edge in reset, where it is dropped.
  task automatic reset_on_status(int region, bit taken);
    hold_region = region;
    start_case();
    while (case_active && !case_done() && !(status_count == region && held_edges >= HELD_EDGES))
      @(negedge clk_core);
    if (status_count == region && held_edges >= HELD_EDGES)
      $display("reset with the status beat of region %0d held for %0d edges, out_ready %b at the first edge in reset",
               region, held_edges, taken);
    else
      fail($sformatf("no reset on the status beat of region %0d: the case ended after %0d status beats", region,
                     status_count));
    reset_block(taken);
    hold_region = -1;
  endtask

  initial begin
    wait (period_ps != 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "status_hold";
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "build/cases/region_cases/ten_regions";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ignore_region = $test$plusargs("ignore_region");
    random_state = random_state ^ (32'h9e37_79b9 * (seed + 1));
    void'(next_random());
    $display("run %s, seed %0d, clock %0d ps, case %s%s", test_name, seed, period_ps, case_dir,
             ignore_region ? ", bits 63:61 of status beats ignored" : "");
    if (!load_case())
      finish_run(1'b0);

    case (test_name)
      "status_hold": begin
        hold_status = 1'b1;
        start_case();
        finish_case();
      end
      "mid_reset": begin
        reset_in_region(3, PHASE_INGRESS);
        reset_in_region(4, PHASE_SOLVE);
        reset_in_region(6, PHASE_EGRESS);
        start_case();
        finish_case();
      end
      "status_reset": begin
        reset_on_status(2, 1'b0);
        reset_on_status(5, 1'b1);
        start_case();
        finish_case();
      end
      "solve_sweep": begin
        // Resets at every SWEEP_STRIDE edges of the solve, until the region's output begins before the reset
        // point. The stride is odd, so that every pass of 1,024 cycles or more is cut at both parities of its
        // cycle count. The case starts again after each reset, and its region 0 is checked in full.
        int edges;
        int cuts;
        bit cut;
        edges = 1;
        cuts = 0;
        cut = 1'b1;
        while (cut) begin
          reset_in_solve(SWEEP_REGION, edges, cut);
          if (cut) begin
            cuts++;
            edges += SWEEP_STRIDE;
          end
        end
        $display("solve of region %0d cut at %0d points, %0d edges apart, the last %0d edges after in_ready fell",
                 SWEEP_REGION, cuts, SWEEP_STRIDE, edges - SWEEP_STRIDE);
        if (cuts < SWEEP_CUTS)
          fail($sformatf("the solve sweep reached %0d reset points, fewer than %0d", cuts, SWEEP_CUTS));
        finish_case();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run(1'b1);
  end

endmodule
