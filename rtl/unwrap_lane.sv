// One transform lane: clock gate, DCT engine, eigenvalue scaling and output word assembly.
module unwrap_lane
  import unwrap_pkg::*;
  import unwrap_eigen_pkg::EIGEN_INDEX_LEAD;
#(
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
  input  logic               fine_on,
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

  `include "unwrap_eigen_fine.svh"

  // INPUT LINE
  // Pass C gives lane LANE the coefficient columns 4 c + LANE. Like the rows of pass B, they are in even-then-odd
  // order, so column position j holds coefficient index l = 2 (j mod 32) + j / 32.
  logic [3:0] in_line;
  logic       in_started;
  logic [5:0] in_column;
  logic [5:0] in_index;   // coefficient index l of the input line
  logic [2:0] fine_line;

  always_ff @(posedge lane_clk) begin
    if (rst || pass_start) begin
      in_line <= '0;
      in_started <= 1'b0;
    end else if (in_valid && in_first) begin
      in_line <= in_started ? in_line + 4'd1 : in_line;
      in_started <= 1'b1;
    end
  end

  assign in_column = {in_line, 2'(LANE)};
  assign in_index = {in_column[4:0], in_column[5]};
  assign fine_line = column_fine_entry(in_index);

  // TRANSFORM
  logic               dct_early_valid;  // dct_valid, EIGEN_INDEX_LEAD cycles ahead
  logic               dct_valid;
  logic               dct_first;
  logic signed [15:0] dct_data;

  unwrap_dct #(
    .EARLY_CYCLES (EIGEN_INDEX_LEAD)
  ) u_dct (
    .clk         (lane_clk),
    .rst         (rst),
    .mode        (mode),
    .shift       (shift),
    .fine_on     (fine_on),
    .fine_line   (fine_line),
    .fine_odd    (in_index[0]),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_data     (in_data),
    .early_valid (dct_early_valid),
    .out_valid   (dct_valid),
    .out_first   (dct_first),
    .out_data    (dct_data)
  );

  // Coefficient index and line of the transform output, counted on the early valid so that the eigenvalue
  // scaling has the indices of each coefficient EIGEN_INDEX_LEAD cycles before the coefficient itself
  logic [5:0] coef_index;
  logic [3:0] coef_line;

  always_ff @(posedge lane_clk) begin
    if (rst || pass_start) begin
      coef_index <= '0;
      coef_line <= '0;
    end else if (dct_early_valid) begin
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
  // Coefficients are stored in the order they leave the engine. Samples leave it in Gray-code order, so slot 8j + i
  // of a line goes to word gray_position(j), field gray_position(i), with the field inverted where j has odd parity.
  // Every run of eight slots still fills one word, but its last sample belongs in field 5 or 2 rather than 7.
  logic               sample_valid;
  logic signed [15:0] sample;
  logic [5:0]         sample_count;
  logic [7:0][15:0]   held_samples;
  logic [2:0]         word_position;  // word of the line that sample belongs to
  logic [2:0]         field;          // place of sample in its word
  logic [2:0]         last_field;     // field of the eighth sample of a word

  assign sample_valid = eigen_on ? eigen_valid : dct_valid;
  assign sample = eigen_on ? eigen_data : dct_data;
  assign word_position = mode ? gray_position(sample_count[5:3]) : sample_count[5:3];
  assign field = mode ? gray_position(sample_count[2:0]) ^ {3{word_position[0]}} : sample_count[2:0];
  assign last_field = mode ? {!word_position[0], word_position[0], !word_position[0]} : 3'd7;

  always_ff @(posedge lane_clk) begin
    if (rst || pass_start) begin
      sample_count <= '0;
    end else if (sample_valid) begin
      sample_count <= sample_count + 6'd1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (sample_valid && !word_valid) begin
      held_samples[field] <= sample;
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

  // The crossbar takes each word in the cycle of its last sample, straight from the held fields, which start
  // to take the next word's samples in the following cycle.
  assign word_valid = sample_valid && (sample_count[2:0] == 3'd7);
  assign word_line = line_count;
  assign word_index = word_position;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      word[16 * position +: 16] = (3'(position) == last_field) ? sample : held_samples[position];
    end
  end

  // Early valid and index lead
  // A reset clears both valids, and dct_valid rises again only a whole engine latency later, so the seven cycles
  // before a high dct_valid or a fall without reset hold no reset.
  index_lead: assert property (@(posedge lane_clk) disable iff (rst || !check_enable)
    dct_valid |-> ($past(dct_early_valid, EIGEN_INDEX_LEAD) && (dct_first == $past(coef_index == 6'd0, EIGEN_INDEX_LEAD))));

  early_fall: assert property (@(posedge lane_clk) disable iff (rst || !check_enable)
    ($fell(dct_valid) && !$past(rst))
    |-> ($past(dct_early_valid, EIGEN_INDEX_LEAD + 1) && !$past(dct_early_valid, EIGEN_INDEX_LEAD)));

endmodule
