// Moves selected samples of a stream DEPTH slots ahead through one delay line.
module unwrap_dct_swap #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 24,
  parameter bit REGISTERED = 1'b1   // out_data from a register, a cycle later
) (
  input  logic                    clk,
  input  logic                    mode,     // 0 DCT-II, 1 DCT-III
  input  logic                    bypass,   // in_data moves ahead
  input  logic signed [WIDTH-1:0] forward,  // from the unit before, in DCT-II
  input  logic signed [WIDTH-1:0] backward, // from the unit after, in DCT-III
  output logic signed [WIDTH-1:0] out_data
);

  logic direction;
  logic signed [WIDTH-1:0] in_data;
  logic signed [WIDTH-1:0] line_in;
  logic signed [WIDTH-1:0] line_out;

  always_ff @(posedge clk) begin
    direction <= mode;
  end

  assign in_data = direction ? backward : forward;

  // A sample that moves ahead skips the line, and the sample leaving the line
  // in that cycle, which falls back, goes round once more. Every other sample
  // is delayed DEPTH cycles.
  assign line_in = bypass ? line_out : in_data;

  unwrap_dct_delay #(
    .DEPTH (DEPTH),
    .WIDTH (WIDTH)
  ) u_line (
    .clk      (clk),
    .in_data  (line_in),
    .out_data (line_out)
  );

  if (REGISTERED) begin : g_register
    always_ff @(posedge clk) begin
      out_data <= bypass ? in_data : line_out;
    end
  end else begin : g_direct
    assign out_data = bypass ? in_data : line_out;
  end

endmodule
