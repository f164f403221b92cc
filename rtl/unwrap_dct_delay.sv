// Fixed delay line of the transform engine, with every other stage stored inverted.
module unwrap_dct_delay #(
  parameter int DEPTH = 1,
  parameter int WIDTH = 24
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] in_data,
  output logic signed [WIDTH-1:0] out_data
);

  // The scan flip-flops of the library have only an inverted output, so a
  // plain shift register needs an inverter on every bit. Stages alternate in
  // polarity instead, and the last one holds the complement, so that its
  // inverted output is the value itself.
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
