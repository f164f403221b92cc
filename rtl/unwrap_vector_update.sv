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
  input  logic [VEC_PIXELS-1:0][26:0]      upd_q,
  input  logic                             upd_sign,
  input  logic [23:0]                      upd_m,
  input  logic signed [7:0]                upd_k,
  output logic                             upd_out_valid,
  output logic [VEC_PIXELS-1:0][15:0]      upd_p_new,
  output logic [VEC_PIXELS-1:0][15:0]      upd_x_new,
  output logic [VEC_PIXELS-1:0][22:0]      upd_r_new
);

  localparam int P_PRODUCT = 40;
  localparam int Q_PRODUCT = 51;
  localparam int P_TERM = 18;
  localparam int Q_TERM = 24;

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
  // the q term always by k - 1. Shifts beyond the product width clamp to 63.

  logic signed [8:0] p_shift;
  logic signed [8:0] q_shift;
  logic [5:0]        p_amount;
  logic [5:0]        q_amount;
  logic [P_PRODUCT-1:0] p_mask;
  logic [Q_PRODUCT-1:0] q_mask;

  assign p_shift = 9'(upd_k) + (upd_op ? 9'sd2 : 9'sd0);
  assign q_shift = 9'(upd_k) - 9'sd1;
  assign p_amount = (p_shift > 9'sd64) ? 6'd63 : 6'(p_shift - 9'sd1);
  assign q_amount = (q_shift > 9'sd64) ? 6'd63 : 6'(q_shift - 9'sd1);

  always_comb begin
    for (int i = 0; i < P_PRODUCT; i++) begin
      p_mask[i] = (p_shift + 9'(P_TERM - 1) <= 9'(i));
    end
    for (int i = 0; i < Q_PRODUCT; i++) begin
      q_mask[i] = (q_shift + 9'(Q_TERM - 1) <= 9'(i));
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
    q_left_s1 <= (q_shift <= 9'sd0);
    p_base_s1 <= upd_op ? upd_x : upd_z;
    r_word_s1 <= upd_r;
    step_s1 <= upd_step;
  end

  // S1 S2 SCALED TERMS

  logic signed [P_TERM-1:0] p_term_s2 [VEC_PIXELS];
  logic signed [Q_TERM-1:0] q_term_s2 [VEC_PIXELS];
  logic               p_round_s2 [VEC_PIXELS];
  logic               q_round_s2 [VEC_PIXELS];

  for (genvar i = 0; i < VEC_PIXELS; i++) begin : g_pixel
    unwrap_vector_scale #(.WIDTH(16), .TERM(P_TERM)) u_p_scale (
      .clk            (clk),
      .value          ($signed(upd_p[i])),
      .m              (upd_m),
      .amount_s1      (p_amount_s1),
      .mask_s1        (p_mask_s1),
      .left_s1        (p_left_s1),
      .scalar_zero_s1 (scalar_zero_s1),
      .term_s2        (p_term_s2[i]),
      .round_s2       (p_round_s2[i])
    );

    unwrap_vector_scale #(.WIDTH(27), .TERM(Q_TERM)) u_q_scale (
      .clk            (clk),
      .value          ($signed(upd_q[i])),
      .m              (upd_m),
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
  // The stored word {c, m} is worth m << 3c, moved by the scale step. Only
  // code 0 with a negative step shifts right and rounds, by 1 or 2 bits.

  function automatic logic [22:0] read_r(input logic [15:0] word, input logic signed [3:0] step);
    logic signed [13:0] mantissa;
    logic signed [5:0]  amount;
    logic signed [14:0] biased;
    mantissa = word[13:0];
    amount = 6'({word[15:14], 1'b0}) + 6'(word[15:14]) + 6'(step);
    if (amount >= 6'sd0) begin
      return 23'(mantissa) <<< amount[3:0];
    end
    biased = 15'(mantissa) + ((amount == -6'sd1) ? 15'sd1 : 15'sd2) - 15'(word[13]);
    return (amount == -6'sd1) ? 23'(biased >>> 1) : 23'(biased >>> 2);
  endfunction

  logic                  first_s2;
  logic                  sign_s2;
  logic [VEC_PIXELS-1:0][15:0] p_base_s2;
  logic [VEC_PIXELS-1:0][22:0] r_base_s2;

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

  // The q term is clamped to 24 bits, twice the range of r, so a clamped
  // term saturates the result just as the exact term would.
  function automatic logic [22:0] add_saturate_r(input logic [22:0] base, input logic signed [Q_TERM-1:0] term,
                                                 input logic round, input logic subtract);
    logic signed [25:0] sum;
    if (subtract) begin
      sum = 26'($signed(base)) + 26'(~term) + 26'(!round);
    end else begin
      sum = 26'($signed(base)) + 26'(term) + 26'(round);
    end
    if (sum > 26'sd4194303) begin
      return 23'h3fffff;
    end
    if (sum < -26'sd4194304) begin
      return 23'h400000;
    end
    return sum[22:0];
  endfunction

  logic [VEC_PIXELS-1:0][15:0] p_result;

  always_ff @(posedge clk) begin
    for (int i = 0; i < VEC_PIXELS; i++) begin
      if (first_s2) begin
        p_result[i] <= p_base_s2[i];
      end else begin
        p_result[i] <= add_saturate(p_base_s2[i], p_term_s2[i], p_round_s2[i], sign_s2);
      end
      upd_r_new[i] <= add_saturate_r(r_base_s2[i], q_term_s2[i], q_round_s2[i], !sign_s2);
    end
  end

  // the p update and the x update share the adders, so p_new and x_new are one register
  assign upd_p_new = p_result;
  assign upd_x_new = p_result;

endmodule
