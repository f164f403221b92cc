// Divides one DCT coefficient a cycle by the Laplacian eigenvalue of its (k, l) position.
module unwrap_eigen
  import unwrap_eigen_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               in_valid,
  input  logic signed [15:0] in_data,
  input  logic        [5:0]  in_k,
  input  logic        [5:0]  in_l,
  output logic               out_valid,
  output logic signed [15:0] out_data
);

  `include "unwrap_eigen_tables.svh"
  `include "unwrap_eigen_fine.svh"

  localparam logic [31:0] NEWTON_BIAS = 32'd120 << 14;  // 120 x 2^-22

  // VALID PIPELINE

  logic [EIGEN_LATENCY-1:0] valid_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[EIGEN_LATENCY-2:0], in_valid};
    end
  end

  assign out_valid = valid_pipe[EIGEN_LATENCY-1];

  // ORIGIN DELAY
  // The indices of a coefficient arrive EIGEN_INDEX_LEAD cycles before it, so the reciprocal of stage 7 meets the
  // coefficient on in_data and the origin flag is carried from the indices to the output register.

  logic origin_pipe [9];  // (k, l) = (0, 0)

  if (EIGEN_INDEX_LEAD != 7) begin : g_lead_check
    $error("EIGEN_INDEX_LEAD must be 7, the stages from the indices to the reciprocal");
  end

  always_ff @(posedge clk) begin
    origin_pipe[0] <= (in_k == 6'd0) && (in_l == 6'd0);
    for (int i = 1; i < 9; i++) begin
      origin_pipe[i] <= origin_pipe[i-1];
    end
  end

  // S1 EIGENVALUE AND FINE BITS

  logic [23:0] lambda_s1;
  logic [2:0]  fine_s1;

  always_ff @(posedge clk) begin
    lambda_s1 <= {1'b0, cosine_entry(in_k)} + {1'b0, cosine_entry(in_l)};
    fine_s1 <= fine_bits(in_k, in_l);
  end

  // S2 NORMALIZE AND SEED

  logic [4:0]  zeros;
  logic [23:0] mantissa;
  logic [23:0] mantissa_s2;
  logic [12:0] seed_s2;   // y0 at 2^-12, leading one included
  logic [3:0]  drop_s2;  // 12 - zeros - fine, the right shift of stage 10, never below 0

  always_comb begin
    zeros = 5'd0;
    for (int i = 0; i < 24; i++) begin
      if (lambda_s1[i]) begin
        zeros = 5'(23 - i);
      end
    end
  end

  assign mantissa = lambda_s1 << zeros;

  always_ff @(posedge clk) begin
    mantissa_s2 <= mantissa;
    seed_s2 <= {1'b1, seed_entry(mantissa[22:17])};
    drop_s2 <= 4'd12 - zeros[3:0] - 4'(fine_s1);
  end

  // S3 S4 NEWTON CORRECTION
  //
  // The correction 2^36 - m y0 + bias is below 2^30 in magnitude, so only the
  // low 32 bits of m y0 are formed and the sum wraps harmlessly. The bias
  // centres the error of the Newton step, which alone is always low.

  logic [29:0] error_low_s3;
  logic [31:0] error_high_s3;
  logic [12:0] seed_s3;
  logic [3:0]  drop_s3;
  logic signed [16:0] correction;
  logic        correction_sign_unused;
  logic [13:0] correction_fraction_unused;
  logic signed [16:0] correction_s4;  // 1 - m y0 + bias, at 2^-22
  logic [12:0] seed_s4;
  logic [3:0]  drop_s4;

  always_ff @(posedge clk) begin
    error_low_s3 <= mantissa_s2 * seed_s2[5:0];
    error_high_s3 <= 32'(mantissa_s2 * seed_s2[12:6]) << 6;
    seed_s3 <= seed_s2;
    drop_s3 <= drop_s2;
  end

  assign {correction_sign_unused, correction, correction_fraction_unused} = NEWTON_BIAS - {2'b00, error_low_s3} - error_high_s3;

  always_ff @(posedge clk) begin
    correction_s4 <= correction;
    seed_s4 <= seed_s3;
    drop_s4 <= drop_s3;
  end

  // S5 S6 S7 NEWTON STEP

  logic signed [23:0] step_low_s5;
  logic signed [24:0] step_high_s5;
  logic [12:0] seed_s5;
  logic [3:0]  drop_s5;
  logic signed [30:0] step_s6;
  logic [12:0] seed_s6;
  logic [3:0]  drop_s6;
  logic [20:0] recip_s7;  // y1 at 2^-20
  logic [3:0]  drop_s7;

  always_ff @(posedge clk) begin
    step_low_s5 <= $signed({1'b0, seed_s4[5:0]}) * correction_s4;
    step_high_s5 <= $signed({1'b0, seed_s4[12:6]}) * correction_s4;
    seed_s5 <= seed_s4;
    drop_s5 <= drop_s4;
  end

  always_ff @(posedge clk) begin
    step_s6 <= 31'(step_low_s5) + (31'(step_high_s5) <<< 6);
    seed_s6 <= seed_s5;
    drop_s6 <= drop_s5;
  end

  always_ff @(posedge clk) begin
    recip_s7 <= {seed_s6, 8'd0} + 21'(step_s6 >>> 14);
    drop_s7 <= drop_s6;
  end

  // S8 S9 SCALE

  logic signed [26:0] scale_low_s8;
  logic signed [25:0] scale_high_s8;
  logic [3:0]  drop_s8;
  logic signed [17:0] scaled;
  logic        scaled_sign_unused;
  logic [7:0]  scaled_fraction;
  logic signed [17:0] scaled_s9;  // c y1 over 2^19, at 2^-20
  logic [3:0]  shift_s9;

  always_ff @(posedge clk) begin
    scale_low_s8 <= in_data * $signed({1'b0, recip_s7[10:0]});
    scale_high_s8 <= in_data * $signed({1'b0, recip_s7[20:11]});
    drop_s8 <= drop_s7;
  end

  assign {scaled_sign_unused, scaled, scaled_fraction} = (scale_low_s8 >>> 11) + 27'(scale_high_s8);

  logic        exact_s9;  // c y1 has no set bit below 2^19

  always_ff @(posedge clk) begin
    scaled_s9 <= scaled;
    shift_s9 <= drop_s8;
    exact_s9 <= (scale_low_s8[10:0] == 11'd0) && (scaled_fraction == 8'd0);
  end

  // S10 ROUND AND SATURATE
  // Half up, but floor on a negative exact tie, which rounds ties away from zero.

  logic signed [17:0] shifted;
  logic [17:0]        below_mask;
  logic               negative_tie;
  logic signed [18:0] rounded;

  assign shifted = scaled_s9 >>> shift_s9;
  assign below_mask = (18'd1 << shift_s9) - 18'd1;
  assign negative_tie = scaled_s9[17] && shifted[0] && exact_s9 && ((scaled_s9 & below_mask) == 18'd0);
  assign rounded = (19'(shifted) + (negative_tie ? 19'sd0 : 19'sd1)) >>> 1;

  always_ff @(posedge clk) begin
    if (origin_pipe[8]) begin
      out_data <= '0;
    end else if (rounded > 19'sd32767) begin
      out_data <= 16'sh7fff;
    end else if (rounded < -19'sd32768) begin
      out_data <= 16'sh8000;
    end else begin
      out_data <= rounded[15:0];
    end
  end

endmodule
