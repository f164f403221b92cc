// Drives unwrap_ingress from a beat list and logs every cycle for the checker.
module tb_unwrap_ingress;

  localparam int KIND_BEAT = 0;
  localparam int KIND_CUT = 1;             // reset whose first edge takes this beat
  localparam int KIND_MARK = 2;            // reset a number of cycles after the source gets here

  logic        clk;
  logic        rst_core_n;
  logic        rst_port_n;
  logic        rst_tree;
  logic        rst;
  logic        in_valid;
  logic        in_ready;
  logic [47:0] in_data;
  logic        in_last;
  logic [5:0]  cfg_limit;
  logic [31:0] cfg_threshold;
  logic        region_start;
  logic        pix_valid;
  logic [15:0] pix_phase0;
  logic [7:0]  pix_weight0;
  logic [15:0] pix_phase1;
  logic [7:0]  pix_weight1;
  logic        region_end;
  logic [7:0]  wmax;
  logic [18:0] pair_sum;
  logic [11:0] pair_count;
  logic [7:0]  pair_largest;
  logic        flag_short;
  logic        flag_long;
  logic        flag_unknown;
  logic        flag_rejected;
  logic        flag_long_config;
  logic        status_sent;

  unwrap_ingress dut (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // PORT RESET REGISTER AND A TWO-STAGE RESET TREE

  always_ff @(posedge clk) begin
    rst_port_n <= rst_core_n;
    rst_tree <= !rst_port_n;
    rst <= rst_tree;
  end

  // SOURCE, RESETS AND STATUS

  int          kind [$];
  int          segment [$];
  int          delay [$];
  int          length [$];
  logic        last [$];
  logic [47:0] data [$];

  initial begin
    string       path;
    string       log_path;
    int          file;
    int          log;
    int          seed;
    int          valid_percent;
    int          status_low;
    int          status_high;
    int          beat_kind;
    int          beat_segment;
    int          beat_delay;
    int          beat_length;
    logic        beat_last;
    logic [47:0] beat_data;
    int          index;
    int          cycle;
    int          reset_left;
    int          mark_left;
    int          status_left;
    logic        offering;
    logic        eager;
    logic        cut_now;
    int          transferred;
    int          cut_segment;
    int          drain;

    if (!$value$plusargs("beats=%s", path)) begin
      $fatal(1, "no +beats= file given");
    end
    if (!$value$plusargs("log=%s", log_path)) begin
      $fatal(1, "no +log= file given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("valid=%d", valid_percent)) begin
      valid_percent = 100;
    end
    if (!$value$plusargs("status_low=%d", status_low)) begin
      status_low = 8;
    end
    if (!$value$plusargs("status_high=%d", status_high)) begin
      status_high = 40;
    end
    void'($urandom(seed));

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end
    while ($fscanf(file, "%d %d %d %d %h %h", beat_kind, beat_segment, beat_delay, beat_length, beat_last,
                   beat_data) == 6) begin
      kind.push_back(beat_kind);
      segment.push_back(beat_segment);
      delay.push_back(beat_delay);
      length.push_back(beat_length);
      last.push_back(beat_last);
      data.push_back(beat_data);
    end
    $fclose(file);
    if (kind.size() == 0) begin
      $fatal(1, "no beats in %s", path);
    end
    log = $fopen(log_path, "w");

    rst_core_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    in_last = 1'b0;
    status_sent = 1'b0;
    index = 0;
    cycle = 0;
    reset_left = 10;
    mark_left = -1;
    status_left = -1;
    offering = 1'b0;
    eager = 1'b1;

    drain = 100;
    while (drain > 0) begin
      if (index >= kind.size() && status_left < 0 && reset_left == 0) begin
        drain--;
      end
      @(negedge clk);

      // reset driver
      cut_now = 1'b0;
      if (index < kind.size() && kind[index] == KIND_MARK && reset_left == 0) begin
        if (mark_left < 0) begin
          mark_left = delay[index];
        end
        if (mark_left == 0) begin
          reset_left = length[index];
          mark_left = -1;
          index++;
        end else begin
          mark_left--;
        end
      end

      // source: a beat once offered stays offered until it is taken
      if (reset_left == 0 && index < kind.size() && kind[index] != KIND_MARK) begin
        if (!offering) begin
          offering = eager || (($urandom % 100) < valid_percent);
        end
      end else begin
        offering = 1'b0;
      end
      in_valid = offering;
      in_data = offering ? data[index] : 48'($urandom) ^ {$urandom, 16'h0};
      in_last = offering ? last[index] : 1'($urandom);
      if (offering && kind[index] == KIND_CUT && in_ready) begin
        cut_now = 1'b1;
        reset_left = length[index];
      end

      rst_core_n = reset_left == 0;
      if (reset_left > 0) begin
        status_left = -1;
      end

      // status beat of the sequencer and egress
      status_sent = status_left == 0;
      if (status_left >= 0) begin
        status_left--;
      end

      #1;
      transferred = (in_valid && in_ready) ? index : -1;
      $fdisplay(log, "%0d %0d %0d %0d %0d %0d %0d %0d %h %h %h %h %h %0d %0d %0d %0d %0d %0d %h %h %h %h",
                cycle, in_ready, rst_core_n, transferred, status_sent, region_start, pix_valid, region_end,
                pix_phase0, pix_weight0, pix_phase1, pix_weight1, wmax, flag_short, flag_long,
                flag_unknown, flag_rejected, flag_long_config, cfg_limit, cfg_threshold, pair_sum, pair_count,
                pair_largest);

      if (region_end && rst_core_n) begin
        status_left = status_low + ($urandom % (status_high - status_low + 1));
      end

      // the edge that ends this cycle
      if (in_valid && in_ready) begin
        offering = 1'b0;
        eager = 1'b0;
        cut_segment = segment[index];
        index++;
        while (cut_now && index < kind.size() && segment[index] == cut_segment) begin
          index++;
        end
      end
      if (reset_left > 0) begin
        reset_left--;
        eager = 1'b1;
      end
      cycle++;
      if (cycle > 2000000) begin
        $fatal(1, "source stuck at beat %0d", index);
      end
    end

    $fclose(log);
    $display("DONE unwrap_ingress: %0d beats over %0d cycles", kind.size(), cycle);
    $finish;
  end

endmodule
