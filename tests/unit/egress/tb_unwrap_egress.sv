// Drives unwrap_egress with a read pipeline and a stalling receiver, and logs every cycle.
module tb_unwrap_egress;

  localparam int WORDS = 512;

  logic         clk;
  logic         ungated_clk;
  logic         clock_enable;
  logic         test_enable;
  logic         rst_core_n;
  logic         rst_port_n;
  logic         rst_tree;
  logic         rst;
  logic         word_valid;
  logic [127:0] word_data;
  logic         word_issue;
  logic         can_issue;
  logic         status_valid;
  logic [63:0]  status_word;
  logic         out_valid;
  logic         out_ready;
  logic [63:0]  out_data;
  logic         out_last;
  logic         status_sent;

  unwrap_egress dut (.*);

  // The unit's clock comes through a gate, as in the block, so that it and the unit's own gated clocks
  // rise in the same step of the simulation.
  assign clock_enable = 1'b1;
  assign test_enable = 1'b0;

  clock_gate u_cg_unit (
    .clk         (ungated_clk),
    .enable      (clock_enable),
    .test_enable (test_enable),
    .gated_clk   (clk)
  );

  initial begin
    ungated_clk = 1'b0;
    forever begin
      #5 ungated_clk = ~ungated_clk;
    end
  end

  // PORT RESET REGISTER AND A TWO-STAGE RESET TREE

  always_ff @(posedge clk) begin
    rst_port_n <= rst_core_n;
    rst_tree <= !rst_port_n;
    rst <= rst_tree;
  end

  // SEQUENCER, READ PIPELINE AND RECEIVER

  localparam int MAX_REGIONS = 16;

  logic [127:0] words [MAX_REGIONS * WORDS];
  logic [63:0]  statuses [MAX_REGIONS];
  int           cut_region [$];
  int           cut_beats [$];
  int           cut_length [$];

  initial begin
    string  words_path;
    string  status_path;
    string  cuts_path;
    string  log_path;
    int     file;
    int     log;
    int     seed;
    int     ready_percent;
    int     issue_percent;
    int     latency_low;
    int     latency_high;
    int     regions;
    int     region;
    int     a;
    int     b;
    int     c;
    int     issued;
    int     beats;
    int     cycle;
    int     reset_left;
    int     stall_left;
    int     gap_left;
    int     status_delay;
    int     arrival [$];
    int     last_arrival;
    int     delivered;
    logic   status_early;
    logic   previous_valid;
    logic   previous_last;
    logic [63:0] previous_data;
    int     errors;
    int     latency;
    logic   cut_now;

    if (!$value$plusargs("words=%s", words_path) || !$value$plusargs("status=%s", status_path)
        || !$value$plusargs("cuts=%s", cuts_path) || !$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "needs +words= +status= +cuts= +log=");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("ready=%d", ready_percent)) begin
      ready_percent = 100;
    end
    if (!$value$plusargs("issue=%d", issue_percent)) begin
      issue_percent = 100;
    end
    if (!$value$plusargs("latency_low=%d", latency_low)) begin
      latency_low = 5;
    end
    if (!$value$plusargs("latency_high=%d", latency_high)) begin
      latency_high = latency_low;
    end
    if (!$value$plusargs("regions=%d", regions)) begin
      regions = 1;
    end
    void'($urandom(seed));

    if (regions > MAX_REGIONS) begin
      $fatal(1, "at most %0d regions", MAX_REGIONS);
    end
    $readmemh(words_path, words);
    $readmemh(status_path, statuses);
    file = $fopen(cuts_path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", cuts_path);
    end
    while ($fscanf(file, "%d %d %d", a, b, c) == 3) begin
      cut_region.push_back(a);
      cut_beats.push_back(b);
      cut_length.push_back(c);
    end
    $fclose(file);
    log = $fopen(log_path, "w");

    rst_core_n = 1'b0;
    word_valid = 1'b0;
    word_data = '0;
    word_issue = 1'b0;
    status_valid = 1'b0;
    status_word = '0;
    out_ready = 1'b0;
    region = 0;
    issued = 0;
    beats = 0;
    delivered = 0;
    cycle = 0;
    reset_left = 10;
    stall_left = 0;
    gap_left = 0;
    status_delay = -1;
    last_arrival = 0;
    status_early = 1'($urandom);
    previous_valid = 1'b0;
    previous_last = 1'b0;
    previous_data = '0;
    errors = 0;

    // Inputs change just after the rising edge, since the gate model takes its enable at the falling one.
    while (region < regions) begin
      @(posedge ungated_clk);
      #1;

      // reset at a given beat of a region, with out_ready high so that its first edge takes a beat
      cut_now = 1'b0;
      if (reset_left == 0 && cut_region.size() > 0 && cut_region[0] == region && cut_beats[0] == beats) begin
        reset_left = cut_length[0];
        void'(cut_region.pop_front());
        void'(cut_beats.pop_front());
        void'(cut_length.pop_front());
        cut_now = 1'b1;
        out_ready = 1'b1;
      end else if (stall_left > 0) begin
        stall_left--;
        out_ready = 1'b0;
      end else begin
        if (ready_percent < 100 && ($urandom % 500) == 0) begin
          stall_left = 20 + ($urandom % 60);
        end
        out_ready = ($urandom % 100) < ready_percent;
      end
      rst_core_n = reset_left == 0;

      // reads leave in order after their latency
      word_valid = 1'b0;
      if (arrival.size() > 0 && arrival[0] == cycle) begin
        void'(arrival.pop_front());
        word_valid = 1'b1;
        word_data = words[region * WORDS + delivered];
        delivered++;
      end else begin
        word_data = {$urandom, $urandom, $urandom, $urandom};
      end

      word_issue = 1'b0;
      if (reset_left == 0 && !rst && gap_left == 0 && region < regions && issued < WORDS && can_issue) begin
        word_issue = ($urandom % 100) < issue_percent;
      end
      if (word_issue) begin
        latency = latency_low + int'($urandom % (latency_high - latency_low + 1));
        last_arrival = (cycle + latency > last_arrival) ? cycle + latency : last_arrival + 1;
        arrival.push_back(last_arrival);
        issued++;
      end

      // the status word is held until status_sent
      if (!status_valid && reset_left == 0 && !rst && gap_left == 0 && region < regions) begin
        if (status_early || issued == WORDS) begin
          if (status_delay < 0) begin
            status_delay = $urandom % 20;
          end
          if (status_delay == 0) begin
            status_valid = 1'b1;
          end else begin
            status_delay--;
          end
        end
      end
      status_word = status_valid ? statuses[region] : {$urandom, $urandom};

      #1;
      if (previous_valid && rst_port_n && (out_valid !== 1'b1 || out_data !== previous_data
                                           || out_last !== previous_last)) begin
        errors++;
        $display("cycle %0d: a stalled beat changed or left before it was taken", cycle);
      end
      $fdisplay(log, "%0d %0d %0d %0d %0d %h %0d %0d %0d %0d", cycle, rst_core_n, out_valid, out_ready,
                out_last, out_data, status_sent, word_issue, can_issue, region);
      previous_valid = out_valid && !out_ready;
      previous_data = out_data;
      previous_last = out_last;

      // the edge that ends this cycle
      if (out_valid && out_ready && rst_core_n) begin
        beats++;
      end
      if (cut_now) begin
        region++;
        issued = 0;
        beats = 0;
        delivered = 0;
        arrival.delete();
        status_valid = 1'b0;
        status_delay = -1;
        status_early = 1'($urandom);
      end else if (status_sent && rst_core_n) begin
        status_valid = 1'b0;
        status_delay = -1;
        status_early = 1'($urandom);
        region++;
        issued = 0;
        beats = 0;
        delivered = 0;
        gap_left = $urandom % 8;
      end else if (gap_left > 0) begin
        gap_left--;
      end
      if (reset_left > 0) begin
        reset_left--;
      end
      cycle++;
      if (cycle > 1000000) begin
        $fatal(1, "egress stuck in region %0d after %0d beats", region, beats);
      end
    end

    $fclose(log);
    if (errors != 0) begin
      $fatal(1, "FAIL unwrap_egress: %0d handshake errors", errors);
    end
    $display("DONE unwrap_egress: %0d regions over %0d cycles", regions, cycle);
    $finish;
  end

endmodule
