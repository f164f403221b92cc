// Secant multiplier of one level, split over two pipeline stages.
module unwrap_dct_multiplier #(
  parameter int SIZE  = 64,
  parameter int WIDTH = 29,
  parameter int SLOT  = 6   // bits of the slot within a block, log2(SIZE)
) (
  input  logic                    clk,
  input  logic                    mode,       // 0 DCT-II, 1 DCT-III
  input  logic [SLOT-1:0]         next_slot,  // slot of the sample one cycle after this one
  input  logic signed [WIDTH-1:0] forward,    // from the unit before, in DCT-II
  input  logic signed [WIDTH-1:0] backward,   // from the unit after, in DCT-III
  output logic signed [WIDTH-1:0] out_data
);

  `include "unwrap_dct_coefficients.svh"

  localparam int COEFFICIENT = 23;
  localparam int LOW = 11;
  localparam int HIGH = COEFFICIENT - LOW;
  localparam int PRODUCT = WIDTH + COEFFICIENT + 1;
  localparam int SHIFT = dct_coefficient_shift(SIZE);
  localparam int LOW_PRODUCT = WIDTH + LOW + 1;
  localparam logic signed [LOW_PRODUCT-1:0] HALF_LSB = LOW_PRODUCT'(1) <<< (SHIFT - 1);

  logic direction;
  logic signed [WIDTH-1:0] in_data;
  logic [COEFFICIENT-1:0] coefficient;
  logic signed [HIGH:0] factor_high;
  logic signed [LOW:0] factor_low;
  logic signed [WIDTH+HIGH:0] product_high;
  logic signed [LOW_PRODUCT-1:0] rounding;
  logic signed [LOW_PRODUCT-1:0] product_low;
  logic signed [PRODUCT-1:0] total;

  // INPUT

  always_ff @(posedge clk) begin
    direction <= mode;
  end

  assign in_data = direction ? backward : forward;

  // COEFFICIENT
  // Looked up a cycle early so that the table sits before a register.

  always_ff @(posedge clk) begin
    coefficient <= dct_coefficient(SIZE, int'(next_slot));
  end

  // PARTIAL PRODUCTS

  assign factor_high = signed'({1'b0, coefficient[COEFFICIENT-1:LOW]});
  assign factor_low = signed'({1'b0, coefficient[LOW-1:0]});

  // Adding half an LSB less one for negative products rounds ties away from zero.
  // The constant joins the lower product, where it costs the least time.
  assign rounding = HALF_LSB - LOW_PRODUCT'(in_data[WIDTH-1]);

  always_ff @(posedge clk) begin
    product_high <= in_data * factor_high;
    product_low <= in_data * factor_low + rounding;
  end

  // FINAL ADD

  assign total = (PRODUCT'(product_high) <<< LOW) + PRODUCT'(product_low);

  always_ff @(posedge clk) begin
    out_data <= WIDTH'(total >>> SHIFT);
  end

endmodule
