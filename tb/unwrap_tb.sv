`timescale 1ns/1ps

module unwrap_tb;

  localparam int RESET_CYCLES       = 8;        // minimum reset length
  localparam int READY_AFTER_RESET  = 6;
  localparam int PIXEL_BEATS        = 2048;
  localparam int OUTPUT_BEATS       = 1024;
  localparam int REGION_CYCLES_MAX  = 40000;
  localparam int QUIET_CYCLES       = 64;
  localparam int MAX_CYCLES         = 4000000;
  localparam int MAX_REPORTED       = 10;
  localparam int HELD_REGION        = -1;       // window opens after the status beat before it

  typedef enum int {FLOW_ALWAYS, FLOW_RANDOM, FLOW_BURST} flow_t;
  typedef enum int {DRIVE_IDLE, DRIVE_GARBAGE, DRIVE_CASE} drive_t;
  typedef enum int {PARSE_HEADER, PARSE_PIXELS, PARSE_DISCARD} parse_t;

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
  string cases_dir;
  int    seed = 0;
  real   period_ns;
  int    period_ps = 0;
  bit    print_figures = 1'b0;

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
  int unsigned random_state = 32'h2545_f491;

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

  function automatic logic [48:0] garbage_beat();
    logic [47:0] data;
    logic [31:0] upper;
    data[31:0] = next_random();
    upper = next_random();
    data[47:32] = upper[15:0];
    // Some real header types, so that the block also starts packets
    if (upper[31:29] == 3'd0)
      data[47:44] = 4'd2;
    else if (upper[31:29] == 3'd1)
      data[47:44] = 4'd1;
    return {upper[28:25] == 4'd0, data};
  endfunction

  // CASE DATA
  string       case_name;
  logic [48:0] in_beats[$];            // {last, data}
  logic [64:0] out_beats[$];           // {last, data}
  bit          beat_header[$];         // header of a region
  bit          beat_end[$];            // last beat of a region
  bit          beat_early[$];          // ends a region with an early in_last
  int          region_iterations[$];
  logic [64:0] file_beats[$];

  // CHECKER STATE
  int unsigned cycle = 0;
  int          errors = 0;
  int          stop_edge = 0;
  bit          armed = 1'b0;
  bit          previous_reset_low = 1'b0;
  int          low_edges = 0;
  int          expected_low_edges = RESET_CYCLES;
  int          reset_end_edge = -1000;
  bit          previous_stalled = 1'b0;
  logic [64:0] previous_out = '0;
  int          window_start[$];
  int          window_closed_edge = -1000;
  int          header_edge[$];
  int          in_index = 0;
  int          out_index = 0;
  int          regions_done = 0;
  bit          case_active = 1'b0;
  int          case_start_edge = 0;
  int          idle_cycles = 0;
  int          early_edge = -1000;
  int          held_edge = -1000;
  int          offer_edge = -1000;
  int          dr11_hits = 0;
  int          held_hits = 0;
  int          reset_in_drops = 0;
  int          reset_out_drops = 0;
  int          four_iteration_regions = 0;

  // DRIVER STATE
  drive_t      drive_mode = DRIVE_IDLE;
  flow_t       flow_kind[2] = '{FLOW_ALWAYS, FLOW_ALWAYS};   // ingress, egress
  int          flow_percent[2] = '{100, 100};
  int          flow_left[2] = '{0, 0};
  bit          flow_on[2] = '{0, 0};
  int          reset_left = RESET_CYCLES;    // in reset from the start
  int          reset_request = 0;
  bit          reset_on_stall = 1'b0;
  bit          start_after_reset = 1'b0;
  bit          start_now = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTED)
      $display("ERROR cycle %0d, case %s: %s", cycle, case_name, message);
    if (stop_edge == 0)
      stop_edge = cycle + 16;
  endfunction

  function automatic void finish_run(bit completed);
    $display("run %s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0 && completed)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic bit case_done();
    return case_active && in_index == in_beats.size() && out_index == out_beats.size();
  endfunction

  // A solve with more iterations may run longer without a transfer
  function automatic int watchdog_limit();
    int iterations;
    iterations = 0;
    if (regions_done < region_iterations.size())
      iterations = region_iterations[regions_done];
    return 6000 + 12000 * (iterations + 1);
  endfunction

  // Ready or valid for the next cycle of one port (0 ingress, 1 egress)
  function automatic bit flow_step(int port);
    int percent;
    percent = flow_percent[port];
    if (flow_kind[port] == FLOW_ALWAYS)
      return 1'b1;
    if (flow_kind[port] == FLOW_RANDOM)
      return chance(percent);
    if (flow_left[port] == 0) begin
      flow_on[port] = !flow_on[port];
      flow_left[port] = flow_on[port] ? pick(1, 3 * percent) : pick(1, 100 - percent);
    end
    flow_left[port]--;
    return flow_on[port];
  endfunction

  // CASE FILES
  function automatic bit read_beats(string path, int digits);
    int    file;
    int    line_number;
    string line;
    string token;
    int    last;
    logic [63:0] value;
    bit    good;

    line_number = 0;
    good = 1'b1;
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
        good = 1'b0;
        break;
      end
      for (int index = 0; index < token.len(); index++) begin
        byte character;
        character = token[index];
        if (!((character >= "0" && character <= "9") || (character >= "a" && character <= "f") ||
              (character >= "A" && character <= "F"))) begin
          fail($sformatf("%s:%0d: '%s' is not hexadecimal", path, line_number, token));
          good = 1'b0;
          break;
        end
      end
      if (!good)
        break;
      void'($sscanf(token, "%h", value));
      file_beats.push_back({last[0], value});
    end
    $fclose(file);
    if (good && file_beats.size() == 0) begin
      fail($sformatf("%s holds no beats", path));
      good = 1'b0;
    end
    return good;
  endfunction

  // Marks the headers and ends of regions in the input, as the block frames them
  function automatic void frame_input();
    parse_t state;
    int     pixel_beat;

    state = PARSE_HEADER;
    pixel_beat = 0;
    beat_header.delete();
    beat_end.delete();
    beat_early.delete();
    foreach (in_beats[index]) begin
      logic       last;
      logic [3:0] kind;
      bit         header;
      bit         ends;
      bit         early;
      last = in_beats[index][48];
      kind = in_beats[index][47:44];
      header = 1'b0;
      ends = 1'b0;
      early = 1'b0;
      case (state)
        PARSE_HEADER: begin
          if (kind == 4'd2) begin
            header = 1'b1;
            if (last) begin
              ends = 1'b1;
              early = 1'b1;
            end else begin
              state = PARSE_PIXELS;
              pixel_beat = 0;
            end
          end else if (!last) begin
            state = PARSE_DISCARD;
          end
        end
        PARSE_PIXELS: begin
          if (pixel_beat == PIXEL_BEATS - 1) begin
            ends = 1'b1;
            state = last ? PARSE_HEADER : PARSE_DISCARD;
          end else if (last) begin
            ends = 1'b1;
            early = 1'b1;
            state = PARSE_HEADER;
          end
          pixel_beat++;
        end
        default: begin
          if (last)
            state = PARSE_HEADER;
        end
      endcase
      beat_header.push_back(header);
      beat_end.push_back(ends);
      beat_early.push_back(early);
    end
  endfunction

  function automatic bit load_case(string name);
    int regions;
    int pixel_count;

    regions = 0;
    pixel_count = 0;
    case_name = name;
    case_active = 1'b0;
    in_beats.delete();
    out_beats.delete();
    region_iterations.delete();
    in_index = 0;
    out_index = 0;
    regions_done = 0;
    window_start.delete();
    header_edge.delete();
    idle_cycles = 0;

    if (!read_beats({cases_dir, "/", name, "/in.txt"}, 12))
      return 1'b0;
    foreach (file_beats[index])
      in_beats.push_back({file_beats[index][64], file_beats[index][47:0]});
    if (!read_beats({cases_dir, "/", name, "/out.txt"}, 16))
      return 1'b0;
    out_beats = file_beats;

    frame_input();
    foreach (beat_end[index])
      if (beat_end[index])
        regions++;

    // Expected output is 1,024 pixel beats and a status beat for each region
    foreach (out_beats[index]) begin
      if (out_beats[index][64]) begin
        if (pixel_count != OUTPUT_BEATS) begin
          fail($sformatf("out.txt: status beat %0d follows %0d pixel beats", region_iterations.size(), pixel_count));
          return 1'b0;
        end
        region_iterations.push_back(int'(out_beats[index][53:48]));
        pixel_count = 0;
      end else begin
        pixel_count++;
      end
    end
    if (pixel_count != 0) begin
      fail("out.txt ends without a status beat");
      return 1'b0;
    end
    if (regions != region_iterations.size()) begin
      fail($sformatf("in.txt frames %0d regions, out.txt holds %0d status beats", regions, region_iterations.size()));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic string describe_mismatch(logic [64:0] got, logic [64:0] expected);
    int region;
    int beat;
    region = regions_done;
    beat = out_index - region * (OUTPUT_BEATS + 1);
    if (expected[64])
      return $sformatf("region %0d status: got last %b data %h, expected last %b data %h",
                       region, got[64], got[63:0], expected[64], expected[63:0]);
    for (int lane = 0; lane < 4; lane++)
      if (got[lane*16 +: 16] !== expected[lane*16 +: 16])
        return $sformatf("region %0d beat %0d (pixel %0d): got last %b data %h, expected last %b data %h",
                         region, beat, 4 * beat + lane, got[64], got[63:0], expected[64], expected[63:0]);
    return $sformatf("region %0d beat %0d: got last %b, expected last %b", region, beat, got[64], expected[64]);
  endfunction

  // EVERY EDGE
  always @(posedge clk_core) begin
    bit reset_low;
    bit in_transfer;
    bit out_transfer;
    bit window_active;
    bit checking;
    bit ingress_next;
    bit egress_next;
    logic [48:0] beat;

    cycle++;
    reset_low = (rst_core_n == 1'b0);
    in_transfer = (in_valid === 1'b1) && (in_ready === 1'b1);
    out_transfer = (out_valid === 1'b1) && (out_ready === 1'b1);
    checking = armed;

    // PORT CHECKS
    if (checking) begin
      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail($sformatf("in_ready %b, out_valid %b after reset", in_ready, out_valid));
      if (previous_reset_low) begin
        if (in_ready !== 1'b0 || out_valid !== 1'b0)
          fail($sformatf("in_ready %b, out_valid %b during reset", in_ready, out_valid));
      end else begin
        if (previous_stalled && (out_valid !== 1'b1 || {out_last, out_data} !== previous_out))
          fail($sformatf("stalled output beat changed: valid %b last %b data %h, was %h",
                         out_valid, out_last, out_data, previous_out[63:0]));
        window_active = window_start.size() > 0 && window_start[0] != HELD_REGION && window_start[0] <= int'(cycle);
        if (window_active && in_ready !== 1'b0)
          fail("in_ready high between the last beat of a region and the transfer of its status beat");
        if (int'(cycle) == window_closed_edge + 1 && in_ready !== 1'b0)
          fail("in_ready high at the first edge after a status beat");
        if (!window_active && int'(cycle) - reset_end_edge > READY_AFTER_RESET &&
            int'(cycle) - window_closed_edge > 1 && in_ready !== 1'b1)
          fail("in_ready low while the block should take beats");
        if (!reset_low && out_valid === 1'b1 && !(case_active && out_index < out_beats.size()))
          fail($sformatf("output beat offered with none expected: last %b data %h", out_last, out_data));
      end
    end

    // RESET
    if (reset_low) begin
      if (!previous_reset_low) begin
        // Transfers at the first edge in reset are dropped, and the case is abandoned
        low_edges = 0;
        if (armed && case_active && in_transfer)
          reset_in_drops++;
        if (armed && case_active && out_transfer)
          reset_out_drops++;
        case_active = 1'b0;
        window_start.delete();
        header_edge.delete();
        window_closed_edge = -1000;
        early_edge = -1000;
        held_edge = -1000;
        offer_edge = -1000;
      end
      low_edges++;
      armed = 1'b1;
    end else if (previous_reset_low) begin
      reset_end_edge = cycle;
      if (low_edges != expected_low_edges)
        fail($sformatf("reset lasted %0d edges, %0d were asked for", low_edges, expected_low_edges));
    end

    // TRANSFERS
    if (!reset_low && in_transfer && drive_mode == DRIVE_CASE) begin
      if (!case_active || in_index >= in_beats.size()) begin
        fail("input beat transferred that the bench did not offer");
      end else begin
        if (beat_header[in_index])
          header_edge.push_back(cycle);
        if (int'(cycle) == early_edge + 1)
          dr11_hits++;
        if (int'(cycle) == held_edge)
          held_hits++;
        // A beat taken while a region is pending is held and parsed after that region's status beat
        if (beat_end[in_index] && window_start.size() > 0) begin
          window_start.push_back(HELD_REGION);
        end else if (beat_end[in_index]) begin
          window_start.push_back(cycle + (beat_early[in_index] ? 2 : 1));
          if (beat_early[in_index]) begin
            early_edge = cycle;
            offer_edge = cycle + 1;
          end
        end
        in_index++;
      end
    end

    if (!reset_low && out_transfer && checking) begin
      if (!case_active || out_index >= out_beats.size()) begin
        fail($sformatf("extra output beat: last %b data %h", out_last, out_data));
      end else begin
        if ({out_last, out_data} !== out_beats[out_index])
          fail(describe_mismatch({out_last, out_data}, out_beats[out_index]));
        if (out_beats[out_index][64]) begin
          int cycles;
          cycles = header_edge.size() > 0 ? int'(cycle) - header_edge[0] : -1;
          if (print_figures) begin
            $display("FIGURE region_cycles %0d", cycles);
            if (region_iterations[regions_done] == 4) begin
              four_iteration_regions++;
              if (cycles > REGION_CYCLES_MAX)
                fail($sformatf("region %0d took %0d cycles, over %0d", regions_done, cycles, REGION_CYCLES_MAX));
            end else begin
              $display("note: region %0d ran %0d iterations, so its cycles are not held to %0d",
                       regions_done, region_iterations[regions_done], REGION_CYCLES_MAX);
            end
          end
          if (header_edge.size() > 0)
            void'(header_edge.pop_front());
          if (window_start.size() > 0)
            void'(window_start.pop_front());
          window_closed_edge = cycle;

          // A held header with in_last ends its region at once, and in_ready again falls one cycle late
          if (window_start.size() > 0 && window_start[0] == HELD_REGION) begin
            window_start[0] = cycle + 3;
            held_edge = cycle + 2;
            offer_edge = held_edge;
          end
          regions_done++;
        end
        out_index++;
      end
    end

    previous_stalled = !reset_low && out_valid === 1'b1 && out_ready !== 1'b1;
    previous_out = {out_last, out_data};
    previous_reset_low = reset_low;

    // WATCHDOG
    if (case_active && !case_done() && !reset_low) begin
      if (in_transfer || out_transfer)
        idle_cycles = 0;
      else
        idle_cycles++;
      if (idle_cycles > watchdog_limit()) begin
        fail($sformatf("watchdog: no transfer for %0d cycles in region %0d", idle_cycles, regions_done));
        finish_run(1'b0);
      end
    end
    if (cycle > MAX_CYCLES) begin
      fail("watchdog: run too long");
      finish_run(1'b0);
    end
    if (stop_edge != 0 && int'(cycle) >= stop_edge)
      finish_run(1'b0);

    // INGRESS DRIVE
    if (start_now) begin
      start_now = 1'b0;
      case_active = 1'b1;
      case_start_edge = cycle;
      offer_edge = cycle + 1;
    end
    ingress_next = flow_step(0);
    if (reset_left > 1 || drive_mode == DRIVE_GARBAGE) begin
      beat = garbage_beat();
      in_valid <= next_random() % 2 == 0;
      {in_last, in_data} <= beat;
    end else if (drive_mode == DRIVE_CASE && case_active && in_index < in_beats.size() && (ingress_next || offer_edge == int'(cycle) + 1)) begin
      in_valid <= 1'b1;
      {in_last, in_data} <= in_beats[in_index];
    end else begin
      beat = garbage_beat();
      in_valid <= 1'b0;
      {in_last, in_data} <= beat;
    end

    // EGRESS DRIVE
    egress_next = flow_step(1);
    if (reset_left > 1 || drive_mode == DRIVE_GARBAGE)
      out_ready <= next_random() % 2 == 0;
    else if (reset_on_stall)
      out_ready <= 1'b0;
    else
      out_ready <= egress_next;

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
          in_valid <= 1'b1;
          {in_last, in_data} <= in_beats[0];
        end
      end
    end else if (reset_request > 0 && (!reset_on_stall || (out_valid === 1'b1 && out_ready !== 1'b1))) begin
      rst_core_n <= 1'b0;
      reset_left = reset_request;
      expected_low_edges = reset_request;
      reset_request = 0;
      if (reset_on_stall) begin
        // The held beat is taken at the first edge in reset
        reset_on_stall = 1'b0;
        out_ready <= 1'b1;
      end
    end
  end

  // SEQUENCE
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_stopped();
    forever @(negedge clk_core);
  endtask

  task automatic reset_block(int length, bit stalled_output);
    @(negedge clk_core);
    reset_on_stall = stalled_output;
    reset_request = length;
    while (reset_request > 0 || !previous_reset_low)
      @(negedge clk_core);
  endtask

  task automatic enter_reset();
    if (reset_left == 0)
      reset_block(RESET_CYCLES, 1'b0);
  endtask

  task automatic wait_reset_end();
    while (reset_left > 0 || rst_core_n == 1'b0)
      @(negedge clk_core);
  endtask

  // Loads a case during reset, so that it starts in the first cycle after
  task automatic start_in_reset(string name);
    if (!load_case(name))
      wait_stopped();
    drive_mode = DRIVE_CASE;
    start_after_reset = 1'b1;
    wait_reset_end();
  endtask

  task automatic finish_case();
    while (!case_done())
      @(negedge clk_core);
    $display("case %s: %0d regions, %0d beats in, %0d beats out, %0d cycles",
             case_name, region_iterations.size(), in_beats.size(), out_beats.size(), int'(cycle) - case_start_edge);
    wait_cycles(QUIET_CYCLES);
  endtask

  task automatic run_case(string name);
    @(negedge clk_core);
    case_active = 1'b0;
    enter_reset();
    start_in_reset(name);
    finish_case();
  endtask

  task automatic set_flows(flow_t ingress, int ingress_share, flow_t egress, int egress_share);
    flow_kind[0] = ingress;
    flow_percent[0] = ingress_share;
    flow_kind[1] = egress;
    flow_percent[1] = egress_share;
  endtask

  // Resets the block at three points of reset_a, then runs reset_b to the end
  task automatic run_resets();
    // during ingress, with a beat offered at the first edge in reset
    @(negedge clk_core);
    enter_reset();
    start_in_reset("reset_a");
    while (in_index < 700)
      @(negedge clk_core);
    reset_block(RESET_CYCLES, 1'b0);

    // during the solve
    start_in_reset("reset_a");
    while (in_index < in_beats.size())
      @(negedge clk_core);
    wait_cycles(1500);
    if (out_index != 0 || out_valid === 1'b1)
      fail("reset_a reached egress within 1,500 cycles, so the reset missed the solve");
    reset_block(RESET_CYCLES, 1'b0);

    // during egress, with a stalled output beat taken at the first edge in reset
    start_in_reset("reset_a");
    while (out_index < 300)
      @(negedge clk_core);
    reset_block(RESET_CYCLES, 1'b1);

    start_in_reset("reset_b");
    finish_case();

    if (reset_in_drops == 0 || reset_out_drops == 0)
      fail($sformatf("resets dropped %0d input and %0d output beats, both must be seen", reset_in_drops, reset_out_drops));
  endtask

  // From traffic without reset, a long reset and a long idle, then a case
  task automatic run_idle();
    int length;
    rst_core_n = 1'b1;
    reset_left = 0;
    drive_mode = DRIVE_GARBAGE;
    set_flows(FLOW_RANDOM, 70, FLOW_RANDOM, 50);
    wait_cycles(pick(1000, 6000));
    length = pick(RESET_CYCLES, 2000);
    $display("reset of %0d cycles after random traffic", length);
    reset_block(length, 1'b0);
    drive_mode = DRIVE_IDLE;
    wait_reset_end();
    length = pick(2000, 8000);
    $display("idle for %0d cycles", length);
    wait_cycles(length);
    if (!load_case("reset_b"))
      wait_stopped();
    drive_mode = DRIVE_CASE;
    start_now = 1'b1;
    @(negedge clk_core);
    finish_case();
  endtask

  initial begin
    wait (period_ps != 0);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", cases_dir))
      cases_dir = "tests/cases";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = random_state ^ (32'h9e37_79b9 * (seed + 1));
    void'(next_random());
    $display("run %s, seed %0d, clock %0d ps, cases from %s", test_name, seed, period_ps, cases_dir);

    case (test_name)
      "workload": begin
        print_figures = 1'b1;
        run_case("workload");
        if (four_iteration_regions == 0)
          fail("the workload has no region of four iterations, so region_cycles is unchecked");
      end
      "stalls": begin
        if (seed % 2 == 1)
          set_flows(FLOW_RANDOM, 60, FLOW_RANDOM, 50);
        else
          set_flows(FLOW_BURST, 50, FLOW_BURST, 40);
        run_case("limit1");
        run_case("zero_weights");
        run_case("workload");
      end
      "limits": begin
        set_flows(FLOW_ALWAYS, 100, FLOW_RANDOM, 75);
        run_case("limit32");
        run_case("early_stop");
        run_case("negative_step");
      end
      "malformed": begin
        set_flows(FLOW_RANDOM, 80, FLOW_RANDOM, 70);
        run_case("malformed");
        if (dr11_hits == 0)
          fail("no beat was taken in the cycle after an early in_last");
        if (held_hits == 0)
          fail("no beat was taken while a held header with in_last was pending");
      end
      "weights": begin
        set_flows(FLOW_RANDOM, 90, FLOW_BURST, 60);
        run_case("low_weights");
        run_case("saturate");
      end
      "half_turn": begin
        run_case("half_turn");
      end
      "reset": begin
        run_resets();
      end
      "idle": begin
        run_idle();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run(1'b1);
  end

endmodule
