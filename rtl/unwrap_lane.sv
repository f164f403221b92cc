// One transform lane: clock gate, DCT engine, eigenvalue scaling and output word assembly.
module unwrap_lane #(
  parameter int LANE = 0
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               check_enable,
  input  logic               test_enable,
  input  logic               enable,
  input  logic               pass_start,
  input  logic               mode,
  input  logic [2:0]         shift,
  input  logic               eigen_on,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_data,
  output logic               word_valid,
  output logic [127:0]       word,
  output logic [3:0]         word_line,
  output logic [2:0]         word_index
);

  logic lane_clk;

  clock_gate u_cg (
    .clk         (clk),
    .enable      (enable || rst),
    .test_enable (test_enable),
    .gated_clk   (lane_clk)
  );

  // TRANSFORM
  logic               dct_valid;
  logic               dct_first;
  logic signed [15:0] dct_data;

  unwrap_dct u_dct (
    .clk       (lane_clk),
    .rst       (rst),
    .mode      (mode),
    .shift     (shift),
    .in_valid  (in_valid),
    .in_first  (in_first),
    .in_data   (in_data),
    .out_valid (dct_valid),
    .out_first (dct_first),
    .out_data  (dct_data)
  );

  // Coefficient index of the transform output, and the lane's column for the eigenvalue
  logic [5:0] coef_index;
  logic [3:0] coef_line;

  always_ff @(posedge lane_clk) begin
    if (rst || pass_start) begin
      coef_index <= '0;
      coef_line <= '0;
    end else if (dct_valid) begin
      coef_index <= coef_index + 6'd1;
      if (coef_index == 6'd63) begin
        coef_line <= coef_line + 4'd1;
      end
    end
  end

  // EIGENVALUE SCALING
  // The engine emits even coefficients, then odd ones: slot t holds coefficient 2 (t mod 32) + t / 32. Pass A
  // stored its rows in that order too, so the lane's column position maps to its coefficient the same way.
  logic [5:0] coef_k;
  logic [5:0] column;
  logic [5:0] coef_l;
  assign coef_k = {coef_index[4:0], coef_index[5]};
  assign column = {coef_line, 2'(LANE)};
  assign coef_l = {column[4:0], column[5]};

  logic               eigen_valid;
  logic signed [15:0] eigen_data;

  unwrap_eigen u_eigen (
    .clk       (lane_clk),
    .rst       (rst),
    .in_valid  (dct_valid && eigen_on),
    .in_data   (dct_data),
    .in_k      (coef_k),
    .in_l      (coef_l),
    .out_valid (eigen_valid),
    .out_data  (eigen_data)
  );

  // WORD ASSEMBLY
  logic               sample_valid;
  logic signed [15:0] sample;
  logic [5:0]         sample_count;
  logic [111:0]       low_samples;

  assign sample_valid = eigen_on ? eigen_valid : dct_valid;
  assign sample = eigen_on ? eigen_data : dct_data;

  always_ff @(posedge lane_clk) begin
    if (rst || pass_start) begin
      sample_count <= '0;
      word_valid <= 1'b0;
    end else begin
      word_valid <= sample_valid && (sample_count[2:0] == 3'd7);
      if (sample_valid) begin
        sample_count <= sample_count + 6'd1;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (sample_valid && (sample_count[2:0] != 3'd7)) begin
      low_samples[16 * sample_count[2:0] +: 16] <= sample;
    end
  end

  logic [3:0] line_count;

  always_ff @(posedge lane_clk) begin
    if (rst || pass_start) begin
      line_count <= '0;
    end else if (sample_valid && (sample_count == 6'd63)) begin
      line_count <= line_count + 4'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (sample_valid && (sample_count[2:0] == 3'd7)) begin
      word <= {sample, low_samples};
      word_line <= line_count;
      word_index <= sample_count[5:3];
    end
  end

  first_aligned: assert property (@(posedge lane_clk) disable iff (rst || !check_enable)
    dct_valid |-> (dct_first == (coef_index == 6'd0)));

endmodule
