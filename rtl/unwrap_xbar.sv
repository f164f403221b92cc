// Bank controllers, read crossbar, transpose tile and write assembly for the nine memories.
module unwrap_xbar
  import unwrap_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  check_enable,
  input  logic [3:0]            pass,
  input  logic                  pass_start,

  // READ REQUESTS
  input  logic                  rd_w_req,
  input  logic [7:0]            rd_w_addr,
  input  logic                  rd_r_req,
  input  logic                  rd_r_bank,
  input  logic [7:0]            rd_r_addr,
  input  logic [3:0]            rd_r_tag,
  input  logic                  rd_t_req,
  input  logic                  rd_t_bank,
  input  logic [7:0]            rd_t_addr,
  input  logic [3:0]            rd_t_tag,
  input  logic                  rd_p_req,
  input  logic                  rd_p_bank,
  input  logic [7:0]            rd_p_addr,
  input  logic                  rd_x_req,
  input  logic                  rd_x_bank,
  input  logic [7:0]            rd_x_addr,

  // INGRESS PIXELS
  input  logic                  pix_valid,
  input  logic [15:0]           pix_phase0,
  input  logic [7:0]            pix_weight0,
  input  logic [15:0]           pix_phase1,
  input  logic [7:0]            pix_weight1,

  // LANES
  output logic [3:0]            lane_in_valid,
  output logic [3:0]            lane_in_first,
  output logic [3:0][15:0]      lane_in_data,
  input  logic [3:0]            lane_word_valid,
  input  logic [3:0][127:0]     lane_word,
  input  logic [3:0][3:0]       lane_word_line,
  input  logic [3:0][2:0]       lane_word_index,

  // STENCIL
  output logic                  st_in_valid,
  output logic                  st_in_first,
  output logic [3:0][15:0]      st_in_v,
  output logic [3:0][7:0]       st_in_w,
  input  logic                  st_out_valid,
  input  logic [3:0][20:0]      st_out_s,
  input  logic [3:0][15:0]      st_out_center,

  // VECTOR UNIT
  output logic                  upd_valid,
  output logic                  upd_op,
  output logic [3:0][15:0]      upd_zp,
  output logic [3:0][15:0]      upd_p,
  output logic [3:0][15:0]      upd_x,
  output logic [3:0][15:0]      upd_r,
  output logic [3:0][20:0]      upd_q,
  input  logic                  upd_out_valid,
  input  logic [3:0][15:0]      upd_p_new,
  input  logic [3:0][15:0]      upd_x_new,
  input  logic [3:0][15:0]      upd_r_new,
  output logic                  dot_valid,
  output logic [1:0]            dot_op,
  output logic [3:0][15:0]      dot_a,
  output logic [3:0][20:0]      dot_b,

  // EGRESS
  output logic                  eg_word_valid,
  output logic [127:0]          eg_word,

  output logic                  wr_overflow
);

  genvar lane;

  // ---------------------------------------------------------------- WRITE REQUESTS
  logic         wr_w_req;
  logic [7:0]   wr_w_addr;
  logic [127:0] wr_w_data;
  logic         wr_r_req;
  logic [8:0]   wr_r_word;
  logic [127:0] wr_r_data;
  logic         wr_t_req;
  logic         wr_t_bank;
  logic [7:0]   wr_t_addr;
  logic [127:0] wr_t_data;
  logic         wr_p_req;
  logic [8:0]   wr_p_word;
  logic [127:0] wr_p_data;
  logic         wr_x_req;
  logic [8:0]   wr_x_word;
  logic [127:0] wr_x_data;

  // Row-major word w: row w[8:3], group w[2:0]; bank (row + group) mod 2, address {row, group[2:1]}.
  logic wr_r_bank;
  logic wr_p_bank;
  logic wr_x_bank;
  assign wr_r_bank = wr_r_word[3] ^ wr_r_word[0];
  assign wr_p_bank = wr_p_word[3] ^ wr_p_word[0];
  assign wr_x_bank = wr_x_word[3] ^ wr_x_word[0];

  // ---------------------------------------------------------------- BANKS
  logic [8:0]        bank_rd_valid;
  logic [8:0][127:0] bank_rd_data;
  logic [8:0]        bank_overflow;

  unwrap_bank u_bank_w (
    .clk (clk), .rst (rst),
    .rd_req (rd_w_req), .rd_addr (rd_w_addr),
    .wr_req (wr_w_req), .wr_addr (wr_w_addr), .wr_data (wr_w_data),
    .rd_valid (bank_rd_valid[0]), .rd_data (bank_rd_data[0]), .wr_overflow (bank_overflow[0])
  );

  unwrap_bank u_bank_r0 (
    .clk (clk), .rst (rst),
    .rd_req (rd_r_req && !rd_r_bank), .rd_addr (rd_r_addr),
    .wr_req (wr_r_req && !wr_r_bank), .wr_addr ({wr_r_word[8:3], wr_r_word[2:1]}), .wr_data (wr_r_data),
    .rd_valid (bank_rd_valid[1]), .rd_data (bank_rd_data[1]), .wr_overflow (bank_overflow[1])
  );

  unwrap_bank u_bank_r1 (
    .clk (clk), .rst (rst),
    .rd_req (rd_r_req && rd_r_bank), .rd_addr (rd_r_addr),
    .wr_req (wr_r_req && wr_r_bank), .wr_addr ({wr_r_word[8:3], wr_r_word[2:1]}), .wr_data (wr_r_data),
    .rd_valid (bank_rd_valid[2]), .rd_data (bank_rd_data[2]), .wr_overflow (bank_overflow[2])
  );

  unwrap_bank u_bank_t0 (
    .clk (clk), .rst (rst),
    .rd_req (rd_t_req && !rd_t_bank), .rd_addr (rd_t_addr),
    .wr_req (wr_t_req && !wr_t_bank), .wr_addr (wr_t_addr), .wr_data (wr_t_data),
    .rd_valid (bank_rd_valid[3]), .rd_data (bank_rd_data[3]), .wr_overflow (bank_overflow[3])
  );

  unwrap_bank u_bank_t1 (
    .clk (clk), .rst (rst),
    .rd_req (rd_t_req && rd_t_bank), .rd_addr (rd_t_addr),
    .wr_req (wr_t_req && wr_t_bank), .wr_addr (wr_t_addr), .wr_data (wr_t_data),
    .rd_valid (bank_rd_valid[4]), .rd_data (bank_rd_data[4]), .wr_overflow (bank_overflow[4])
  );

  unwrap_bank u_bank_p0 (
    .clk (clk), .rst (rst),
    .rd_req (rd_p_req && !rd_p_bank), .rd_addr (rd_p_addr),
    .wr_req (wr_p_req && !wr_p_bank), .wr_addr ({wr_p_word[8:3], wr_p_word[2:1]}), .wr_data (wr_p_data),
    .rd_valid (bank_rd_valid[5]), .rd_data (bank_rd_data[5]), .wr_overflow (bank_overflow[5])
  );

  unwrap_bank u_bank_p1 (
    .clk (clk), .rst (rst),
    .rd_req (rd_p_req && rd_p_bank), .rd_addr (rd_p_addr),
    .wr_req (wr_p_req && wr_p_bank), .wr_addr ({wr_p_word[8:3], wr_p_word[2:1]}), .wr_data (wr_p_data),
    .rd_valid (bank_rd_valid[6]), .rd_data (bank_rd_data[6]), .wr_overflow (bank_overflow[6])
  );

  unwrap_bank u_bank_x0 (
    .clk (clk), .rst (rst),
    .rd_req (rd_x_req && !rd_x_bank), .rd_addr (rd_x_addr),
    .wr_req (wr_x_req && !wr_x_bank), .wr_addr ({wr_x_word[8:3], wr_x_word[2:1]}), .wr_data (wr_x_data),
    .rd_valid (bank_rd_valid[7]), .rd_data (bank_rd_data[7]), .wr_overflow (bank_overflow[7])
  );

  unwrap_bank u_bank_x1 (
    .clk (clk), .rst (rst),
    .rd_req (rd_x_req && rd_x_bank), .rd_addr (rd_x_addr),
    .wr_req (wr_x_req && wr_x_bank), .wr_addr ({wr_x_word[8:3], wr_x_word[2:1]}), .wr_data (wr_x_data),
    .rd_valid (bank_rd_valid[8]), .rd_data (bank_rd_data[8]), .wr_overflow (bank_overflow[8])
  );

  assign wr_overflow = |bank_overflow;

  // ---------------------------------------------------------------- TAG PIPELINE
  // Tags follow each read through the address register, the macro and the capture register.
  logic [2:0][3:0] r_tag_pipe;
  logic [2:0][3:0] t_tag_pipe;

  always_ff @(posedge clk) begin
    r_tag_pipe[0] <= rd_r_tag;
    r_tag_pipe[1] <= r_tag_pipe[0];
    r_tag_pipe[2] <= r_tag_pipe[1];
    t_tag_pipe[0] <= rd_t_tag;
    t_tag_pipe[1] <= t_tag_pipe[0];
    t_tag_pipe[2] <= t_tag_pipe[1];
  end

  // ---------------------------------------------------------------- CROSSBAR REGISTERS (stage 3)
  logic         cross_w_valid;
  logic         cross_r_valid;
  logic         cross_t_valid;
  logic         cross_p_valid;
  logic         cross_x_valid;
  logic [127:0] cross_w;
  logic [127:0] cross_r;
  logic [127:0] cross_t;
  logic [127:0] cross_p;
  logic [127:0] cross_x;
  logic [3:0]   cross_r_tag;
  logic [3:0]   cross_t_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      cross_w_valid <= 1'b0;
      cross_r_valid <= 1'b0;
      cross_t_valid <= 1'b0;
      cross_p_valid <= 1'b0;
      cross_x_valid <= 1'b0;
    end else begin
      cross_w_valid <= bank_rd_valid[0];
      cross_r_valid <= bank_rd_valid[1] || bank_rd_valid[2];
      cross_t_valid <= bank_rd_valid[3] || bank_rd_valid[4];
      cross_p_valid <= bank_rd_valid[5] || bank_rd_valid[6];
      cross_x_valid <= bank_rd_valid[7] || bank_rd_valid[8];
    end
  end

  always_ff @(posedge clk) begin
    cross_w <= bank_rd_data[0];
    cross_r <= bank_rd_valid[2] ? bank_rd_data[2] : bank_rd_data[1];
    cross_t <= bank_rd_valid[4] ? bank_rd_data[4] : bank_rd_data[3];
    cross_p <= bank_rd_valid[6] ? bank_rd_data[6] : bank_rd_data[5];
    cross_x <= bank_rd_valid[8] ? bank_rd_data[8] : bank_rd_data[7];
    cross_r_tag <= r_tag_pipe[2];
    cross_t_tag <= t_tag_pipe[2];
  end

  // ---------------------------------------------------------------- DESTINATIONS (stage 4)
  logic pass_lanes_from_r;
  logic pass_lanes_from_t;
  logic pass_tile;
  assign pass_lanes_from_r = (pass == PASS_A);
  assign pass_lanes_from_t = (pass == PASS_C);
  assign pass_tile = (pass == PASS_B) || (pass == PASS_D);

  // Lane word registers
  logic [3:0][7:0][15:0] lane_word_in;
  logic [3:0]        lane_word_in_first;
  logic [3:0]        lane_word_take;

  for (lane = 0; lane < 4; lane++) begin : g_lane_word
    logic from_r;
    logic from_t;
    assign from_r = pass_lanes_from_r && cross_r_valid && (cross_r_tag[2:1] == lane);
    assign from_t = pass_lanes_from_t && cross_t_valid && (cross_t_tag[2:1] == lane);
    assign lane_word_take[lane] = from_r || from_t;

    always_ff @(posedge clk) begin
      if (from_r) begin
        lane_word_in[lane] <= cross_r;
        lane_word_in_first[lane] <= cross_r_tag[0];
      end else if (from_t) begin
        lane_word_in[lane] <= cross_t;
        lane_word_in_first[lane] <= cross_t_tag[0];
      end
    end
  end

  // Transpose tile
  logic [7:0][127:0] tile;
  logic              tile_start;

  always_ff @(posedge clk) begin
    if (pass_tile && cross_t_valid) begin
      tile[cross_t_tag[3:1]] <= cross_t;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_start <= 1'b0;
    end else begin
      tile_start <= pass_tile && cross_t_valid && cross_t_tag[0];
    end
  end

  // Raster word registers
  logic         raster_x_load;
  logic         raster_r_take;
  logic         raster_t_take;
  logic [3:0][31:0] raster_w;
  logic [127:0] raster_r;
  logic [127:0] raster_t;
  logic [127:0] raster_p;
  logic [127:0] raster_x;

  assign raster_r_take = cross_r_valid && !pass_lanes_from_r;
  assign raster_t_take = cross_t_valid && !pass_lanes_from_t && !pass_tile;

  always_ff @(posedge clk) begin
    if (rst) begin
      raster_x_load <= 1'b0;
    end else begin
      raster_x_load <= cross_x_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cross_w_valid) begin
      raster_w <= cross_w;
    end
    if (cross_r_valid) begin
      raster_r <= cross_r;
    end
    if (cross_t_valid) begin
      raster_t <= cross_t;
    end
    if (cross_p_valid) begin
      raster_p <= cross_p;
    end
    if (cross_x_valid) begin
      raster_x <= cross_x;
    end
  end

  assign eg_word_valid = raster_x_load && (pass == PASS_O);
  assign eg_word = raster_x;

  // ---------------------------------------------------------------- LANE INPUTS (stage 5)
  // Tile lanes start two cycles apart, so one tile of eight words serves all four lanes.
  logic [6:0] tile_start_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_start_delay <= '0;
    end else begin
      tile_start_delay <= {tile_start_delay[5:0], tile_start};
    end
  end

  for (lane = 0; lane < 4; lane++) begin : g_lane_input
    logic [3:0]  word_left;
    logic [2:0]  word_index;
    logic        tile_active;
    logic [9:0]  tile_count;
    logic        tile_go;
    logic [7:0][15:0] tile_column;
    logic [15:0]      tile_sample;

    assign tile_go = (lane == 0) ? tile_start : tile_start_delay[2 * lane - 1];

    // Each lane reads one of two fields of every tile word: select the field first, then the word.
    always_comb begin
      for (int u = 0; u < 8; u++) begin
        tile_column[u] = tile_count[6] ? tile[u][16 * (lane + 4) +: 16] : tile[u][16 * lane +: 16];
      end
    end

    assign tile_sample = tile_column[tile_count[2:0]];

    always_ff @(posedge clk) begin
      if (rst || pass_start) begin
        word_left <= '0;
        word_index <= '0;
        tile_active <= 1'b0;
        tile_count <= '0;
      end else begin
        if (lane_word_take[lane]) begin
          word_left <= 4'd8;
          word_index <= '0;
        end else if (word_left != 0) begin
          word_left <= word_left - 4'd1;
          word_index <= word_index + 3'd1;
        end
        if (tile_go) begin
          tile_active <= 1'b1;
          tile_count <= 10'd1;
        end else if (tile_active) begin
          tile_active <= (tile_count != 10'd1023);
          tile_count <= tile_count + 10'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_in_valid[lane] <= 1'b0;
        lane_in_first[lane] <= 1'b0;
      end else begin
        lane_in_valid[lane] <= (word_left != 0) || tile_go || tile_active;
        lane_in_first[lane] <= ((word_left != 0) && (word_index == 0) && lane_word_in_first[lane])
                             || tile_go
                             || (tile_active && (tile_count[5:0] == 6'd0));
      end
    end

    always_ff @(posedge clk) begin
      if (word_left != 0) begin
        lane_in_data[lane] <= lane_word_in[lane][word_index];
      end else if (tile_go) begin
        lane_in_data[lane] <= tile[0][16 * (lane) +: 16];
      end else begin
        lane_in_data[lane] <= tile_sample;
      end
    end
  end

  // ---------------------------------------------------------------- RASTER INPUTS (stage 5)
  logic [1:0]       half_r_left;
  logic [1:0]       half_t_left;
  logic [1:0]       half_p_left;
  logic [1:0]       half_x_left;
  logic [2:0]       quarter_w_left;
  logic             half_r_valid;
  logic             half_t_valid;
  logic             half_p_valid;
  logic             half_x_valid;
  logic             quarter_w_valid;
  logic [3:0][15:0] half_r;
  logic [3:0][15:0] half_t;
  logic [3:0][15:0] half_p;
  logic [3:0][15:0] half_x;
  logic [3:0][7:0]  quarter_w;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_r_left <= '0;
      half_t_left <= '0;
      half_p_left <= '0;
      half_x_left <= '0;
      quarter_w_left <= '0;
      half_r_valid <= 1'b0;
      half_t_valid <= 1'b0;
      half_p_valid <= 1'b0;
      half_x_valid <= 1'b0;
      quarter_w_valid <= 1'b0;
    end else begin
      half_r_left <= raster_r_take ? 2'd2 : half_r_left - {1'b0, half_r_left != 0};
      half_t_left <= raster_t_take ? 2'd2 : half_t_left - {1'b0, half_t_left != 0};
      half_p_left <= cross_p_valid ? 2'd2 : half_p_left - {1'b0, half_p_left != 0};
      half_x_left <= cross_x_valid ? 2'd2 : half_x_left - {1'b0, half_x_left != 0};
      quarter_w_left <= cross_w_valid ? 3'd4 : quarter_w_left - {2'b0, quarter_w_left != 0};
      half_r_valid <= half_r_left != 0;
      half_t_valid <= half_t_left != 0;
      half_p_valid <= half_p_left != 0;
      half_x_valid <= half_x_left != 0;
      quarter_w_valid <= quarter_w_left != 0;
    end
  end

  // A register that was just loaded holds its word; the half or quarter in use follows from the count left.
  always_ff @(posedge clk) begin
    half_r <= half_r_left[0] ? raster_r[127:64] : raster_r[63:0];
    half_t <= half_t_left[0] ? raster_t[127:64] : raster_t[63:0];
    half_p <= half_p_left[0] ? raster_p[127:64] : raster_p[63:0];
    half_x <= half_x_left[0] ? raster_x[127:64] : raster_x[63:0];
    quarter_w <= raster_w[2'(3'd4 - quarter_w_left)];
  end

  // ---------------------------------------------------------------- CONSUMER ROUTING
  logic pass_r;
  logic pass_d;
  logic pass_e;
  logic pass_f;
  assign pass_r = (pass == PASS_R);
  assign pass_d = (pass == PASS_D);
  assign pass_e = (pass == PASS_E);
  assign pass_f = (pass == PASS_F);

  logic stencil_started;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      stencil_started <= 1'b0;
    end else if (st_in_valid) begin
      stencil_started <= 1'b1;
    end
  end

  always_comb begin
    st_in_w = quarter_w;
    if (pass_e) begin
      st_in_valid = upd_out_valid;
      st_in_v = upd_p_new;
    end else if (pass_f) begin
      st_in_valid = half_p_valid;
      st_in_v = half_p;
    end else begin
      st_in_valid = pass_r && half_t_valid;
      st_in_v = half_t;
    end
    st_in_first = st_in_valid && !stencil_started;
  end

  always_comb begin
    if (pass_f) begin
      upd_valid = st_out_valid;
      upd_op = UPD_XR;
    end else begin
      upd_valid = pass_e && half_t_valid;
      upd_op = UPD_P;
    end
    upd_zp = half_t;
    upd_p = pass_f ? st_out_center : half_p;
    upd_x = half_x;
    upd_r = half_r;
    upd_q = st_out_s;
  end

  // z words of pass D meet their r words: each lane's word is used for two cycles, one half a cycle.
  logic       dz_valid;
  logic       dz_half;
  logic [1:0] dz_lane;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      dz_valid <= 1'b0;
      dz_half <= 1'b0;
      dz_lane <= '0;
    end else if (pass_d && (lane_word_valid != 4'b0)) begin
      dz_valid <= 1'b1;
      dz_half <= 1'b0;
      dz_lane <= lane_word_valid[1] ? 2'd1 : lane_word_valid[2] ? 2'd2 : lane_word_valid[3] ? 2'd3 : 2'd0;
    end else if (dz_valid && !dz_half) begin
      dz_half <= 1'b1;
    end else begin
      dz_valid <= 1'b0;
      dz_half <= 1'b0;
    end
  end

  logic [63:0] dz_data;
  assign dz_data = dz_half ? lane_word[dz_lane][127:64] : lane_word[dz_lane][63:0];

  always_comb begin
    dot_valid = 1'b0;
    dot_op = DOT_RR;
    for (int i = 0; i < 4; i++) begin
      dot_a[i] = upd_r_new[i];
      dot_b[i] = {{5{dz_data[16 * i + 15]}}, dz_data[16 * i +: 16]};
    end
    if (pass_r) begin
      dot_valid = st_out_valid;
      for (int i = 0; i < 4; i++) begin
        dot_a[i] = st_out_s[i][15:0];
      end
    end else if (pass_d) begin
      dot_valid = dz_valid;
      dot_op = DOT_RZ;
      dot_a = half_r;
    end else if (pass_e) begin
      dot_valid = st_out_valid;
      dot_op = DOT_PQ;
      dot_a = st_out_center;
      dot_b = st_out_s;
    end else if (pass_f) begin
      dot_valid = upd_out_valid;
    end
  end

  // ---------------------------------------------------------------- WRITE ASSEMBLY
  // Raster words: two cycles of four pixels each.
  logic             asm_r_half;
  logic             asm_p_half;
  logic             asm_x_half;
  logic [63:0]      asm_r_low;
  logic [63:0]      asm_p_low;
  logic [63:0]      asm_x_low;
  logic             asm_r_valid;
  logic [3:0][15:0] asm_r_in;

  assign asm_r_valid = pass_f ? upd_out_valid : (pass_r && st_out_valid);

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      asm_r_in[i] = pass_f ? upd_r_new[i] : st_out_s[i][15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      asm_r_half <= 1'b0;
      asm_p_half <= 1'b0;
      asm_x_half <= 1'b0;
    end else begin
      if (asm_r_valid) begin
        asm_r_half <= !asm_r_half;
      end
      if (pass_e && upd_out_valid) begin
        asm_p_half <= !asm_p_half;
      end
      if (pass_f && upd_out_valid) begin
        asm_x_half <= !asm_x_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (asm_r_valid && !asm_r_half) begin
      asm_r_low <= asm_r_in;
    end
    if (upd_out_valid && !asm_p_half) begin
      asm_p_low <= upd_p_new;
    end
    if (upd_out_valid && !asm_x_half) begin
      asm_x_low <= upd_x_new;
    end
  end

  // Ingress words: four beats of phase, eight beats of weight.
  logic [10:0] beat_count;
  logic [2:0][31:0] phase_low;
  logic [6:0][15:0] weight_low;
  logic        ingress_pass;
  logic        beat;
  assign ingress_pass = (pass == PASS_I);
  assign beat = ingress_pass && pix_valid;

  always_ff @(posedge clk) begin
    if (rst || (pass == PASS_IDLE)) begin
      beat_count <= '0;
    end else if (beat) begin
      beat_count <= beat_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (beat && (beat_count[1:0] != 2'd3)) begin
      phase_low[beat_count[1:0]] <= {pix_phase1, pix_phase0};
    end
    if (beat && (beat_count[2:0] != 3'd7)) begin
      weight_low[beat_count[2:0]] <= {pix_weight1, pix_weight0};
    end
  end

  // Write request registers
  logic [3:0] lane_write;
  logic [1:0] lane_write_index;
  logic [3:0] lane_line;
  logic [2:0] lane_word_number;
  logic       lane_columns;

  assign lane_write = lane_word_valid & {4{pass == PASS_A || pass_tile || pass == PASS_C}};
  assign lane_write_index = lane_write[1] ? 2'd1 : lane_write[2] ? 2'd2 : lane_write[3] ? 2'd3 : 2'd0;
  assign lane_line = lane_word_line[lane_write_index];
  assign lane_word_number = lane_word_index[lane_write_index];
  assign lane_columns = (pass == PASS_B) || (pass == PASS_C);

  logic [5:0] lane_row;
  logic [2:0] lane_group;
  assign lane_row = lane_columns ? {lane_word_number, lane_line[0], lane_write_index} : {lane_line, lane_write_index};
  assign lane_group = lane_columns ? lane_line[3:1] : lane_word_number;

  logic ingress_t_word;
  logic ingress_w_word;
  assign ingress_t_word = beat && (beat_count[1:0] == 2'd3);
  assign ingress_w_word = beat && (beat_count[2:0] == 3'd7);

  logic [8:0] count_r;
  logic [8:0] count_p;
  logic [8:0] count_x;

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_w_req <= 1'b0;
      wr_r_req <= 1'b0;
      wr_t_req <= 1'b0;
      wr_p_req <= 1'b0;
      wr_x_req <= 1'b0;
    end else begin
      wr_w_req <= ingress_w_word;
      wr_r_req <= asm_r_valid && asm_r_half;
      wr_t_req <= (lane_write != 4'b0) || ingress_t_word;
      wr_p_req <= (pass_e && upd_out_valid && asm_p_half) || ingress_t_word;
      wr_x_req <= (pass_f && upd_out_valid && asm_x_half) || ingress_t_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      count_r <= '0;
      count_p <= '0;
      count_x <= '0;
    end else begin
      if (wr_r_req) begin
        count_r <= count_r + 9'd1;
      end
      if (wr_p_req) begin
        count_p <= count_p + 9'd1;
      end
      if (wr_x_req) begin
        count_x <= count_x + 9'd1;
      end
    end
  end

  assign wr_r_word = count_r;
  assign wr_p_word = count_p;
  assign wr_x_word = count_x;

  always_ff @(posedge clk) begin
    if (ingress_w_word) begin
      wr_w_addr <= beat_count[10:3];
      wr_w_data <= {pix_weight1, pix_weight0, weight_low};
    end
    if (asm_r_valid && asm_r_half) begin
      wr_r_data <= {asm_r_in, asm_r_low};
    end
    if (ingress_t_word) begin
      wr_t_bank <= beat_count[5] ^ beat_count[2];
      wr_t_addr <= {beat_count[10:5], beat_count[4:3]};
      wr_t_data <= {pix_phase1, pix_phase0, phase_low};
    end else if (lane_write != 4'b0) begin
      wr_t_bank <= lane_row[0] ^ lane_group[0];
      wr_t_addr <= {lane_row, lane_group[2:1]};
      wr_t_data <= lane_word[lane_write_index];
    end
    if (ingress_t_word) begin
      wr_p_data <= '0;
      wr_x_data <= '0;
    end else begin
      if (upd_out_valid && asm_p_half) begin
        wr_p_data <= {upd_p_new, asm_p_low};
      end
      if (upd_out_valid && asm_x_half) begin
        wr_x_data <= {upd_x_new, asm_x_low};
      end
    end
  end

  // ---------------------------------------------------------------- CHECKS
  // Bank read latency: a lane input follows its read request by exactly five register stages.
  for (lane = 0; lane < 4; lane++) begin : g_latency_check
    bank_latency: assert property (@(posedge clk) disable iff (rst || !check_enable || pass_start)
      $past(rd_r_req && pass_lanes_from_r && (rd_r_tag[2:1] == lane), READ_TO_INPUT) |-> lane_in_valid[lane]);
  end

  one_lane_write: assert property (@(posedge clk) disable iff (rst || !check_enable)
    $onehot0(lane_write));

  no_write_overflow: assert property (@(posedge clk) disable iff (rst || !check_enable)
    !wr_overflow);

  dot_alignment: assert property (@(posedge clk) disable iff (rst || !check_enable)
    (pass_d && dz_valid) |-> half_r_valid);

  update_alignment: assert property (@(posedge clk) disable iff (rst || !check_enable)
    (pass_f && st_out_valid) |-> (half_x_valid && half_r_valid));

endmodule
