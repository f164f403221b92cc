// Least-squares DCT phase unwrapper for 64x64 regions: preconditioned conjugate gradient on nine SRAM banks.
module unwrap
  import unwrap_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,
  input  logic        in_last,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic        out_last,

  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched in the layout; the ports stand here so the RTL and the layout agree.
  assign scan_out = '0;

  // ---------------------------------------------------------------- RESET
  // Registered at the port, then two pipeline stages to every unit.
  logic       rst_port_n;
  logic [1:0] rst_pipe;
  logic       rst;

  always_ff @(posedge clk_core) begin
    rst_port_n <= rst_core_n;
    rst_pipe <= {rst_pipe[0], !rst_port_n};
  end

  assign rst = rst_pipe[1];

  // Assertions inside the units hold only once a reset has reached them.
  logic check_enable;
  assign check_enable = rst_core_n && !rst;

  // ---------------------------------------------------------------- SIGNALS
  logic [3:0]         pass;
  logic               pass_start;
  logic               first_iteration;
  logic [2:0]         weight_shift;
  logic [7:0]         weight_gain;
  logic [2:0]         scale;
  logic signed [3:0]  read_step;
  logic [25:0]        r_magnitude;
  logic [14:0]        p_magnitude;
  logic               scalar_sign;
  logic [23:0]        scalar_m;
  logic signed [7:0]  scalar_k;
  logic               dot_clear;
  logic signed [47:0] dot_sum;
  logic               dot_busy;

  logic               region_start;
  logic               region_end;
  logic [7:0]         wmax;
  logic [18:0]        pair_sum;
  logic [11:0]        pair_count;
  logic [7:0]         pair_largest;
  logic [5:0]         cfg_limit;
  logic [31:0]        cfg_threshold;
  logic               flag_short;
  logic               flag_long;
  logic               flag_unknown;
  logic               flag_rejected;
  logic               flag_long_config;
  logic               pix_valid;
  logic [15:0]        pix_phase0;
  logic [7:0]         pix_weight0;
  logic [15:0]        pix_phase1;
  logic [7:0]         pix_weight1;

  logic               rd_w_req;
  logic [7:0]         rd_w_addr;
  logic               rd_r_req;
  logic               rd_r_bank;
  logic [7:0]         rd_r_addr;
  logic [3:0]         rd_r_tag;
  logic               rd_t_req;
  logic               rd_t_bank;
  logic [7:0]         rd_t_addr;
  logic [3:0]         rd_t_tag;
  logic               rd_p_req;
  logic               rd_p_bank;
  logic [7:0]         rd_p_addr;
  logic               rd_x_req;
  logic               rd_x_bank;
  logic [7:0]         rd_x_addr;

  logic               can_issue;
  logic               word_issue;
  logic               status_valid;
  logic [63:0]        status_word;
  logic               status_sent;
  logic               eg_word_valid;
  logic [127:0]       eg_word;

  logic [3:0]         lane_in_valid;
  logic [3:0]         lane_in_first;
  logic [3:0][15:0]   lane_in_data;
  logic [3:0]         lane_word_valid;
  logic [3:0][127:0]  lane_word;
  logic [3:0][3:0]    lane_word_line;
  logic [3:0][2:0]    lane_word_index;

  logic               st_in_valid;
  logic               st_in_first;
  logic [3:0][15:0]   st_in_v;
  logic [3:0][7:0]    st_in_w;
  logic               st_out_valid;
  logic [3:0][29:0]   st_out_s;
  logic [3:0][16:0]   st_out_square;
  logic [3:0][15:0]   st_out_center;

  logic               upd_valid;
  logic               upd_op;
  logic [3:0][15:0]   upd_zp;
  logic [3:0][15:0]   upd_p;
  logic [3:0][15:0]   upd_x;
  logic [3:0][15:0]   upd_r;
  logic [3:0][29:0]   upd_q;
  logic               upd_out_valid;
  logic [3:0][15:0]   upd_p_new;
  logic [3:0][15:0]   upd_x_new;
  logic [3:0][26:0]   upd_r_new;
  logic [3:0][16:0]   upd_r_square;
  logic               dot_valid;
  logic [1:0]         dot_op;
  logic [3:0][15:0]   dot_a;
  logic [3:0]         dot_round;
  logic [3:0][29:0]   dot_b;
  logic               wr_overflow;

  // ---------------------------------------------------------------- CLOCK GATES
  logic pass_lanes;
  logic pass_stencil;
  logic pass_vector;
  assign pass_lanes = (pass == PASS_A) || (pass == PASS_B) || (pass == PASS_C) || (pass == PASS_D);
  assign pass_stencil = (pass == PASS_R) || (pass == PASS_E) || (pass == PASS_F);
  assign pass_vector = pass_stencil || (pass == PASS_D);

  logic clk_ingress;
  logic clk_seq;
  logic clk_xbar;
  logic clk_stencil;
  logic clk_vector;
  logic clk_egress;

  clock_gate u_cg_ingress (
    .clk         (clk_core),
    .enable      ((pass == PASS_IDLE) || (pass == PASS_I) || (pass == PASS_O) || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_ingress)
  );

  clock_gate u_cg_seq (
    .clk         (clk_core),
    .enable      ((pass != PASS_IDLE) || region_start || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_seq)
  );

  logic xbar_enable;

  assign xbar_enable = (pass != PASS_IDLE) || rst;

  clock_gate u_cg_xbar (
    .clk         (clk_core),
    .enable      (xbar_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_xbar)
  );

  clock_gate u_cg_stencil (
    .clk         (clk_core),
    .enable      (pass_stencil || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_stencil)
  );

  clock_gate u_cg_vector (
    .clk         (clk_core),
    .enable      (pass_vector || rst),
    .test_enable (scan_en),
    .gated_clk   (clk_vector)
  );

  logic egress_enable;

  assign egress_enable = (pass == PASS_O) || rst;

  clock_gate u_cg_egress (
    .clk         (clk_core),
    .enable      (egress_enable),
    .test_enable (scan_en),
    .gated_clk   (clk_egress)
  );

  // ---------------------------------------------------------------- UNITS
  unwrap_ingress u_ingress (
    .clk              (clk_ingress),
    .rst              (rst),
    .rst_port_n       (rst_port_n),
    .in_valid         (in_valid),
    .in_ready         (in_ready),
    .in_data          (in_data),
    .in_last          (in_last),
    .cfg_limit        (cfg_limit),
    .cfg_threshold    (cfg_threshold),
    .region_start     (region_start),
    .pix_valid        (pix_valid),
    .pix_phase0       (pix_phase0),
    .pix_weight0      (pix_weight0),
    .pix_phase1       (pix_phase1),
    .pix_weight1      (pix_weight1),
    .region_end       (region_end),
    .wmax             (wmax),
    .pair_sum         (pair_sum),
    .pair_count       (pair_count),
    .pair_largest     (pair_largest),
    .flag_short       (flag_short),
    .flag_long        (flag_long),
    .flag_unknown     (flag_unknown),
    .flag_rejected    (flag_rejected),
    .flag_long_config (flag_long_config),
    .status_sent      (status_sent)
  );

  unwrap_seq u_seq (
    .clk              (clk_seq),
    .rst              (rst),
    .region_start     (region_start),
    .region_end       (region_end),
    .wmax             (wmax),
    .pair_sum         (pair_sum),
    .pair_count       (pair_count),
    .pair_largest     (pair_largest),
    .cfg_limit        (cfg_limit),
    .cfg_threshold    (cfg_threshold),
    .flag_short       (flag_short),
    .flag_long        (flag_long),
    .flag_unknown     (flag_unknown),
    .flag_rejected    (flag_rejected),
    .flag_long_config (flag_long_config),
    .pass             (pass),
    .pass_start       (pass_start),
    .first_iteration  (first_iteration),
    .weight_shift     (weight_shift),
    .weight_gain      (weight_gain),
    .scale            (scale),
    .read_step        (read_step),
    .r_magnitude      (r_magnitude),
    .p_magnitude      (p_magnitude),
    .scalar_sign      (scalar_sign),
    .scalar_m         (scalar_m),
    .scalar_k         (scalar_k),
    .dot_clear        (dot_clear),
    .dot_sum          (dot_sum),
    .rd_w_req         (rd_w_req),
    .rd_w_addr        (rd_w_addr),
    .rd_r_req         (rd_r_req),
    .rd_r_bank        (rd_r_bank),
    .rd_r_addr        (rd_r_addr),
    .rd_r_tag         (rd_r_tag),
    .rd_t_req         (rd_t_req),
    .rd_t_bank        (rd_t_bank),
    .rd_t_addr        (rd_t_addr),
    .rd_t_tag         (rd_t_tag),
    .rd_p_req         (rd_p_req),
    .rd_p_bank        (rd_p_bank),
    .rd_p_addr        (rd_p_addr),
    .rd_x_req         (rd_x_req),
    .rd_x_bank        (rd_x_bank),
    .rd_x_addr        (rd_x_addr),
    .can_issue        (can_issue),
    .word_issue       (word_issue),
    .status_valid     (status_valid),
    .status_word      (status_word),
    .status_sent      (status_sent)
  );

  unwrap_xbar u_xbar (
    .clk             (clk_xbar),
    .ungated_clk     (clk_core),
    .clock_enable    (xbar_enable),
    .rst             (rst),
    .test_enable     (scan_en),
    .check_enable    (check_enable),
    .pass            (pass),
    .pass_start      (pass_start),
    .read_step       (read_step),
    .r_magnitude     (r_magnitude),
    .p_magnitude     (p_magnitude),
    .rd_w_req        (rd_w_req),
    .rd_w_addr       (rd_w_addr),
    .rd_r_req        (rd_r_req),
    .rd_r_bank       (rd_r_bank),
    .rd_r_addr       (rd_r_addr),
    .rd_r_tag        (rd_r_tag),
    .rd_t_req        (rd_t_req),
    .rd_t_bank       (rd_t_bank),
    .rd_t_addr       (rd_t_addr),
    .rd_t_tag        (rd_t_tag),
    .rd_p_req        (rd_p_req),
    .rd_p_bank       (rd_p_bank),
    .rd_p_addr       (rd_p_addr),
    .rd_x_req        (rd_x_req),
    .rd_x_bank       (rd_x_bank),
    .rd_x_addr       (rd_x_addr),
    .pix_valid       (pix_valid),
    .pix_phase0      (pix_phase0),
    .pix_weight0     (pix_weight0),
    .pix_phase1      (pix_phase1),
    .pix_weight1     (pix_weight1),
    .lane_in_valid   (lane_in_valid),
    .lane_in_first   (lane_in_first),
    .lane_in_data    (lane_in_data),
    .lane_word_valid (lane_word_valid),
    .lane_word       (lane_word),
    .lane_word_line  (lane_word_line),
    .lane_word_index (lane_word_index),
    .st_in_valid     (st_in_valid),
    .st_in_first     (st_in_first),
    .st_in_v         (st_in_v),
    .st_in_w         (st_in_w),
    .st_out_valid    (st_out_valid),
    .st_out_s        (st_out_s),
    .st_out_square   (st_out_square),
    .st_out_center   (st_out_center),
    .upd_valid       (upd_valid),
    .upd_op          (upd_op),
    .upd_zp          (upd_zp),
    .upd_p           (upd_p),
    .upd_x           (upd_x),
    .upd_r           (upd_r),
    .upd_q           (upd_q),
    .upd_out_valid   (upd_out_valid),
    .upd_p_new       (upd_p_new),
    .upd_x_new       (upd_x_new),
    .upd_r_new       (upd_r_new),
    .upd_r_square    (upd_r_square),
    .dot_valid       (dot_valid),
    .dot_op          (dot_op),
    .dot_a           (dot_a),
    .dot_round       (dot_round),
    .dot_b           (dot_b),
    .eg_word_valid   (eg_word_valid),
    .eg_word         (eg_word),
    .wr_overflow     (wr_overflow)
  );

  logic       lane_mode;
  logic [2:0] lane_shift;
  assign lane_mode = (pass == PASS_C) || (pass == PASS_D);
  assign lane_shift = (pass == PASS_A) ? SHIFT_A : (pass == PASS_B) ? SHIFT_B : (pass == PASS_C) ? SHIFT_C : SHIFT_D;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    unwrap_lane #(
      .LANE (lane)
    ) u_lane (
      .clk          (clk_core),
      .rst          (rst),
      .check_enable (check_enable),
      .test_enable  (scan_en),
      .enable       (pass_lanes),
      .pass_start   (pass_start),
      .mode         (lane_mode),
      .shift        (lane_shift),
      .eigen_on     (pass == PASS_B),
      .fine_on      (pass == PASS_C),
      .in_valid     (lane_in_valid[lane]),
      .in_first     (lane_in_first[lane]),
      .in_data      (lane_in_data[lane]),
      .word_valid   (lane_word_valid[lane]),
      .word         (lane_word[lane]),
      .word_line    (lane_word_line[lane]),
      .word_index   (lane_word_index[lane])
    );
  end

  unwrap_stencil u_stencil (
    .clk        (clk_stencil),
    .rst        (rst),
    .mode       (pass != PASS_R),
    .wshift     (weight_shift),
    .wgain      (weight_gain),
    .scale      (scale),
    .in_valid   (st_in_valid),
    .in_first   (st_in_first),
    .in_v       (st_in_v),
    .in_w       (st_in_w),
    .out_valid  (st_out_valid),
    .out_s      (st_out_s),
    .out_square (st_out_square),
    .out_center (st_out_center)
  );

  unwrap_vector u_vector (
    .clk           (clk_vector),
    .rst           (rst),
    .upd_valid     (upd_valid),
    .upd_op        (upd_op),
    .upd_first     (first_iteration),
    .upd_z         (upd_zp),
    .upd_p         (upd_p),
    .upd_x         (upd_x),
    .upd_r         (upd_r),
    .upd_step      (read_step),
    .upd_q         (upd_q),
    .upd_sign      (scalar_sign),
    .upd_m         (scalar_m),
    .upd_k         (scalar_k),
    .upd_out_valid (upd_out_valid),
    .upd_p_new     (upd_p_new),
    .upd_x_new     (upd_x_new),
    .upd_r_new     (upd_r_new),
    .upd_r_square  (upd_r_square),
    .dot_clear     (dot_clear),
    .dot_valid     (dot_valid),
    .dot_op        (dot_op),
    .dot_a         (dot_a),
    .dot_round     (dot_round),
    .dot_b         (dot_b),
    .dot_sum       (dot_sum),
    .dot_busy      (dot_busy)
  );

  // ---------------------------------------------------------------- REGION NUMBER
  // Status beats transferred since reset, modulo 8. The egress clock runs in the cycle of status_sent,
  // since the sequencer leaves pass O only on it. The field shows only while a status beat is offered.
  logic [2:0]  region_number;
  logic [63:0] egress_data;

  always_ff @(posedge clk_egress) begin
    if (rst) begin
      region_number <= '0;
    end else if (status_sent) begin
      region_number <= region_number + 3'd1;
    end
  end

  assign out_data = {egress_data[63:61] | ({3{out_valid && out_last}} & region_number), egress_data[60:0]};

  unwrap_egress u_egress (
    .clk           (clk_egress),
    .ungated_clk   (clk_core),
    .clock_enable  (egress_enable),
    .rst           (rst),
    .test_enable   (scan_en),
    .rst_port_n    (rst_port_n),
    .word_valid    (eg_word_valid),
    .word_data     (eg_word),
    .word_issue    (word_issue),
    .can_issue     (can_issue),
    .status_valid  (status_valid),
    .status_word   (status_word),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (egress_data),
    .out_last      (out_last),
    .status_sent   (status_sent)
  );

endmodule
