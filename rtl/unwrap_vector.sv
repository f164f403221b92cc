// Vector unit of the solver: the p, x and r updates and the dot products.
module unwrap_vector
  import unwrap_vector_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  input  logic                        upd_valid,
  input  logic                        upd_op,
  input  logic                        upd_first,
  input  logic [VEC_PIXELS-1:0][15:0] upd_z,
  input  logic [VEC_PIXELS-1:0][15:0] upd_p,
  input  logic [VEC_PIXELS-1:0][15:0] upd_x,
  input  logic [VEC_PIXELS-1:0][15:0] upd_r,
  input  logic signed [3:0]           upd_step,
  input  logic [VEC_PIXELS-1:0][29:0] upd_q,
  input  logic                        upd_sign,
  input  logic [23:0]                 upd_m,
  input  logic signed [7:0]           upd_k,
  output logic                        upd_out_valid,
  output logic [VEC_PIXELS-1:0][15:0] upd_p_new,
  output logic [VEC_PIXELS-1:0][15:0] upd_x_new,
  output logic [VEC_PIXELS-1:0][26:0] upd_r_new,
  output logic [VEC_PIXELS-1:0][16:0] upd_r_square,

  input  logic                        dot_clear,
  input  logic                        dot_valid,
  input  logic [1:0]                  dot_op,
  input  logic [VEC_PIXELS-1:0][15:0] dot_a,
  input  logic [VEC_PIXELS-1:0]       dot_round,
  input  logic [VEC_PIXELS-1:0][29:0] dot_b,
  output logic [47:0]                 dot_sum,
  output logic                        dot_busy
);

  unwrap_vector_update u_update (
    .clk           (clk),
    .rst           (rst),
    .upd_valid     (upd_valid),
    .upd_op        (upd_op),
    .upd_first     (upd_first),
    .upd_z         (upd_z),
    .upd_p         (upd_p),
    .upd_x         (upd_x),
    .upd_r         (upd_r),
    .upd_step      (upd_step),
    .upd_q         (upd_q),
    .upd_sign      (upd_sign),
    .upd_m         (upd_m),
    .upd_k         (upd_k),
    .upd_out_valid (upd_out_valid),
    .upd_p_new     (upd_p_new),
    .upd_x_new     (upd_x_new),
    .upd_r_new     (upd_r_new),
    .upd_r_square  (upd_r_square)
  );

  unwrap_vector_dot u_dot (
    .clk       (clk),
    .rst       (rst),
    .dot_clear (dot_clear),
    .dot_valid (dot_valid),
    .dot_op    (dot_op),
    .dot_a     (dot_a),
    .dot_round (dot_round),
    .dot_b     (dot_b),
    .dot_sum   (dot_sum),
    .dot_busy  (dot_busy)
  );

endmodule
