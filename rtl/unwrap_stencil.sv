// Weighted Laplacian of one 64x64 region at four pixels a cycle.
module unwrap_stencil (
  input  logic                clk,
  input  logic                rst,
  input  logic                mode,        // 0 wrapped phase, 1 plain signed
  input  logic [2:0]          wshift,
  input  logic [7:0]          wgain,
  input  logic [2:0]          scale,       // scale h, both results h bits finer
  input  logic                in_valid,
  input  logic                in_first,
  input  logic [3:0][15:0]    in_v,
  input  logic [3:0][7:0]     in_w,
  output logic                out_valid,
  output logic [3:0][29:0]    out_s,
  output logic [3:0][16:0]    out_square,  // r.r's operand of each r of phase mode
  output logic [3:0][15:0]    out_center
);

  localparam int GROUPS = 16;
  localparam int LAST_ROW = 64;            // the flush row after row 63
  localparam int SUM_BITS = 35;
  localparam int HALF_BITS = 25;

  // WEIGHT NORMALIZATION

  logic [3:0][7:0]    normalized_w;

  for (genvar j = 0; j < 4; j++) begin : g_normalize
    logic [7:0]  shifted;
    logic [15:0] scaled;

    assign shifted = in_w[j] << wshift;
    assign scaled = 16'(shifted) * 16'(wgain) + 16'd64;
    assign normalized_w[j] = scaled[14:7];
  end

  // INPUT REGISTER

  logic               input_first;
  logic [3:0][15:0]   input_v;
  logic [3:0][7:0]    input_w;
  logic               input_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      input_first <= 1'b0;
    end else begin
      input_first <= in_valid & in_first;
    end
  end

  always_ff @(posedge clk) begin
    input_v <= in_v;
    input_w <= normalized_w;
    input_mode <= mode;
  end

  // GROUP STAGE

  logic               group_valid;
  logic [6:0]         group_row;
  logic [3:0]         group_column;
  logic [3:0][15:0]   group_v;
  logic [3:0][7:0]    group_w;
  logic               group_mode;

  // The counter runs on for the flush row, while in_valid is already low.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= 1'b0;
      group_row <= '0;
      group_column <= '0;
    end else if (input_first) begin
      group_valid <= 1'b1;
      group_row <= '0;
      group_column <= '0;
    end else if (group_valid) begin
      group_column <= group_column + 4'd1;
      if (group_column == 4'(GROUPS - 1)) begin
        group_row <= group_row + 7'd1;
        group_valid <= group_row != 7'(LAST_ROW);
      end
    end
  end

  always_ff @(posedge clk) begin
    group_v <= input_v;
    group_w <= input_w;
    if (input_first) begin
      group_mode <= input_mode;
    end
  end

  logic row_first;
  logic row_flush;
  logic column_first;
  logic column_last;

  assign row_first = group_row == 7'd0;
  assign row_flush = group_row == 7'(LAST_ROW);
  assign column_first = group_column == 4'd0;
  assign column_last = group_column == 4'(GROUPS - 1);

  // LINE BUFFER

  // One row of groups deep, so its output is the same column group of the
  // row above. The buffer shifts in every cycle, which keeps it aligned
  // because a pass is never interrupted and row 0 does not read it, and it
  // saves a load enable on 1,536 bits.
  logic [3:0][15:0]   above_v;
  logic [3:0][7:0]    above_w;

  unwrap_delay_line #(
    .DEPTH (GROUPS),
    .WIDTH (64)
  ) u_line_v (
    .clk      (clk),
    .in_data  (group_v),
    .out_data (above_v)
  );

  unwrap_delay_line #(
    .DEPTH (GROUPS),
    .WIDTH (32)
  ) u_line_w (
    .clk      (clk),
    .in_data  (group_w),
    .out_data (above_w)
  );

  // EDGE STAGE

  // Edges 0 to 3 join pixel j to its right neighbour, edges 4 to 7 join the
  // pixel above to pixel j. A disabled edge gets d = 0 and e = 0, so that no
  // unknown value from outside the region reaches the sums.
  logic [7:0][15:0]   edge_here_v;
  logic [7:0][15:0]   edge_there_v;
  logic [7:0][7:0]    edge_here_w;
  logic [7:0][7:0]    edge_there_w;
  logic [7:0]         edge_enable;
  logic [7:0][16:0]   edge_d_next;
  logic [7:0][15:0]   edge_e_next;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      edge_here_v[j] = group_v[j];
      edge_here_w[j] = group_w[j];
      edge_there_v[j] = (j == 3) ? input_v[0] : group_v[(j + 1) % 4];
      edge_there_w[j] = (j == 3) ? input_w[0] : group_w[(j + 1) % 4];
      edge_enable[j] = !row_flush && !(j == 3 && column_last);
      edge_here_v[4 + j] = above_v[j];
      edge_here_w[4 + j] = above_w[j];
      edge_there_v[4 + j] = group_v[j];
      edge_there_w[4 + j] = group_w[j];
      edge_enable[4 + j] = !row_first && !row_flush;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_edge
    logic        sign_here;
    logic        sign_there;
    logic [16:0] wide;
    logic [7:0]  smaller;

    assign sign_here = group_mode & edge_here_v[k][15];
    assign sign_there = group_mode & edge_there_v[k][15];
    assign wide = {sign_there, edge_there_v[k]} - {sign_here, edge_here_v[k]};
    assign smaller = (edge_there_w[k] < edge_here_w[k]) ? edge_there_w[k] : edge_here_w[k];

    always_comb begin
      if (!edge_enable[k]) begin
        edge_d_next[k] = '0;
        edge_e_next[k] = '0;
      end else begin
        edge_d_next[k] = group_mode ? wide : {wide[15], wide[15:0]};
        edge_e_next[k] = 16'(smaller) * 16'(smaller);
      end
    end
  end

  logic               edge_valid;
  logic               edge_output;
  logic               edge_first;
  logic [7:0][16:0]   edge_d;
  logic [7:0][15:0]   edge_e;
  logic [3:0][15:0]   edge_center;
  logic               edge_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      edge_valid <= 1'b0;
      edge_output <= 1'b0;
      edge_first <= 1'b0;
    end else begin
      edge_valid <= group_valid;
      edge_output <= group_valid & !row_first;
      edge_first <= column_first;
    end
  end

  always_ff @(posedge clk) begin
    edge_d <= edge_d_next;
    edge_e <= edge_e_next;
    edge_center <= above_v;
    edge_mode <= group_mode;
  end

  // HALF PRODUCTS

  // e d is split at bit 8 of e. The two halves are added in the sum stage.
  logic signed [HALF_BITS-1:0] half_high_next [8];
  logic signed [HALF_BITS-1:0] half_low_next [8];

  for (genvar k = 0; k < 8; k++) begin : g_half
    logic signed [8:0] e_high;
    logic signed [8:0] e_low;

    assign e_high = signed'({1'b0, edge_e[k][15:8]});
    assign e_low = signed'({1'b0, edge_e[k][7:0]});
    assign half_high_next[k] = HALF_BITS'(e_high) * HALF_BITS'(signed'(edge_d[k]));
    assign half_low_next[k] = HALF_BITS'(e_low) * HALF_BITS'(signed'(edge_d[k]));
  end

  logic                        half_valid;
  logic                        half_output;
  logic                        half_first;
  logic signed [HALF_BITS-1:0] half_high [8];
  logic signed [HALF_BITS-1:0] half_low [8];
  logic [3:0][15:0]            half_center;
  logic                        half_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      half_valid <= 1'b0;
      half_output <= 1'b0;
      half_first <= 1'b0;
    end else begin
      half_valid <= edge_valid;
      half_output <= edge_output;
      half_first <= edge_first;
    end
  end

  always_ff @(posedge clk) begin
    half_high <= half_high_next;
    half_low <= half_low_next;
    half_center <= edge_center;
    half_mode <= edge_mode;
  end

  // SUM STAGE

  // The right edge of pixel 3 is carried into pixel 0 of the next group.
  logic signed [HALF_BITS-1:0] carry_high;
  logic signed [HALF_BITS-1:0] carry_low;
  logic [3:0][SUM_BITS-1:0]    partial_next;
  logic [3:0][SUM_BITS-1:0]    partial_above;
  logic signed [SUM_BITS-1:0]  total_next [4];

  function automatic logic signed [SUM_BITS-1:0] product(input logic signed [HALF_BITS-1:0] high,
                                                          input logic signed [HALF_BITS-1:0] low);
    product = (SUM_BITS'(high) <<< 8) + SUM_BITS'(low);
  endfunction

  for (genvar j = 0; j < 4; j++) begin : g_sum
    logic signed [HALF_BITS-1:0] left_high;
    logic signed [HALF_BITS-1:0] left_low;

    if (j == 0) begin : g_carry
      assign left_high = half_first ? '0 : carry_high;
      assign left_low = half_first ? '0 : carry_low;
    end else begin : g_inner
      assign left_high = half_high[j - 1];
      assign left_low = half_low[j - 1];
    end

    // row below: +e d of the edge from above, and the horizontal terms
    assign partial_next[j] = product(left_high, left_low) - product(half_high[j], half_low[j])
                           + product(half_high[4 + j], half_low[4 + j]);

    // row above: its stored sum less e d of the edge to this row
    assign total_next[j] = signed'(partial_above[j]) - product(half_high[4 + j], half_low[4 + j]);
  end

  always_ff @(posedge clk) begin
    carry_high <= half_high[3];
    carry_low <= half_low[3];
  end

  // Like the line buffer, the row of partial sums shifts in every cycle.
  unwrap_delay_line #(
    .DEPTH (GROUPS),
    .WIDTH (4 * SUM_BITS)
  ) u_partial (
    .clk      (clk),
    .in_data  (partial_next),
    .out_data (partial_above)
  );

  logic                        sum_valid;
  logic signed [SUM_BITS-1:0]  sum_total [4];
  logic [3:0][15:0]            sum_center;
  logic                        sum_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= half_valid & half_output;
    end
  end

  always_ff @(posedge clk) begin
    sum_total <= total_next;
    sum_center <= half_center;
    sum_mode <= half_mode;
  end

  // ROUND AND SATURATE

  localparam int SCALED_BITS = SUM_BITS + 6;

  logic [3:0][29:0] out_s_next;
  logic [3:0][16:0] out_square_next;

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

  for (genvar j = 0; j < 4; j++) begin : g_round
    logic signed [SCALED_BITS-1:0]  scaled;
    logic                           negative;
    logic                           up_phase;
    logic                           up_plain;
    logic signed [SCALED_BITS-12:0] quotient_phase;
    logic signed [SCALED_BITS-6:0]  quotient_plain;
    logic [26:0]                    clamped_phase;
    logic [29:0]                    clamped_plain;

    assign scaled = SCALED_BITS'(sum_total[j]) <<< scale;
    assign negative = scaled[SCALED_BITS-1];
    assign up_phase = scaled[10] & (!negative | (|scaled[9:0]));
    assign up_plain = scaled[4] & (!negative | (|scaled[3:0]));
    assign quotient_phase = scaled[SCALED_BITS-1:11] + (SCALED_BITS - 11)'(up_phase);
    assign quotient_plain = scaled[SCALED_BITS-1:5] + (SCALED_BITS - 5)'(up_plain);

    always_comb begin
      if (quotient_phase > 67108863) begin
        clamped_phase = 27'h3ffffff;
      end else if (quotient_phase < -67108864) begin
        clamped_phase = 27'h4000000;
      end else begin
        clamped_phase = quotient_phase[26:0];
      end
    end

    always_comb begin
      if (quotient_plain > 536870911) begin
        clamped_plain = 30'h1fffffff;
      end else if (quotient_plain < -536870912) begin
        clamped_plain = 30'h20000000;
      end else begin
        clamped_plain = quotient_plain[29:0];
      end
    end

    assign out_s_next[j] = sum_mode ? clamped_plain : {{3{clamped_phase[26]}}, clamped_phase};
    assign out_square_next[j] = square_operand(clamped_phase);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= sum_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_s <= out_s_next;
    out_square <= out_square_next;
    out_center <= sum_center;
  end

endmodule
