// One level of the Lee factorization: butterfly of samples half a block apart.
module unwrap_dct_butterfly
  import unwrap_dct_pkg::*;
#(
  parameter int SIZE = 64
) (
  input  logic                        clk,
  input  logic                        mode,         // 0 DCT-II, 1 DCT-III
  input  logic                        second_half,  // in_data is in the second half of its block
  input  logic signed [DCT_WIDTH-1:0] forward,      // from the unit before, in DCT-II
  input  logic signed [DCT_WIDTH-1:0] backward,     // from the unit after, in DCT-III
  output logic signed [DCT_WIDTH-1:0] out_data
);

  logic direction;
  logic signed [DCT_WIDTH-1:0] in_data;
  logic signed [DCT_WIDTH-1:0] stored;
  logic signed [DCT_WIDTH-1:0] total;
  logic signed [DCT_WIDTH-1:0] difference;
  logic signed [DCT_WIDTH-1:0] line_in;

  always_ff @(posedge clk) begin
    direction <= mode;
  end

  assign in_data = direction ? backward : forward;

  // BUTTERFLY
  // The first half of a block waits in the line. In the second half each
  // sample meets its partner there: the sum leaves at once and the difference
  // takes its place, to leave in the first half of the next block. Both modes
  // use the same arithmetic: DCT-II pairs x[n] with x[SIZE-1-n], DCT-III pairs
  // E[n] with the secant product O[n].

  assign total = dct_saturate((DCT_WIDTH+1)'(stored) + (DCT_WIDTH+1)'(in_data));
  assign difference = dct_saturate((DCT_WIDTH+1)'(stored) - (DCT_WIDTH+1)'(in_data));
  assign line_in = second_half ? difference : in_data;

  unwrap_dct_delay #(
    .DEPTH (SIZE / 2),
    .WIDTH (DCT_WIDTH)
  ) u_line (
    .clk      (clk),
    .in_data  (line_in),
    .out_data (stored)
  );

  always_ff @(posedge clk) begin
    out_data <= second_half ? total : stored;
  end

endmodule
