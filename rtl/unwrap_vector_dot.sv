// Dot products r.z, p.q and r.r into one 48-bit accumulator, four pixels a cycle.
module unwrap_vector_dot
  import unwrap_vector_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        dot_clear,
  input  logic                        dot_valid,
  input  logic [1:0]                  dot_op,     // 0: a b16, 1: rnd(a b30, 9), 2: (a + round)^2
  input  logic [VEC_PIXELS-1:0][15:0] dot_a,
  input  logic [VEC_PIXELS-1:0]       dot_round,  // r.r only, a + round stays within 16 bits
  input  logic [VEC_PIXELS-1:0][29:0] dot_b,
  output logic [47:0]                 dot_sum,
  output logic                        dot_busy    // a product has not reached dot_sum yet
);

  localparam int TERMS = 2 * VEC_PIXELS;
  localparam int SPLIT = 13;
  localparam int PQ_SHIFT = 9;  // p.q rounds each product by 9 bits

  // CONTROL PIPELINE

  logic [VEC_DOT_LATENCY-1:0] valid_pipe;
  logic                       valid_s1;
  logic                       clear_s1;
  logic                       rounded_s1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      clear_s1 <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[VEC_DOT_LATENCY-2:0], dot_valid};
      clear_s1 <= dot_clear;
    end
  end

  always_ff @(posedge clk) begin
    rounded_s1 <= (dot_op == 2'd1);
  end

  assign valid_s1 = valid_pipe[0];
  assign dot_busy = |valid_pipe;

  // S1 PARTIAL PRODUCTS
  //
  // The second factor is split at bit 13 into an unsigned low and a signed
  // high part, which halves each multiplier for this stage. The addend of the
  // low part carries the rounding of p.q and of r.r.
  //
  // For p.q the addend is the bias of rnd(p q, 9): 256, less 1 where the
  // factors differ in sign. A negative product takes 255 instead of 256 and so
  // rounds a tie away from zero, and with any other remainder it rounds the
  // same either way. A zero product rounds to 0 with either bias.
  //
  // r.r squares a + round as a a + round (2 a + 1).

  logic [29:0]        factor [VEC_PIXELS];
  logic signed [17:0] addend [VEC_PIXELS];
  logic signed [30:0] low_s1 [VEC_PIXELS];
  logic signed [32:0] high_s1 [VEC_PIXELS];

  always_comb begin
    for (int i = 0; i < VEC_PIXELS; i++) begin
      case (dot_op)
        2'd0: factor[i] = 30'($signed(dot_b[i][15:0]));
        2'd1: factor[i] = dot_b[i];
        default: factor[i] = 30'($signed(dot_a[i]));
      endcase
    end
  end

  always_comb begin
    for (int i = 0; i < VEC_PIXELS; i++) begin
      case (dot_op)
        2'd1: addend[i] = (dot_a[i][15] ^ factor[i][29]) ? 18'sd255 : 18'sd256;
        2'd2: addend[i] = dot_round[i] ? 18'($signed({dot_a[i], 1'b1})) : 18'sd0;
        default: addend[i] = 18'sd0;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < VEC_PIXELS; i++) begin
      low_s1[i] <= $signed(dot_a[i]) * $signed({1'b0, factor[i][SPLIT-1:0]}) + 31'(addend[i]);
      high_s1[i] <= $signed(dot_a[i]) * $signed(factor[i][29:SPLIT]);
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

  // p.q drops nine bits of each biased product: floor((low + high 2^13) / 512)
  // is floor(low / 512) + high 2^4, because the high part carries no low bits.
  always_comb begin
    for (int i = 0; i < VEC_PIXELS; i++) begin
      if (!valid_s1) begin
        terms[2 * i] = '0;
        terms[2 * i + 1] = '0;
      end else if (rounded_s1) begin
        terms[2 * i] = 48'(low_s1[i] >>> PQ_SHIFT);
        terms[2 * i + 1] = 48'(high_s1[i]) << (SPLIT - PQ_SHIFT);
      end else begin
        terms[2 * i] = 48'(low_s1[i]);
        terms[2 * i + 1] = 48'(high_s1[i]) << SPLIT;
      end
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
