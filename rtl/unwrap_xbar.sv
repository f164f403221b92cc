// Bank controllers, read crossbar, transpose tile and write assembly for the nine memories.
module unwrap_xbar
  import unwrap_pkg::*;
(
  input  logic                  clk,
  input  logic                  ungated_clk,  // clk before the crossbar's gate
  input  logic                  clock_enable, // the crossbar's gate enable
  input  logic                  rst,
  input  logic                  test_enable,
  input  logic                  check_enable,
  input  logic [3:0]            pass,
  input  logic                  pass_start,
  input  logic signed [3:0]     read_step,    // scale step of r reads, -6 to 6
  output logic [25:0]           r_magnitude,  // OR of the magnitude bits of the r written in this pass
  output logic [14:0]           p_magnitude,  // OR of the magnitude bits of the p written in the last pass E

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
  input  logic [3:0][29:0]      st_out_s,
  input  logic [3:0][16:0]      st_out_square, // r.r's operands of pass R
  input  logic [3:0][15:0]      st_out_center,

  // VECTOR UNIT
  output logic                  upd_valid,
  output logic                  upd_op,
  output logic [3:0][15:0]      upd_zp,
  output logic [3:0][15:0]      upd_p,
  output logic [3:0][15:0]      upd_x,
  output logic [3:0][15:0]      upd_r,        // stored words
  output logic [3:0][29:0]      upd_q,
  input  logic                  upd_out_valid,
  input  logic [3:0][15:0]      upd_p_new,
  input  logic [3:0][15:0]      upd_x_new,
  input  logic [3:0][26:0]      upd_r_new,
  input  logic [3:0][16:0]      upd_r_square,  // r.r's operands of pass F
  output logic                  dot_valid,
  output logic [1:0]            dot_op,
  output logic [3:0][15:0]      dot_a,
  output logic [3:0]            dot_round,
  output logic [3:0][29:0]      dot_b,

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
    .clk (clk), .ungated_clk (ungated_clk), .clock_enable (clock_enable), .rst (rst),
    .test_enable (test_enable), .check_enable (check_enable),
    .rd_req (rd_w_req), .rd_addr (rd_w_addr),
    .wr_req (wr_w_req), .wr_addr (wr_w_addr), .wr_data (wr_w_data),
    .rd_valid (bank_rd_valid[0]), .rd_data (bank_rd_data[0]), .wr_overflow (bank_overflow[0])
  );

  unwrap_bank u_bank_r0 (
    .clk (clk), .ungated_clk (ungated_clk), .clock_enable (clock_enable), .rst (rst),
    .test_enable (test_enable), .check_enable (check_enable),
    .rd_req (rd_r_req && !rd_r_bank), .rd_addr (rd_r_addr),
    .wr_req (wr_r_req && !wr_r_bank), .wr_addr ({wr_r_word[8:3], wr_r_word[2:1]}), .wr_data (wr_r_data),
    .rd_valid (bank_rd_valid[1]), .rd_data (bank_rd_data[1]), .wr_overflow (bank_overflow[1])
  );

  unwrap_bank u_bank_r1 (
    .clk (clk), .ungated_clk (ungated_clk), .clock_enable (clock_enable), .rst (rst),
    .test_enable (test_enable), .check_enable (check_enable),
    .rd_req (rd_r_req && rd_r_bank), .rd_addr (rd_r_addr),
    .wr_req (wr_r_req && wr_r_bank), .wr_addr ({wr_r_word[8:3], wr_r_word[2:1]}), .wr_data (wr_r_data),
    .rd_valid (bank_rd_valid[2]), .rd_data (bank_rd_data[2]), .wr_overflow (bank_overflow[2])
  );

  unwrap_bank #(.WRITE_BUFFER(1'b1)) u_bank_t0 (
    .clk (clk), .ungated_clk (ungated_clk), .clock_enable (clock_enable), .rst (rst),
    .test_enable (test_enable), .check_enable (check_enable),
    .rd_req (rd_t_req && !rd_t_bank), .rd_addr (rd_t_addr),
    .wr_req (wr_t_req && !wr_t_bank), .wr_addr (wr_t_addr), .wr_data (wr_t_data),
    .rd_valid (bank_rd_valid[3]), .rd_data (bank_rd_data[3]), .wr_overflow (bank_overflow[3])
  );

  unwrap_bank #(.WRITE_BUFFER(1'b1)) u_bank_t1 (
    .clk (clk), .ungated_clk (ungated_clk), .clock_enable (clock_enable), .rst (rst),
    .test_enable (test_enable), .check_enable (check_enable),
    .rd_req (rd_t_req && rd_t_bank), .rd_addr (rd_t_addr),
    .wr_req (wr_t_req && wr_t_bank), .wr_addr (wr_t_addr), .wr_data (wr_t_data),
    .rd_valid (bank_rd_valid[4]), .rd_data (bank_rd_data[4]), .wr_overflow (bank_overflow[4])
  );

  unwrap_bank u_bank_p0 (
    .clk (clk), .ungated_clk (ungated_clk), .clock_enable (clock_enable), .rst (rst),
    .test_enable (test_enable), .check_enable (check_enable),
    .rd_req (rd_p_req && !rd_p_bank), .rd_addr (rd_p_addr),
    .wr_req (wr_p_req && !wr_p_bank), .wr_addr ({wr_p_word[8:3], wr_p_word[2:1]}), .wr_data (wr_p_data),
    .rd_valid (bank_rd_valid[5]), .rd_data (bank_rd_data[5]), .wr_overflow (bank_overflow[5])
  );

  unwrap_bank u_bank_p1 (
    .clk (clk), .ungated_clk (ungated_clk), .clock_enable (clock_enable), .rst (rst),
    .test_enable (test_enable), .check_enable (check_enable),
    .rd_req (rd_p_req && rd_p_bank), .rd_addr (rd_p_addr),
    .wr_req (wr_p_req && wr_p_bank), .wr_addr ({wr_p_word[8:3], wr_p_word[2:1]}), .wr_data (wr_p_data),
    .rd_valid (bank_rd_valid[6]), .rd_data (bank_rd_data[6]), .wr_overflow (bank_overflow[6])
  );

  unwrap_bank u_bank_x0 (
    .clk (clk), .ungated_clk (ungated_clk), .clock_enable (clock_enable), .rst (rst),
    .test_enable (test_enable), .check_enable (check_enable),
    .rd_req (rd_x_req && !rd_x_bank), .rd_addr (rd_x_addr),
    .wr_req (wr_x_req && !wr_x_bank), .wr_addr ({wr_x_word[8:3], wr_x_word[2:1]}), .wr_data (wr_x_data),
    .rd_valid (bank_rd_valid[7]), .rd_data (bank_rd_data[7]), .wr_overflow (bank_overflow[7])
  );

  unwrap_bank u_bank_x1 (
    .clk (clk), .ungated_clk (ungated_clk), .clock_enable (clock_enable), .rst (rst),
    .test_enable (test_enable), .check_enable (check_enable),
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

  // Each word register takes a word only in a cycle with a read of its vector, so its clock is gated by the read.
  logic [4:0] cross_load;
  logic [4:0] cross_clk;

  assign cross_load[0] = bank_rd_valid[0];
  assign cross_load[1] = bank_rd_valid[1] || bank_rd_valid[2];
  assign cross_load[2] = bank_rd_valid[3] || bank_rd_valid[4];
  assign cross_load[3] = bank_rd_valid[5] || bank_rd_valid[6];
  assign cross_load[4] = bank_rd_valid[7] || bank_rd_valid[8];

  for (genvar vector = 0; vector < 5; vector++) begin : g_cross_gate
    clock_gate u_cg (
      .clk         (ungated_clk),
      .enable      (clock_enable && cross_load[vector]),
      .test_enable (test_enable),
      .gated_clk   (cross_clk[vector])
    );
  end

  always_ff @(posedge cross_clk[0]) begin
    cross_w <= bank_rd_data[0];
  end

  always_ff @(posedge cross_clk[1]) begin
    cross_r <= bank_rd_valid[2] ? bank_rd_data[2] : bank_rd_data[1];
    cross_r_tag <= r_tag_pipe[2];
  end

  always_ff @(posedge cross_clk[2]) begin
    cross_t <= bank_rd_valid[4] ? bank_rd_data[4] : bank_rd_data[3];
    cross_t_tag <= t_tag_pipe[2];
  end

  always_ff @(posedge cross_clk[3]) begin
    cross_p <= bank_rd_valid[6] ? bank_rd_data[6] : bank_rd_data[5];
  end

  always_ff @(posedge cross_clk[4]) begin
    cross_x <= bank_rd_valid[8] ? bank_rd_data[8] : bank_rd_data[7];
  end

  // r as the transform and r.z read it: the stored word {c, m} is worth m << 2c, taken to 2^-(14 + h) with one
  // rounding by 7 - step - 2c, which is -13 to 13, and saturated to 16 bits. A step leaves at most 21 magnitude
  // bits, so the result fits unless the step was held at -h.
  function automatic logic [15:0] transform_pixel(input logic [15:0] word, input logic signed [3:0] step);
    logic [4:0]         amount;     // 13 more than the right shift
    logic signed [26:0] placed;     // m << 13, over a round bit
    logic signed [26:0] shifted;
    logic [26:0]        below;
    logic               up;
    logic signed [25:0] floor;
    amount = 5'd20 - 5'(step) - 5'({word[15:13], 1'b0});
    placed = 27'($signed(word[12:0])) <<< 14;
    shifted = placed >>> amount;
    below = placed & ~(27'h7ffffff << amount);
    up = shifted[0] & (!word[12] | (below != 0));
    floor = shifted[26:1];
    if (floor > 26'sd32767 || (floor == 26'sd32767 && up)) begin
      return 16'h7fff;
    end
    if (floor < -26'sd32768) begin
      return 16'h8000;
    end
    return floor[15:0] + 16'(up);
  endfunction

  logic [127:0] cross_r_transform;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      cross_r_transform[16 * i +: 16] = transform_pixel(cross_r[16 * i +: 16], read_step);
    end
  end

  // ---------------------------------------------------------------- DESTINATIONS (stage 4)
  logic pass_lanes_from_r;
  logic pass_lanes_from_t;
  logic pass_tile;
  assign pass_lanes_from_r = (pass == PASS_A);
  assign pass_lanes_from_t = (pass == PASS_C);
  assign pass_tile = (pass == PASS_B) || (pass == PASS_D);

  logic pass_r;
  logic pass_d;
  logic pass_e;
  logic pass_f;
  assign pass_r = (pass == PASS_R);
  assign pass_d = (pass == PASS_D);
  assign pass_e = (pass == PASS_E);
  assign pass_f = (pass == PASS_F);

  // Lane word registers
  logic [3:0][7:0][15:0] lane_word_in;
  logic [3:0]        lane_word_in_first;
  logic [3:0]        lane_word_in_odd;
  logic [3:0]        lane_word_take;

  for (lane = 0; lane < 4; lane++) begin : g_lane_word
    logic from_r;
    logic from_t;
    assign from_r = pass_lanes_from_r && cross_r_valid && (cross_r_tag[2:1] == lane);
    assign from_t = pass_lanes_from_t && cross_t_valid && (cross_t_tag[2:1] == lane);
    assign lane_word_take[lane] = from_r || from_t;

    logic             word_clk;
    logic [7:0][15:0] word;
    logic             word_first;
    logic             word_odd;

    clock_gate u_cg (
      .clk         (ungated_clk),
      .enable      (clock_enable && lane_word_take[lane]),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (from_r) begin
        word <= cross_r_transform;
        word_first <= cross_r_tag[0];
        word_odd <= cross_r_tag[3];
      end else begin
        word <= cross_t;
        word_first <= cross_t_tag[0];
        word_odd <= cross_t_tag[3];
      end
    end

    assign lane_word_in[lane] = word;
    assign lane_word_in_first[lane] = word_first;
    assign lane_word_in_odd[lane] = word_odd;
  end

  // Transpose tile
  // Two sets of eight words. Tile n of a pass goes to set n mod 2, so the lanes read one tile while the next one
  // loads. The sequencer marks the last load of the first tile, and lane 0 starts the pass on the next cycle.
  logic [1:0][7:0][127:0] tile;
  logic                   tile_start;
  logic                   tile_load;
  logic [3:0]             tile_loads;   // loads so far in the pass
  logic                   tile_load_set;

  assign tile_load = pass_tile && cross_t_valid;
  assign tile_load_set = tile_loads[3];

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      tile_loads <= '0;
    end else if (tile_load) begin
      tile_loads <= tile_loads + 4'd1;
    end
  end

  for (genvar set = 0; set < 2; set++) begin : g_tile_set
    for (genvar word = 0; word < 8; word++) begin : g_tile_word
      logic         word_clk;
      logic [127:0] tile_word;

      clock_gate u_cg (
        .clk         (ungated_clk),
        .enable      (clock_enable && tile_load && (tile_load_set == set) && (cross_t_tag[3:1] == word)),
        .test_enable (test_enable),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        tile_word <= cross_t;
      end

      assign tile[set][word] = tile_word;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_start <= 1'b0;
    end else begin
      tile_start <= tile_load && cross_t_tag[0];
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

  logic [4:0] raster_load;
  logic [4:0] raster_clk;

  assign raster_load = {cross_x_valid, cross_p_valid, cross_t_valid, cross_r_valid, cross_w_valid};

  for (genvar vector = 0; vector < 5; vector++) begin : g_raster_gate
    clock_gate u_cg (
      .clk         (ungated_clk),
      .enable      (clock_enable && raster_load[vector]),
      .test_enable (test_enable),
      .gated_clk   (raster_clk[vector])
    );
  end

  always_ff @(posedge raster_clk[0]) begin
    raster_w <= cross_w;
  end

  // Pass D takes r as the transform reads it, pass F the stored words.
  always_ff @(posedge raster_clk[1]) begin
    raster_r <= pass_d ? cross_r_transform : cross_r;
  end

  always_ff @(posedge raster_clk[2]) begin
    raster_t <= cross_t;
  end

  always_ff @(posedge raster_clk[3]) begin
    raster_p <= cross_p;
  end

  always_ff @(posedge raster_clk[4]) begin
    raster_x <= cross_x;
  end

  assign eg_word_valid = raster_x_load && (pass == PASS_O);
  assign eg_word = raster_x;

  // ---------------------------------------------------------------- LANE INPUTS (stage 5)
  // Tile lanes start two cycles apart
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
    logic [2:0]  word_field;
    logic        tile_active;
    logic [9:0]  tile_count;
    logic        tile_go;
    logic [7:0][15:0] tile_column;
    logic [15:0]      tile_sample;

    assign tile_go = (lane == 0) ? tile_start : tile_start_delay[2 * lane - 1];

    // Each lane reads one of two fields of every tile word: select the field first, then the set, then the word.
    always_comb begin
      for (int u = 0; u < 8; u++) begin
        tile_column[u] = tile_count[3]
                       ? (tile_count[6] ? tile[1][u][16 * (lane + 4) +: 16] : tile[1][u][16 * lane +: 16])
                       : (tile_count[6] ? tile[0][u][16 * (lane + 4) +: 16] : tile[0][u][16 * lane +: 16]);
      end
    end

    assign tile_sample = tile_column[tile_count[2:0]];

    // Pass A feeds each line in Gray-code order. The fields of a word go out in Gray order, inverted in a word of
    // an odd group (tag bit 3). Tile word i holds every lane's step i of the tile.
    assign word_field = pass_lanes_from_r ? gray_position(word_index) ^ {3{lane_word_in_odd[lane]}} : word_index;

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
        lane_in_data[lane] <= lane_word_in[lane][word_field];
      end else if (tile_go) begin
        lane_in_data[lane] <= tile[0][0][16 * lane +: 16];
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

  // z words of pass D meet their r words. Each z word is read from the write data register of t, one half a
  // cycle, in the two cycles after the lane gave it. The next lane word comes two cycles after this one at the
  // earliest, so the register still holds it.
  logic dz_valid;
  logic dz_half;

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      dz_valid <= 1'b0;
      dz_half <= 1'b0;
    end else if (pass_d && (lane_word_valid != 4'b0)) begin
      dz_valid <= 1'b1;
      dz_half <= 1'b0;
    end else if (dz_valid && !dz_half) begin
      dz_half <= 1'b1;
    end else begin
      dz_valid <= 1'b0;
      dz_half <= 1'b0;
    end
  end

  logic [63:0] dz_data;
  assign dz_data = dz_half ? wr_t_data[127:64] : wr_t_data[63:0];

  // r written in passes R and F, before its code. r.r squares sat16(rnd(v, 7)), which the stencil and the update
  // give with each r as the floor of v / 2^7, saturated to 16 bits, and a round bit, so that neither an adder nor
  // the saturation stands ahead of the dot unit's multipliers.
  logic [3:0][26:0] r_written;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      r_written[i] = pass_f ? upd_r_new[i] : st_out_s[i][26:0];
    end
  end

  // The operands of the dot unit are chosen by the pass of the cycle before, so that the decode of the pass does
  // not stand ahead of the multipliers. Every source's valid is low in the first cycle of a pass (the stencil, the
  // update and the lanes' z words each take more than one cycle), so the lag of one cycle selects no product that
  // is summed.
  logic dot_pass_d;
  logic dot_pass_e;
  logic dot_pass_f;

  always_ff @(posedge clk) begin
    dot_pass_d <= pass_d;
    dot_pass_e <= pass_e;
    dot_pass_f <= pass_f;
  end

  always_comb begin
    dot_valid = 1'b0;
    if (pass_r || pass_e) begin
      dot_valid = st_out_valid;
    end else if (pass_d) begin
      dot_valid = dz_valid;
    end else if (pass_f) begin
      dot_valid = upd_out_valid;
    end
  end

  always_comb begin
    dot_op = DOT_RR;
    for (int i = 0; i < 4; i++) begin
      {dot_round[i], dot_a[i]} = dot_pass_f ? upd_r_square[i] : st_out_square[i];
      dot_b[i] = {{14{dz_data[16 * i + 15]}}, dz_data[16 * i +: 16]};
    end
    if (dot_pass_d) begin
      dot_op = DOT_RZ;
      dot_a = half_r;
      dot_round = '0;
    end else if (dot_pass_e) begin
      dot_op = DOT_PQ;
      dot_a = st_out_center;
      dot_round = '0;
      dot_b = st_out_s;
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

  // Stored word {c, m} of r: m = rnd(v, 2c) with the smallest code c for which it fits the 13-bit mantissa. The
  // code c0 that holds the magnitude bits of v is that code unless the rounding carries out of the mantissa, at
  // 4095.5 x 4^c0 and above, where the next code holds 1024. Above that at code 7, r's top, m is 4095.
  function automatic logic [15:0] encode_r(input logic [26:0] value);
    logic [25:0] magnitude;
    logic [2:0]  code;
    logic [12:0] kept;
    logic        round;
    logic        sticky;
    logic        up;
    magnitude = value[25:0] ^ {26{value[26]}};
    code = 3'd0;
    for (int c = 1; c < 8; c++) begin
      if ((magnitude >> (10 + 2 * c)) != '0) begin
        code = 3'(c);
      end
    end
    kept = '0;
    round = 1'b0;
    sticky = 1'b0;
    for (int c = 0; c < 8; c++) begin
      if (code == 3'(c)) begin
        kept = value[2 * c +: 13];
        round = (c == 0) ? 1'b0 : value[2 * c - 1];
        sticky = (c == 0) ? 1'b0 : ((value & ~(27'h7ffffff << (2 * c - 1))) != '0);
      end
    end
    up = round & (!value[26] | sticky);
    if (up && kept == 13'h0fff) begin
      return (code == 3'd7) ? {code, 13'h0fff} : {code + 3'd1, 13'h0400};
    end
    return {code, kept + 13'(up)};
  endfunction

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      asm_r_in[i] = encode_r(r_written[i]);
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

  logic [2:0] asm_low_load;  // r, p, x
  logic [2:0] asm_low_clk;

  assign asm_low_load = {upd_out_valid && !asm_x_half, upd_out_valid && !asm_p_half, asm_r_valid && !asm_r_half};

  for (genvar vector = 0; vector < 3; vector++) begin : g_asm_gate
    clock_gate u_cg (
      .clk         (ungated_clk),
      .enable      (clock_enable && asm_low_load[vector]),
      .test_enable (test_enable),
      .gated_clk   (asm_low_clk[vector])
    );
  end

  always_ff @(posedge asm_low_clk[0]) begin
    asm_r_low <= asm_r_in;
  end

  // Magnitude bits of the written r before its code, for the scale step of the next iteration
  logic [25:0] r_magnitude_next;

  always_comb begin
    r_magnitude_next = r_magnitude;
    for (int i = 0; i < 4; i++) begin
      r_magnitude_next = r_magnitude_next | (r_written[i][25:0] ^ {26{r_written[i][26]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      r_magnitude <= '0;
    end else if (asm_r_valid) begin
      r_magnitude <= r_magnitude_next;
    end
  end

  // Magnitude bits of the p written in pass E, held through pass F for the scale step of the next iteration
  logic [14:0] p_magnitude_next;

  always_comb begin
    p_magnitude_next = p_magnitude;
    for (int i = 0; i < 4; i++) begin
      p_magnitude_next = p_magnitude_next | (upd_p_new[i][14:0] ^ {15{upd_p_new[i][15]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst || (pass_start && pass_e)) begin
      p_magnitude <= '0;
    end else if (pass_e && upd_out_valid) begin
      p_magnitude <= p_magnitude_next;
    end
  end

  always_ff @(posedge asm_low_clk[1]) begin
    asm_p_low <= upd_p_new;
  end

  always_ff @(posedge asm_low_clk[2]) begin
    asm_x_low <= upd_x_new;
  end

  // Ingress words: four beats of phase, eight beats of weight.
  logic [10:0] beat_count;
  // Each part loads on a gated clock of its own, which the linter takes for several drivers.
  /* verilator lint_off MULTIDRIVEN */
  logic [2:0][31:0] phase_low;
  logic [6:0][15:0] weight_low;
  /* verilator lint_on MULTIDRIVEN */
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

  // Each beat's part of a word has a gate of its own.
  for (genvar part = 0; part < 3; part++) begin : g_phase_gate
    logic part_clk;

    clock_gate u_cg (
      .clk         (ungated_clk),
      .enable      (clock_enable && beat && (beat_count[1:0] == part)),
      .test_enable (test_enable),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      phase_low[part] <= {pix_phase1, pix_phase0};
    end
  end

  for (genvar part = 0; part < 7; part++) begin : g_weight_gate
    logic part_clk;

    clock_gate u_cg (
      .clk         (ungated_clk),
      .enable      (clock_enable && beat && (beat_count[2:0] == part)),
      .test_enable (test_enable),
      .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
      weight_low[part] <= {pix_weight1, pix_weight0};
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

  logic [4:0] wr_load;  // w, r, t, p, x
  logic [4:0] wr_clk;

  assign wr_load[0] = ingress_w_word;
  assign wr_load[1] = asm_r_valid && asm_r_half;
  assign wr_load[2] = ingress_t_word || (lane_write != 4'b0);
  assign wr_load[3] = ingress_t_word || (upd_out_valid && asm_p_half);
  assign wr_load[4] = ingress_t_word || (upd_out_valid && asm_x_half);

  for (genvar vector = 0; vector < 5; vector++) begin : g_write_gate
    clock_gate u_cg (
      .clk         (ungated_clk),
      .enable      (clock_enable && wr_load[vector]),
      .test_enable (test_enable),
      .gated_clk   (wr_clk[vector])
    );
  end

  always_ff @(posedge wr_clk[0]) begin
    wr_w_addr <= beat_count[10:3];
    wr_w_data <= {pix_weight1, pix_weight0, weight_low};
  end

  always_ff @(posedge wr_clk[1]) begin
    wr_r_data <= {asm_r_in, asm_r_low};
  end

  always_ff @(posedge wr_clk[2]) begin
    if (ingress_t_word) begin
      wr_t_bank <= beat_count[5] ^ beat_count[2];
      wr_t_addr <= {beat_count[10:5], beat_count[4:3]};
      wr_t_data <= {pix_phase1, pix_phase0, phase_low};
    end else begin
      wr_t_bank <= lane_row[0] ^ lane_group[0];
      wr_t_addr <= {lane_row, lane_group[2:1]};
      wr_t_data <= lane_word[lane_write_index];
    end
  end

  // Ingress clears p and x with zero words.
  always_ff @(posedge wr_clk[3]) begin
    wr_p_data <= ingress_t_word ? '0 : {upd_p_new, asm_p_low};
  end

  always_ff @(posedge wr_clk[4]) begin
    wr_x_data <= ingress_t_word ? '0 : {upd_x_new, asm_x_low};
  end

  // ---------------------------------------------------------------- CHECKS
  // Bank read latency: a lane input follows its read request by exactly five register stages.
  for (lane = 0; lane < 4; lane++) begin : g_latency_check
    bank_latency: assert property (@(posedge clk) disable iff (rst || !check_enable || pass_start)
      $past(rd_r_req && pass_lanes_from_r && (rd_r_tag[2:1] == lane), READ_TO_INPUT) |-> lane_in_valid[lane]);
  end

  // In-place passes B and D: a slot of t is written only after its second read. Both passes read one word a
  // cycle from the start of the pass, so the count of reads so far dates the second read of the written slot.
  logic [10:0] tile_reads;
  logic [5:0]  write_row;
  logic [2:0]  write_group;
  logic [9:0]  second_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_reads <= '0;
    end else if (pass_start) begin
      tile_reads <= 11'(pass_tile && rd_t_req);
    end else if (pass_tile && rd_t_req) begin
      tile_reads <= tile_reads + 11'd1;
    end
  end

  // The slot's tile step, and its load position within the tile, where a step pair is swapped.
  logic [2:0]  write_step;
  logic [2:0]  write_position;

  assign write_row = wr_t_addr[7:2];
  assign write_group = {wr_t_addr[1:0], wr_t_bank ^ wr_t_addr[2]};
  assign write_step = gray_slot(write_row[2:0] ^ {3{write_row[3]}});
  assign write_position = write_step ^ {2'b0, write_step[2] ^ write_step[1] ^ write_group[0] ^ write_row[3]};
  assign second_read = (pass == PASS_B)
                     ? {write_group, 1'b1, gray_slot(write_row[5:3]), write_position}
                     : {write_row[5:3], 1'b1, write_group, write_row[2:1], write_row[0] ^ write_group[0]};

  in_place_order: assert property (@(posedge clk) disable iff (rst || !check_enable)
    (pass_tile && wr_t_req) |-> (tile_reads > 11'(second_read)));

  // Transpose tile: a word is loaded again only after every lane has read it, and every lane read finds a word
  // that it has not read yet. A read in the cycle of the load takes the old word.
  logic [1:0][7:0][3:0] tile_unread;
  logic [3:0]           lane_tile_read;
  logic [3:0][3:0]      lane_tile_slot;
  logic [3:0]           lane_reads_load_word;
  logic [3:0]           lane_read_fresh;

  for (lane = 0; lane < 4; lane++) begin : g_tile_check
    assign lane_tile_read[lane] = g_lane_input[lane].tile_go || g_lane_input[lane].tile_active;
    assign lane_tile_slot[lane] = g_lane_input[lane].tile_go ? 4'd0 : g_lane_input[lane].tile_count[3:0];
    assign lane_reads_load_word[lane] = lane_tile_read[lane]
                                     && (lane_tile_slot[lane] == {tile_load_set, cross_t_tag[3:1]});
    assign lane_read_fresh[lane] = tile_unread[lane_tile_slot[lane][3]][lane_tile_slot[lane][2:0]][lane];
  end

  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      tile_unread <= '0;
    end else begin
      for (int set = 0; set < 2; set++) begin
        for (int word = 0; word < 8; word++) begin
          for (int i = 0; i < 4; i++) begin
            if (tile_load && (tile_load_set == set[0]) && (cross_t_tag[3:1] == word[2:0])) begin
              tile_unread[set][word][i] <= 1'b1;
            end else if (lane_tile_read[i] && (lane_tile_slot[i] == {set[0], word[2:0]})) begin
              tile_unread[set][word][i] <= 1'b0;
            end
          end
        end
      end
    end
  end

  tile_overwrite: assert property (@(posedge clk) disable iff (rst || !check_enable)
    tile_load |-> ((tile_unread[tile_load_set][cross_t_tag[3:1]] & ~lane_reads_load_word) == 4'b0));

  tile_read_loaded: assert property (@(posedge clk) disable iff (rst || !check_enable)
    (lane_tile_read != 4'b0) |-> ((lane_tile_read & ~lane_read_fresh) == 4'b0));

  one_lane_write: assert property (@(posedge clk) disable iff (rst || !check_enable)
    $onehot0(lane_write));

  no_write_overflow: assert property (@(posedge clk) disable iff (rst || !check_enable)
    !wr_overflow);

  dot_alignment: assert property (@(posedge clk) disable iff (rst || !check_enable)
    (pass_d && dz_valid) |-> half_r_valid);

  dz_word_held: assert property (@(posedge clk) disable iff (rst || !check_enable)
    (pass_d && dz_valid && !dz_half) |-> (lane_write == 4'b0));

  update_alignment: assert property (@(posedge clk) disable iff (rst || !check_enable)
    (pass_f && st_out_valid) |-> (half_x_valid && half_r_valid));

  // A product summed by the dot unit has its operands chosen by the pass of its own cycle.
  dot_select_current: assert property (@(posedge clk) disable iff (rst || !check_enable)
    dot_valid |-> ({dot_pass_d, dot_pass_e, dot_pass_f} == {pass_d, pass_e, pass_f}));

endmodule
