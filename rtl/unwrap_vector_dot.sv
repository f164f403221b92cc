// Dot products r.z, p.q and r.r into one 48-bit accumulator, four pixels a cycle.
module unwrap_vector_dot
  import unwrap_vector_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        dot_clear,
  input  logic                        dot_valid,
  input  logic [1:0]                  dot_op,  // 0: a b16, 1: a b20, 2: a a
  input  logic [VEC_PIXELS-1:0][15:0] dot_a,
  input  logic [VEC_PIXELS-1:0][19:0] dot_b,
  output logic [47:0]                 dot_sum,
  output logic                        dot_busy  // a product has not reached dot_sum yet
);

  localparam int TERMS = 2 * VEC_PIXELS;

  // CONTROL PIPELINE

  logic [VEC_DOT_LATENCY-1:0] valid_pipe;
  logic                       valid_s1;
  logic                       clear_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      clear_s1 <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[VEC_DOT_LATENCY-2:0], dot_valid};
      clear_s1 <= dot_clear;
    end
  end

  assign valid_s1 = valid_pipe[0];
  assign dot_busy = |valid_pipe;

  // S1 PARTIAL PRODUCTS
  //
  // The second factor is split at bit 10 into an unsigned low and a signed
  // high part, which halves each multiplier for this stage.

  logic [19:0]        factor [VEC_PIXELS];
  logic signed [25:0] low_s1 [VEC_PIXELS];
  logic signed [25:0] high_s1 [VEC_PIXELS];

  always_comb begin
    for (int i = 0; i < VEC_PIXELS; i++) begin
      case (dot_op)
        2'd0: factor[i] = 20'($signed(dot_b[i][15:0]));
        2'd1: factor[i] = dot_b[i];
        default: factor[i] = 20'($signed(dot_a[i]));
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VEC_PIXELS; i++) begin
      low_s1[i] <= $signed(dot_a[i]) * $signed({1'b0, factor[i][9:0]});
      high_s1[i] <= $signed(dot_a[i]) * $signed(factor[i][19:10]);
    end
  end

  // S2 ACCUMULATE
  //
  // The 48-bit sum is kept in two 24-bit halves. Carries out of the low half
  // (up to 8 a cycle) reach the high half one cycle later, which is why the
  // sum settles one cycle after the last addition.

  logic [47:0] terms [TERMS];
  logic [27:0] low_total;
  logic [23:0] high_total;
  logic [23:0] sum_low;
  logic [23:0] sum_high;
  logic [3:0]  carry;

  always_comb begin
    for (int i = 0; i < VEC_PIXELS; i++) begin
      terms[2 * i] = valid_s1 ? 48'(low_s1[i]) : '0;
      terms[2 * i + 1] = valid_s1 ? 48'(high_s1[i]) << 10 : '0;
    end
    low_total = clear_s1 ? 28'd0 : {4'd0, sum_low};
    high_total = clear_s1 ? 24'd0 : sum_high + 24'(carry);
    for (int i = 0; i < TERMS; i++) begin
      low_total = low_total + {4'd0, terms[i][23:0]};
      high_total = high_total + terms[i][47:24];
    end
  end

  always_ff @(posedge clk) begin
    sum_low <= low_total[23:0];
    carry <= low_total[27:24];
    sum_high <= high_total;
  end

  assign dot_sum = {sum_high, sum_low};

endmodule
