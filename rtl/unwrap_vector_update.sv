// Updates of p, and of x and r, four pixels a cycle with one step scalar.
module unwrap_vector_update
  import unwrap_vector_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             upd_valid,
  input  logic                             upd_op,     // 0: p update, 1: x and r update
  input  logic                             upd_first,  // p = z in the first iteration
  input  logic [VEC_PIXELS-1:0][15:0]      upd_z,
  input  logic [VEC_PIXELS-1:0][15:0]      upd_p,
  input  logic [VEC_PIXELS-1:0][15:0]      upd_x,
  input  logic [VEC_PIXELS-1:0][15:0]      upd_r,      // stored words of r
  input  logic signed [3:0]                upd_step,   // scale step of r reads
  input  logic [VEC_PIXELS-1:0][29:0]      upd_q,
  input  logic                             upd_sign,
  input  logic [23:0]                      upd_m,
  input  logic signed [7:0]                upd_k,
  output logic                             upd_out_valid,
  output logic [VEC_PIXELS-1:0][15:0]      upd_p_new,
  output logic [VEC_PIXELS-1:0][15:0]      upd_x_new,
  output logic [VEC_PIXELS-1:0][26:0]      upd_r_new,
  output logic [VEC_PIXELS-1:0][16:0]      upd_r_square  // r.r's operand of each new r
);

  localparam int P_PRODUCT = 40;
  localparam int Q_LEFT = 4;
  localparam int Q_PRODUCT = 54 + Q_LEFT;
  localparam int P_TERM = 18;
  localparam int Q_TERM = 28;

  // VALID PIPELINE

  logic [VEC_UPDATE_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[VEC_UPDATE_LATENCY-2:0], upd_valid};
    end
  end

  assign upd_out_valid = valid_pipe[VEC_UPDATE_LATENCY-1];

  // SHIFT DECODE
  //
  // The p term is shifted by k in the p update and by k + 2 in the x update,
  // the q term always by k + 2. Shifts beyond the product width clamp to 63.
  // A nonzero product is at least 2^23, beyond p and x but not beyond r, so
  // the q term shifts left exactly by up to Q_LEFT bits: 2^(23 + Q_LEFT) lies
  // beyond twice the range of r.

  logic signed [8:0] p_shift;
  logic signed [8:0] q_shift;
  logic [5:0]        p_amount;
  logic [5:0]        q_amount;
  logic [P_PRODUCT-1:0] p_mask;
  logic [Q_PRODUCT-1:0] q_mask;

  assign p_shift = 9'(upd_k) + (upd_op ? 9'sd2 : 9'sd0);
  assign q_shift = 9'(upd_k) + 9'sd2;
  assign p_amount = (p_shift > 9'sd64) ? 6'd63 : 6'(p_shift - 9'sd1);
  assign q_amount = (q_shift + 9'(Q_LEFT) > 9'sd64) ? 6'd63 : 6'(q_shift + 9'(Q_LEFT - 1));

  always_comb begin
    for (int i = 0; i < P_PRODUCT; i++) begin
      p_mask[i] = (p_shift + 9'(P_TERM - 1) <= 9'(i));
    end
    for (int i = 0; i < Q_PRODUCT; i++) begin
      q_mask[i] = (q_shift + 9'(Q_LEFT + Q_TERM - 1) <= 9'(i));
    end
  end

  // S1 CONTROL AND ADDENDS

  logic                  op_s1;
  logic                  first_s1;
  logic                  sign_s1;
  logic                  scalar_zero_s1;
  logic [5:0]            p_amount_s1;
  logic [5:0]            q_amount_s1;
  logic [P_PRODUCT-1:0]  p_mask_s1;
  logic [Q_PRODUCT-1:0]  q_mask_s1;
  logic                  p_left_s1;
  logic                  q_left_s1;
  logic [VEC_PIXELS-1:0][15:0] p_base_s1;  // z, or x
  logic [VEC_PIXELS-1:0][15:0] r_word_s1;
  logic signed [3:0]           step_s1;

  always_ff @(posedge clk) begin
    op_s1 <= upd_op;
    first_s1 <= upd_first;
    sign_s1 <= upd_sign;
    scalar_zero_s1 <= (upd_m == 24'd0);
    p_amount_s1 <= p_amount;
    q_amount_s1 <= q_amount;
    p_mask_s1 <= p_mask;
    q_mask_s1 <= q_mask;
    p_left_s1 <= (p_shift <= 9'sd0);
    q_left_s1 <= (q_shift + 9'(Q_LEFT) <= 9'sd0);
    p_base_s1 <= upd_op ? upd_x : upd_z;
    r_word_s1 <= upd_r;
    step_s1 <= upd_step;
  end

  // LOCAL SCALAR
  //
  // The multipliers take the scalar's mantissa from a register of their own,
  // near them, rather than from the sequencer's. The sequencer writes the
  // scalar between passes, at least one cycle before the pass's first beat,
  // so the copy holds the same value at every beat that uses a scalar
  // (assertion below). The p update of the first iteration takes p = z and
  // uses none; the scalar is not yet written then.

  logic [23:0] m_local;

  always_ff @(posedge clk) begin
    m_local <= upd_m;
  end

  scalar_settled: assert property (@(posedge clk) disable iff (rst)
    (upd_valid && !(upd_first && !upd_op)) |-> (m_local == upd_m));

  // S1 S2 SCALED TERMS

  logic signed [P_TERM-1:0] p_term_s2 [VEC_PIXELS];
  logic signed [Q_TERM-1:0] q_term_s2 [VEC_PIXELS];
  logic               p_round_s2 [VEC_PIXELS];
  logic               q_round_s2 [VEC_PIXELS];

  for (genvar i = 0; i < VEC_PIXELS; i++) begin : g_pixel
    unwrap_vector_scale #(.WIDTH(16), .TERM(P_TERM)) u_p_scale (
      .clk            (clk),
      .value          ($signed(upd_p[i])),
      .m              (m_local),
      .amount_s1      (p_amount_s1),
      .mask_s1        (p_mask_s1),
      .left_s1        (p_left_s1),
      .scalar_zero_s1 (scalar_zero_s1),
      .term_s2        (p_term_s2[i]),
      .round_s2       (p_round_s2[i])
    );

    unwrap_vector_scale #(.WIDTH(30), .TERM(Q_TERM), .LEFT(Q_LEFT)) u_q_scale (
      .clk            (clk),
      .value          ($signed(upd_q[i])),
      .m              (m_local),
      .amount_s1      (q_amount_s1),
      .mask_s1        (q_mask_s1),
      .left_s1        (q_left_s1),
      .scalar_zero_s1 (scalar_zero_s1),
      .term_s2        (q_term_s2[i]),
      .round_s2       (q_round_s2[i])
    );
  end

  // r OF THE ITERATION
  //
  // The stored word {c, m} is worth m << 2c, moved by the scale step: shifted
  // left where 2c + step is 0 or more, and otherwise rounded right by up to 6
  // bits, ties away from zero.

  function automatic logic [26:0] read_r(input logic [15:0] word, input logic signed [3:0] step);
    logic signed [12:0] mantissa;
    logic signed [5:0]  amount;
    logic [2:0]         right;
    logic signed [13:0] biased;
    mantissa = word[12:0];
    amount = 6'({word[15:13], 1'b0}) + 6'(step);
    if (amount >= 6'sd0) begin
      return 27'(mantissa) <<< amount[4:0];
    end
    right = 3'(-amount);
    biased = 14'(mantissa) + (14'sd1 <<< (right - 3'd1)) - 14'(word[12]);
    return 27'(biased >>> right);
  endfunction

  logic                  first_s2;
  logic                  sign_s2;
  logic [VEC_PIXELS-1:0][15:0] p_base_s2;
  logic [VEC_PIXELS-1:0][26:0] r_base_s2;

  always_ff @(posedge clk) begin
    first_s2 <= first_s1 && !op_s1;
    sign_s2 <= sign_s1;
    p_base_s2 <= p_base_s1;
    for (int i = 0; i < VEC_PIXELS; i++) begin
      r_base_s2[i] <= read_r(r_word_s1[i], step_s1);
    end
  end

  // S3 ADD AND SATURATE
  //
  // The rounding half enters as the carry. Subtracting uses the inverted term
  // with the inverted round bit as carry, since -(t + c) = ~t + (1 - c).

  function automatic logic [15:0] add_saturate(input logic [15:0] base, input logic signed [P_TERM-1:0] term,
                                               input logic round, input logic subtract);
    logic signed [18:0] sum;
    if (subtract) begin
      sum = 19'($signed(base)) + 19'(~term) + 19'(!round);
    end else begin
      sum = 19'($signed(base)) + 19'(term) + 19'(round);
    end
    if (sum > 19'sd32767) begin
      return 16'h7fff;
    end
    if (sum < -19'sd32768) begin
      return 16'h8000;
    end
    return sum[15:0];
  endfunction

  // The q term is clamped to 28 bits, twice the range of r, so a clamped
  // term saturates the result just as the exact term would.
  function automatic logic [26:0] add_saturate_r(input logic [26:0] base, input logic signed [Q_TERM-1:0] term,
                                                 input logic round, input logic subtract);
    logic signed [29:0] sum;
    if (subtract) begin
      sum = 30'($signed(base)) + 30'(~term) + 30'(!round);
    end else begin
      sum = 30'($signed(base)) + 30'(term) + 30'(round);
    end
    if (sum > 30'sd67108863) begin
      return 27'h3ffffff;
    end
    if (sum < -30'sd67108864) begin
      return 27'h4000000;
    end
    return sum[26:0];
  endfunction

  // The operand of r.r for one r: {round bit, sat16 of floor(v / 2^7)}, whose sum is sat16(rnd(v, 7)). The round
  // bit is dropped where the sum would leave 16 bits.
  function automatic logic [16:0] square_operand(input logic [26:0] value);
    if ($signed(value[26:7]) > 20'sd32767) begin
      return {1'b0, 16'h7fff};
    end
    if ($signed(value[26:7]) < -20'sd32768) begin
      return {1'b0, 16'h8000};
    end
    return {value[6] & (!value[26] | (value[5:0] != 6'd0)) & (value[22:7] != 16'h7fff), value[22:7]};
  endfunction

  logic [VEC_PIXELS-1:0][15:0] p_result;
  logic [VEC_PIXELS-1:0][26:0] r_next;

  always_comb begin
    for (int i = 0; i < VEC_PIXELS; i++) begin
      r_next[i] = add_saturate_r(r_base_s2[i], q_term_s2[i], q_round_s2[i], !sign_s2);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VEC_PIXELS; i++) begin
      if (first_s2) begin
        p_result[i] <= p_base_s2[i];
      end else begin
        p_result[i] <= add_saturate(p_base_s2[i], p_term_s2[i], p_round_s2[i], sign_s2);
      end
      upd_r_new[i] <= r_next[i];
      upd_r_square[i] <= square_operand(r_next[i]);
    end
  end

  // the p update and the x update share the adders, so p_new and x_new are one register
  assign upd_p_new = p_result;
  assign upd_x_new = p_result;

endmodule
