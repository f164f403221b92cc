// Adds to a coefficient its partner a fixed number of slots away (the odd sums of the Lee factorization).
module unwrap_dct_odd_sum
  import unwrap_dct_pkg::*;
#(
  parameter int DISTANCE = 1
) (
  input  logic                        clk,
  input  logic                        mode,     // 0 DCT-II, 1 DCT-III
  input  logic                        partner,  // the sample leaving the line has a partner
  input  logic signed [DCT_WIDTH-1:0] forward,  // from the unit before, in DCT-II
  input  logic signed [DCT_WIDTH-1:0] backward, // from the unit after, in DCT-III
  output logic signed [DCT_WIDTH-1:0] out_data
);

  logic direction;
  logic signed [DCT_WIDTH-1:0] in_data;
  logic signed [DCT_WIDTH-1:0] delayed;
  logic signed [DCT_WIDTH-1:0] total;

  always_ff @(posedge clk) begin
    direction <= mode;
  end

  assign in_data = direction ? backward : forward;

  unwrap_dct_delay #(
    .DEPTH (DISTANCE),
    .WIDTH (DCT_WIDTH)
  ) u_line (
    .clk      (clk),
    .in_data  (in_data),
    .out_data (delayed)
  );

  // DCT-II adds the later partner to the delayed sample. DCT-III, the
  // transpose, adds the delayed sample to its later partner, so it passes
  // in_data on after one cycle and the top equalizes the difference.
  assign total = dct_saturate((DCT_WIDTH+1)'(delayed) + (DCT_WIDTH+1)'(in_data));

  always_ff @(posedge clk) begin
    if (partner) begin
      out_data <= total;
    end else begin
      out_data <= direction ? in_data : delayed;
    end
  end

endmodule
