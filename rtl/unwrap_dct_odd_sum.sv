// Adds to a coefficient its partner a fixed number of slots away (the odd sums of the Lee factorization).
module unwrap_dct_odd_sum #(
  parameter int DISTANCE = 1,
  parameter int WIDTH    = 29
) (
  input  logic                    clk,
  input  logic                    mode,     // 0 DCT-II, 1 DCT-III
  input  logic                    partner,  // the sample leaving the line has a partner
  input  logic signed [WIDTH-1:0] forward,  // from the unit before, in DCT-II
  input  logic signed [WIDTH-1:0] backward, // from the unit after, in DCT-III
  output logic signed [WIDTH-1:0] out_data
);

  logic direction;
  logic signed [WIDTH-1:0] in_data;

  logic signed [WIDTH-1:0] line [DISTANCE];
  logic signed [WIDTH-1:0] delayed;
  logic signed [WIDTH-1:0] base;
  logic signed [WIDTH-1:0] addend;

  always_ff @(posedge clk) begin
    direction <= mode;
  end

  assign in_data = direction ? backward : forward;

  // DCT-II adds the later partner to the delayed sample. DCT-III, the
  // transpose, adds the delayed sample to its later partner, so it passes
  // in_data on after one cycle and the top equalizes the difference.
  assign delayed = line[DISTANCE-1];
  assign base = direction ? in_data : delayed;
  assign addend = !partner ? '0 : direction ? delayed : in_data;

  always_ff @(posedge clk) begin
    line[0] <= in_data;
    for (int i = 1; i < DISTANCE; i++) begin
      line[i] <= line[i-1];
    end
    out_data <= base + addend;
  end

endmodule
