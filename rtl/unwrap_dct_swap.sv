// Exchanges two bits of the slot index of a sample stream through one delay line.
module unwrap_dct_swap #(
  parameter int HIGH  = 2,
  parameter int LOW   = 0,
  parameter int WIDTH = 29
) (
  input  logic                    clk,
  input  logic                    mode,     // 0 DCT-II, 1 DCT-III
  input  logic                    bypass,   // slot bit HIGH of the sample is 1 and bit LOW is 0
  input  logic signed [WIDTH-1:0] forward,  // from the unit before, in DCT-II
  input  logic signed [WIDTH-1:0] backward, // from the unit after, in DCT-III
  output logic signed [WIDTH-1:0] out_data
);

  localparam int DEPTH = (1 << HIGH) - (1 << LOW);

  logic direction;
  logic signed [WIDTH-1:0] in_data;
  logic signed [WIDTH-1:0] line [DEPTH];

  always_ff @(posedge clk) begin
    direction <= mode;
  end

  assign in_data = direction ? backward : forward;

  // A sample that moves ahead skips the line, and the sample leaving the line
  // in that cycle, which falls back, goes round once more. Every other sample
  // is delayed DEPTH cycles.
  always_ff @(posedge clk) begin
    line[0] <= bypass ? line[DEPTH-1] : in_data;
    for (int i = 1; i < DEPTH; i++) begin
      line[i] <= line[i-1];
    end
    out_data <= bypass ? in_data : line[DEPTH-1];
  end

endmodule
