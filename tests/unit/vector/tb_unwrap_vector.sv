// Checks unwrap_vector cycle by cycle against vectors from the model.
module tb_unwrap_vector;

  import unwrap_vector_pkg::*;

  typedef struct packed {
    logic                        rst;
    logic                        valid;
    logic                        op;
    logic                        first;
    logic                        sign;
    logic [23:0]                 m;
    logic [7:0]                  k;
    logic [3:0]                  step;
    logic [VEC_PIXELS-1:0][15:0] z;
    logic [VEC_PIXELS-1:0][15:0] p;
    logic [VEC_PIXELS-1:0][15:0] x;
    logic [VEC_PIXELS-1:0][15:0] r;
    logic [VEC_PIXELS-1:0][29:0] q;
  } update_stimulus_t;

  typedef struct packed {
    logic                        valid;
    logic                        check_p;
    logic                        check_xr;
    logic [VEC_PIXELS-1:0][15:0] p_new;
    logic [VEC_PIXELS-1:0][15:0] x_new;
    logic [VEC_PIXELS-1:0][26:0] r_new;
  } update_expected_t;

  typedef struct packed {
    logic                        clear;
    logic                        valid;
    logic [1:0]                  op;
    logic [VEC_PIXELS-1:0][15:0] a;
    logic [VEC_PIXELS-1:0]       round;
    logic [VEC_PIXELS-1:0][29:0] b;
  } dot_stimulus_t;

  typedef struct packed {
    logic        busy;
    logic        check;
    logic [47:0] sum;
  } dot_expected_t;

  logic clk;
  logic rst;
  logic upd_valid;
  logic upd_op;
  logic upd_first;
  logic [VEC_PIXELS-1:0][15:0] upd_z;
  logic [VEC_PIXELS-1:0][15:0] upd_p;
  logic [VEC_PIXELS-1:0][15:0] upd_x;
  logic [VEC_PIXELS-1:0][15:0] upd_r;
  logic signed [3:0] upd_step;
  logic [VEC_PIXELS-1:0][29:0] upd_q;
  logic upd_sign;
  logic [23:0] upd_m;
  logic signed [7:0] upd_k;
  logic upd_out_valid;
  logic [VEC_PIXELS-1:0][15:0] upd_p_new;
  logic [VEC_PIXELS-1:0][15:0] upd_x_new;
  logic [VEC_PIXELS-1:0][26:0] upd_r_new;
  logic [VEC_PIXELS-1:0][16:0] upd_r_square;
  logic dot_clear;
  logic dot_valid;
  logic [1:0] dot_op;
  logic [VEC_PIXELS-1:0][15:0] dot_a;
  logic [VEC_PIXELS-1:0]       dot_round;
  logic [VEC_PIXELS-1:0][29:0] dot_b;
  logic [47:0] dot_sum;
  logic dot_busy;

  unwrap_vector dut (.*);

  // r.r's operand of an expected r: the operand and its round bit must sum to sat16(rnd(r, 7)), ties away from
  // zero, and the round bit must be clear where the operand alone is at a rail.
  function automatic bit square_operand_wrong(logic [26:0] r, logic [16:0] operand);
    longint value;
    longint rounded;
    value = longint'($signed(r));
    rounded = value < 0 ? -((-value + 64) >>> 7) : (value + 64) >>> 7;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    if (operand[16] && (operand[15:0] == 16'h7fff)) return 1'b1;
    return longint'($signed(operand[15:0])) + longint'(operand[16]) != rounded;
  endfunction

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // STIMULUS AND CHECK

  initial begin
    string path;
    int file;
    update_stimulus_t update_stimulus;
    update_expected_t update_expected;
    dot_stimulus_t dot_stimulus;
    dot_expected_t dot_expected;
    int cycles;
    int errors;
    int update_checks;
    int dot_checks;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    if (VEC_UPDATE_LATENCY != 3 || VEC_DOT_LATENCY != 3) begin
      $fatal(1, "latencies %0d and %0d differ from the vectors", VEC_UPDATE_LATENCY, VEC_DOT_LATENCY);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    cycles = 0;
    errors = 0;
    update_checks = 0;
    dot_checks = 0;
    while ($fscanf(file, "%h %h %h %h", update_stimulus, update_expected, dot_stimulus, dot_expected) == 4) begin
      @(negedge clk);
      rst = update_stimulus.rst;
      upd_valid = update_stimulus.valid;
      upd_op = update_stimulus.op;
      upd_first = update_stimulus.first;
      upd_sign = update_stimulus.sign;
      upd_m = update_stimulus.m;
      upd_k = update_stimulus.k;
      upd_z = update_stimulus.z;
      upd_p = update_stimulus.p;
      upd_x = update_stimulus.x;
      upd_r = update_stimulus.r;
      upd_step = update_stimulus.step;
      upd_q = update_stimulus.q;
      dot_clear = dot_stimulus.clear;
      dot_valid = dot_stimulus.valid;
      dot_op = dot_stimulus.op;
      dot_a = dot_stimulus.a;
      dot_b = dot_stimulus.b;
      dot_round = dot_stimulus.round;
      @(posedge clk);
      #1;

      if (upd_out_valid !== update_expected.valid) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d: upd_out_valid %b, expected %b", cycles, upd_out_valid, update_expected.valid);
        end
      end else if ((update_expected.check_p && upd_p_new !== update_expected.p_new)
                   || (update_expected.check_xr && {upd_x_new, upd_r_new} !== {update_expected.x_new, update_expected.r_new})) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d: p_new %h x_new %h r_new %h", cycles, upd_p_new, upd_x_new, upd_r_new);
          $display("cycle %0d: expected %h x_new %h r_new %h", cycles, update_expected.p_new, update_expected.x_new,
                   update_expected.r_new);
        end
      end
      if (update_expected.check_xr) begin
        for (int i = 0; i < VEC_PIXELS; i++) begin
          if (square_operand_wrong(update_expected.r_new[i], upd_r_square[i])) begin
            errors++;
            if (errors <= 20) begin
              $display("cycle %0d: r.r operand %h of r %h", cycles, upd_r_square[i], update_expected.r_new[i]);
            end
          end
        end
      end
      if (update_expected.valid) begin
        update_checks++;
      end

      if (dot_busy !== dot_expected.busy) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d: dot_busy %b, expected %b", cycles, dot_busy, dot_expected.busy);
        end
      end else if (dot_expected.check && dot_sum !== dot_expected.sum) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d: dot_sum %0d, expected %0d", cycles, $signed(dot_sum), $signed(dot_expected.sum));
        end
      end
      if (dot_expected.check) begin
        dot_checks++;
      end
      cycles++;
    end
    $fclose(file);

    if (errors != 0 || update_checks == 0 || dot_checks == 0) begin
      $fatal(1, "FAIL unwrap_vector: %0d mismatches, %0d update beats and %0d sums checked", errors, update_checks,
             dot_checks);
    end
    $display("PASS unwrap_vector: %0d update beats and %0d sums over %0d cycles", update_checks, dot_checks, cycles);
    $finish;
  end

endmodule
