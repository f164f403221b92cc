// Fixed delay line that shifts every cycle, with alternate stages stored inverted.
module unwrap_delay_line #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // The kit's scan flop has only an inverting output. The last stage holds the complement, so that
  // its output is the value itself, and each stage before it holds the complement of the next, so
  // that no stage needs an inverter on its input either.
  localparam bit FIRST_INVERTED = (DEPTH % 2) == 1;

  logic [WIDTH-1:0] stage [DEPTH];

  always_ff @(posedge clk) begin
    stage[0] <= FIRST_INVERTED ? ~in_data : in_data;
    for (int i = 1; i < DEPTH; i++) begin
      stage[i] <= ~stage[i-1];
    end
  end

  assign out_data = ~stage[DEPTH-1];

endmodule
