// Pass and iteration sequencer with read address generation, step-scalar division and status.
module unwrap_seq
  import unwrap_pkg::*;
  import unwrap_dct_pkg::DCT_LATENCY;
  import unwrap_eigen_pkg::EIGEN_LATENCY;
  import unwrap_stencil_pkg::STENCIL_LATENCY;
  import unwrap_vector_pkg::VEC_UPDATE_LATENCY;
  import unwrap_vector_pkg::VEC_DOT_LATENCY;
(
  input  logic               clk,
  input  logic               rst,

  // INGRESS
  input  logic               region_start,
  input  logic               region_end,
  input  logic [7:0]         wmax,
  input  logic [18:0]        pair_sum,
  input  logic [11:0]        pair_count,
  input  logic [7:0]         pair_largest,
  input  logic [5:0]         cfg_limit,
  input  logic [31:0]        cfg_threshold,
  input  logic               flag_short,
  input  logic               flag_long,
  input  logic               flag_unknown,
  input  logic               flag_rejected,
  input  logic               flag_long_config,

  // PASS CONTROL
  output logic [3:0]         pass,
  output logic               pass_start,
  output logic               first_iteration,
  output logic [2:0]         weight_shift,
  output logic [7:0]         weight_gain,
  output logic [2:0]         scale,
  output logic signed [3:0]  read_step,
  input  logic [25:0]        r_magnitude,
  input  logic [14:0]        p_magnitude,
  output logic               scalar_sign,
  output logic [23:0]        scalar_m,
  output logic signed [7:0]  scalar_k,
  output logic               dot_clear,
  input  logic signed [47:0] dot_sum,

  // READ REQUESTS
  output logic               rd_w_req,
  output logic [7:0]         rd_w_addr,
  output logic               rd_r_req,
  output logic               rd_r_bank,
  output logic [7:0]         rd_r_addr,
  output logic [3:0]         rd_r_tag,
  output logic               rd_t_req,
  output logic               rd_t_bank,
  output logic [7:0]         rd_t_addr,
  output logic [3:0]         rd_t_tag,
  output logic               rd_p_req,
  output logic               rd_p_bank,
  output logic [7:0]         rd_p_addr,
  output logic               rd_x_req,
  output logic               rd_x_bank,
  output logic [7:0]         rd_x_addr,

  // EGRESS
  input  logic               can_issue,
  output logic               word_issue,
  output logic               status_valid,
  output logic [63:0]        status_word,
  input  logic               status_sent
);

  `include "unwrap_weight_gain.svh"

  // ---------------------------------------------------------------- TIMING
  // Offsets of the second read stream of a pass, and pass lengths, follow from the unit latencies.
  localparam int RZ_OFFSET = DCT_LATENCY + TILE_WAIT + 8;
  localparam int W_OFFSET_E = VEC_UPDATE_LATENCY;
  localparam int XR_OFFSET_F = STENCIL_LATENCY;
  localparam int DRAIN = 24;
  localparam int END_R = 1030 + STENCIL_LATENCY + VEC_DOT_LATENCY + DRAIN;
  localparam int END_LANE = 1040 + DCT_LATENCY + DRAIN;
  localparam int END_B = END_LANE + TILE_WAIT + EIGEN_LATENCY;
  localparam int END_D = END_LANE + TILE_WAIT + VEC_DOT_LATENCY;
  localparam int END_EF = 1030 + STENCIL_LATENCY + VEC_UPDATE_LATENCY + VEC_DOT_LATENCY + DRAIN;
  localparam int END_I = DRAIN;

  // ---------------------------------------------------------------- STATE
  typedef enum logic [2:0] {
    ST_IDLE,
    ST_INGRESS,
    ST_PASS,
    ST_DIVIDE,
    ST_EGRESS,
    ST_STATUS
  } state_t;

  state_t             state;
  logic [11:0]        tau;
  logic               ingress_done;
  logic [5:0]         iterations;
  logic [5:0]         limit;
  logic [31:0]        threshold;
  logic signed [47:0] rz;
  logic signed [47:0] rz_old;
  logic [47:0]        residual;
  logic               converged;
  logic               zero_divisor;
  logic               region_short;
  logic               region_long;
  logic [8:0]         egress_count;
  logic               divide_for_alpha;

  // Divider
  logic               div_start;
  logic signed [47:0] div_num;
  logic signed [47:0] div_den;
  logic               div_busy;
  logic               div_done;
  logic               div_sign;
  logic [23:0]        div_m;
  logic signed [7:0]  div_k;
  logic               div_den_zero;

  unwrap_divider u_div (
    .clk      (clk),
    .rst      (rst),
    .start    (div_start),
    .num      (div_num),
    .den      (div_den),
    .busy     (div_busy),
    .done     (div_done),
    .sign     (div_sign),
    .m        (div_m),
    .k        (div_k),
    .den_zero (div_den_zero)
  );

  logic [11:0] pass_end;

  always_comb begin
    case (pass)
      PASS_R:  pass_end = 12'(END_R);
      PASS_A:  pass_end = 12'(END_LANE);
      PASS_B:  pass_end = 12'(END_B);
      PASS_C:  pass_end = 12'(END_LANE);
      PASS_D:  pass_end = 12'(END_D);
      default: pass_end = 12'(END_EF);
    endcase
  end

  logic pass_last_cycle;
  assign pass_last_cycle = (state == ST_PASS) && (tau == pass_end);

  logic [5:0] leading_zeros;

  always_comb begin
    leading_zeros = 6'd0;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (wmax[bit_index]) begin
        leading_zeros = 6'(7 - bit_index);
      end
    end
  end

  logic [7:0] shifted_wmax;
  assign shifted_wmax = wmax << leading_zeros[2:0];

  // REGION SCALE
  // h0 counts the limits 2 and 6 (eighths of a bit) that log2 of wmax x count / sum exceeds, for the nonzero pair
  // minimums. Each log2 is in eighths: the place of the leading one and the three bits after it. h0 is held to a
  // quarter of the eighths between wmax and the largest pair minimum.

  function automatic logic [7:0] log_eighths(input logic [18:0] value);
    logic [4:0]  position;
    logic [21:0] aligned;
    position = 5'd0;
    for (int i = 0; i < 19; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    aligned = {value, 3'b0} >> position;
    return {position, aligned[2:0]};
  endfunction

  logic [7:0]        log_wmax;
  logic signed [9:0] scale_level;
  logic signed [9:0] guard_level;
  logic [1:0]        scale_count;
  logic [1:0]        scale_guard;
  logic [1:0]        region_scale;

  assign log_wmax = log_eighths(19'(wmax));
  assign scale_level = signed'(10'(log_wmax)) + signed'(10'(log_eighths(19'(pair_count))))
                     - signed'(10'(log_eighths(pair_sum)));
  assign guard_level = signed'(10'(log_wmax)) - signed'(10'(log_eighths(19'(pair_largest))));
  assign scale_count = (pair_count == 12'd0) ? 2'd0 : 2'({1'b0, scale_level > 10'sd2} + {1'b0, scale_level > 10'sd6});
  assign scale_guard = (guard_level >= 10'sd8) ? 2'd2 : guard_level[3:2];
  assign region_scale = (scale_guard < scale_count) ? scale_guard : scale_count;

  // SCALE STEP
  // Before each iteration h moves so that the largest r of the last pass R or F has 21 magnitude bits, within 0 to 6,
  // and a step up is held to what leaves the largest p of the last pass E 14 magnitude bits. r_magnitude and
  // p_magnitude are the OR of the magnitude bits of every value those passes wrote.
  logic [4:0]        magnitude_bits;
  logic signed [5:0] step_wanted;
  logic signed [3:0] step_next;
  logic [3:0]        p_bits;
  logic signed [4:0] p_room;
  logic signed [4:0] scale_room;
  logic signed [3:0] step_high;  // max(-h, min(6 - h, 14 - p_bits))

  always_comb begin
    magnitude_bits = 5'd0;
    for (int i = 0; i < 26; i++) begin
      if (r_magnitude[i]) begin
        magnitude_bits = 5'(i + 1);
      end
    end
  end

  always_comb begin
    p_bits = 4'd0;
    for (int i = 0; i < 15; i++) begin
      if (p_magnitude[i]) begin
        p_bits = 4'(i + 1);
      end
    end
  end

  assign p_room = 5'sd14 - signed'({1'b0, p_bits});
  assign scale_room = 5'sd6 - signed'({2'b0, scale});

  // The bound from p and h is registered, since both hold still through passes R and F. The step after pass R opens
  // the first iteration, which has no p yet and never steps up. first_iteration cannot mark it, because it stays
  // asserted until the end of the first pass F.
  always_ff @(posedge clk) begin
    if (pass == PASS_R) begin
      step_high <= 4'sd0;
    end else if (p_room >= scale_room) begin
      step_high <= 4'(scale_room);
    end else if (p_room < -signed'({2'b0, scale})) begin
      step_high <= -signed'({1'b0, scale});
    end else begin
      step_high <= 4'(p_room);
    end
  end

  assign step_wanted = 6'sd21 - signed'({1'b0, magnitude_bits});

  always_comb begin
    if (step_wanted < -signed'({3'b0, scale})) begin
      step_next = -signed'({1'b0, scale});
    end else if (step_wanted > 6'(step_high)) begin
      step_next = step_high;
    end else begin
      step_next = 4'(step_wanted);
    end
  end

  // The solve stops when r.r, rounded to 2^-28, reaches T at 2^-16. r.r stays below 2^43.
  logic [42:0] residual_half;
  logic [42:0] residual_sum;
  logic [42:0] residual_rounded;

  assign residual_half = (scale == 3'd0) ? 43'd0 : 43'd1 << {scale, 1'b0} >> 1;
  assign residual_sum = dot_sum[42:0] + residual_half;
  assign residual_rounded = residual_sum >> {scale, 1'b0};

  // ---------------------------------------------------------------- CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_IDLE;
      pass <= PASS_IDLE;
      pass_start <= 1'b0;
      tau <= '0;
      ingress_done <= 1'b0;
      div_start <= 1'b0;
      status_valid <= 1'b0;
      egress_count <= '0;
      iterations <= '0;
      first_iteration <= 1'b0;
      converged <= 1'b0;
      zero_divisor <= 1'b0;
      divide_for_alpha <= 1'b0;
    end else begin
      pass_start <= 1'b0;
      div_start <= 1'b0;
      case (state)
        ST_IDLE: begin
          if (region_start) begin
            state <= ST_INGRESS;
            pass <= PASS_I;
            pass_start <= 1'b1;
            tau <= '0;
            ingress_done <= 1'b0;
            iterations <= '0;
            first_iteration <= 1'b1;
            converged <= 1'b0;
            zero_divisor <= 1'b0;
          end
        end
        ST_INGRESS: begin
          if (region_end) begin
            ingress_done <= 1'b1;
            tau <= '0;
          end else if (ingress_done) begin
            tau <= tau + 12'd1;
          end
          if (ingress_done && (tau == 12'(END_I))) begin
            state <= ST_PASS;
            pass <= PASS_R;
            pass_start <= 1'b1;
            tau <= '0;
          end
        end
        ST_PASS: begin
          tau <= tau + 12'd1;
          if (pass_last_cycle) begin
            tau <= '0;
            case (pass)
              PASS_R: begin
                pass <= PASS_A;
                pass_start <= 1'b1;
              end
              PASS_A: begin
                pass <= PASS_B;
                pass_start <= 1'b1;
              end
              PASS_B: begin
                pass <= PASS_C;
                pass_start <= 1'b1;
              end
              PASS_C: begin
                pass <= PASS_D;
                pass_start <= 1'b1;
              end
              PASS_D: begin
                if (first_iteration) begin
                  pass <= PASS_E;
                  pass_start <= 1'b1;
                end else if (rz_old == 48'sd0) begin
                  zero_divisor <= 1'b1;
                  state <= ST_EGRESS;
                  pass <= PASS_O;
                  pass_start <= 1'b1;
                end else begin
                  state <= ST_DIVIDE;
                  div_start <= 1'b1;
                  divide_for_alpha <= 1'b0;
                end
              end
              PASS_E: begin
                if (dot_sum == 48'sd0) begin
                  zero_divisor <= 1'b1;
                  state <= ST_EGRESS;
                  pass <= PASS_O;
                  pass_start <= 1'b1;
                end else begin
                  state <= ST_DIVIDE;
                  div_start <= 1'b1;
                  divide_for_alpha <= 1'b1;
                end
              end
              default: begin
                iterations <= iterations + 6'd1;
                first_iteration <= 1'b0;
                if ({1'b0, residual_rounded} <= {threshold, 12'b0}) begin
                  converged <= 1'b1;
                  state <= ST_EGRESS;
                  pass <= PASS_O;
                end else if ((iterations + 6'd1) == limit) begin
                  state <= ST_EGRESS;
                  pass <= PASS_O;
                end else begin
                  pass <= PASS_A;
                end
                pass_start <= 1'b1;
              end
            endcase
          end
        end
        ST_DIVIDE: begin
          if (div_done) begin
            state <= ST_PASS;
            pass <= divide_for_alpha ? PASS_F : PASS_E;
            pass_start <= 1'b1;
            tau <= '0;
          end
        end
        ST_EGRESS: begin
          status_valid <= 1'b1;
          if (word_issue) begin
            egress_count <= egress_count + 9'd1;
          end
          if (word_issue && (egress_count == 9'd511)) begin
            state <= ST_STATUS;
          end
        end
        default: begin
          if (status_sent) begin
            status_valid <= 1'b0;
            egress_count <= '0;
            state <= ST_IDLE;
            pass <= PASS_IDLE;
          end
        end
      endcase
    end
  end

  // Region settings and results
  always_ff @(posedge clk) begin
    if (state == ST_IDLE && region_start) begin
      limit <= cfg_limit;
      threshold <= cfg_threshold;
    end
    if (region_end) begin
      weight_shift <= leading_zeros[2:0];
      weight_gain <= gain_entry(shifted_wmax[6:0]);
      scale <= {1'b0, region_scale};
      region_short <= flag_short;
      region_long <= flag_long;
    end
    if (pass_last_cycle && (pass == PASS_R || pass == PASS_F)) begin
      residual <= 48'(residual_rounded);
      scale <= 3'(signed'({1'b0, scale}) + step_next);
      read_step <= step_next;
    end
    if (pass_last_cycle && (pass == PASS_D)) begin
      rz <= dot_sum;
    end
    if (pass_last_cycle && (pass == PASS_F)) begin
      rz_old <= rz;
    end
  end

  assign div_num = rz;
  assign div_den = divide_for_alpha ? dot_sum : rz_old;

  // The divisor of alpha is p.q, still held by the dot product accumulator during the division.
  always_ff @(posedge clk) begin
    if (div_done) begin
      scalar_sign <= div_sign;
      scalar_m <= div_m;
      scalar_k <= divide_for_alpha ? div_k : div_k + 8'(read_step);
    end
  end

  assign dot_clear = pass_start;

  assign status_word = {3'b0, flag_long_config, flag_rejected, flag_unknown, region_long, region_short,
                        zero_divisor, converged, iterations, residual};

  // ---------------------------------------------------------------- READ ADDRESS GENERATION
  logic        in_pass;
  logic [11:0] tau_rz;
  logic [11:0] tau_w_e;
  logic [11:0] tau_xr_f;
  assign in_pass = (state == ST_PASS);
  assign tau_rz = tau - 12'(RZ_OFFSET);
  assign tau_w_e = tau - 12'(W_OFFSET_E);
  assign tau_xr_f = tau - 12'(XR_OFFSET_F);

  logic       early_half;
  logic       early_quarter;
  logic       early_full;
  assign early_full = in_pass && (tau < 12'd1024);
  assign early_half = early_full && !tau[0];
  assign early_quarter = early_full && (tau[1:0] == 2'd0);

  // Lane rows: stream index s gives lane s[1:0], line s[8:5] and the group of the word at slot s[4:2] of the line.
  function automatic logic [8:0] row_word_of_lane_stream(input logic [8:0] s);
    row_word_of_lane_stream = {s[8:5], s[1:0], gray_position(s[4:2])};
  endfunction

  // Tiles of pass B: tile word tile_step, the lanes' step, of the tile at slot tau[5:3] of the column holds row
  // {tile_block, tile_row}. Loads swap a step pair where needed so that every tile starts in bank 0 and the reads
  // alternate banks. A step is loaded at most one place early, which keeps the next load of its word behind lane 3.
  // The tag marks the last load of the first tile in passes B and D.
  logic [2:0] tile_block;
  logic [2:0] tile_step;
  logic [2:0] tile_row;
  assign tile_block = gray_position(tau[5:3]);
  assign tile_step = tau[2:0] ^ {2'b0, tau[2] ^ tau[1] ^ tau[7] ^ tile_block[0]};
  assign tile_row = gray_position(tile_step) ^ {3{tile_block[0]}};

  // Tiles of pass D: odd groups load their rows in pairs swapped, for the same bank order.
  logic [2:0] tile_d_row;
  assign tile_d_row = tau[2:0] ^ {2'b0, tau[3]};

  logic [8:0] half_index;
  logic [8:0] rz_index;
  logic [8:0] xr_index;
  logic [7:0] w_index;
  logic [7:0] w_index_e;
  assign half_index = tau[9:1];
  assign rz_index = tau_rz[9:1];
  assign xr_index = tau_xr_f[9:1];
  assign w_index = tau[9:2];
  assign w_index_e = tau_w_e[9:2];

  logic [8:0] r_word;
  logic [8:0] t_word;
  logic [8:0] x_word;

  always_comb begin
    rd_w_req = 1'b0;
    rd_w_addr = w_index;
    rd_r_req = 1'b0;
    rd_r_tag = '0;
    r_word = half_index;
    rd_t_req = 1'b0;
    rd_t_tag = '0;
    t_word = half_index;
    rd_t_bank = t_word[3] ^ t_word[0];
    rd_t_addr = {t_word[8:3], t_word[2:1]};
    rd_p_req = 1'b0;
    rd_x_req = 1'b0;
    x_word = half_index;
    word_issue = 1'b0;
    case (pass)
      PASS_R: begin
        rd_t_req = early_half;
        rd_w_req = early_quarter;
      end
      PASS_A: begin
        rd_r_req = early_half;
        r_word = row_word_of_lane_stream(half_index);
        rd_r_tag = {r_word[0], half_index[1:0], half_index[4:2] == 3'd0};
      end
      PASS_B: begin
        rd_t_req = early_full;
        rd_t_bank = tau[0];
        rd_t_addr = {tile_block, tile_row, tau[9:8]};
        rd_t_tag = {tile_step, tau[9:0] == 10'd7};
      end
      PASS_C: begin
        rd_t_req = early_half;
        rd_t_bank = half_index[0] ^ half_index[6];
        rd_t_addr = {half_index[4:2], half_index[5], half_index[1:0], half_index[8:7]};
        rd_t_tag = {1'b0, half_index[1:0], half_index[4:2] == 3'd0};
      end
      PASS_D: begin
        rd_t_req = early_full;
        rd_t_bank = tau[0];
        rd_t_addr = {tau[9:7], tile_d_row, tau[5:4]};
        rd_t_tag = {tile_d_row, tau[9:0] == 10'd7};
        rd_r_req = in_pass && (tau >= 12'(RZ_OFFSET)) && (tau_rz < 12'd1024) && !tau_rz[0];
        r_word = row_word_of_lane_stream(rz_index);
      end
      PASS_E: begin
        rd_t_req = early_half;
        rd_p_req = early_half && !first_iteration;
        rd_w_req = in_pass && (tau >= 12'(W_OFFSET_E)) && (tau_w_e < 12'd1024) && (tau_w_e[1:0] == 2'd0);
        rd_w_addr = w_index_e;
      end
      PASS_F: begin
        rd_p_req = early_half;
        rd_w_req = early_quarter;
        rd_x_req = in_pass && (tau >= 12'(XR_OFFSET_F)) && (tau_xr_f < 12'd1024) && !tau_xr_f[0];
        rd_r_req = rd_x_req;
        r_word = xr_index;
        x_word = xr_index;
      end
      PASS_O: begin
        word_issue = (state == ST_EGRESS) && can_issue;
        rd_x_req = word_issue;
        x_word = egress_count;
      end
      default: begin
      end
    endcase
    rd_r_bank = r_word[3] ^ r_word[0];
    rd_r_addr = {r_word[8:3], r_word[2:1]};
    rd_p_bank = half_index[3] ^ half_index[0];
    rd_p_addr = {half_index[8:3], half_index[2:1]};
    rd_x_bank = x_word[3] ^ x_word[0];
    rd_x_addr = {x_word[8:3], x_word[2:1]};
  end

endmodule
