// Scales one pixel by a step scalar and rounds it for the update adders.
module unwrap_vector_scale #(
  parameter int WIDTH = 16
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] value,
  input  logic        [23:0]      m,
  input  logic        [5:0]       amount_s1,   // shift s - 1, at most 63
  input  logic [WIDTH+23:0]       mask_s1,     // product bits at or above amount + 18
  input  logic                    left_s1,     // shift s of 0 or less
  input  logic                    scalar_zero_s1,
  output logic signed [17:0]      term_s2,
  output logic                    round_s2
);

  localparam int PRODUCT = WIDTH + 24;

  // S1 PARTIAL PRODUCTS
  //
  // A negative product is taken 1 lower, so that adding half an LSB and
  // flooring rounds ties away from zero for both signs. A zero scalar then
  // gives -1, which still rounds to 0.

  logic signed [WIDTH+11:0] low_s1;
  logic signed [WIDTH+11:0] high_s1;
  logic                     nonzero_s1;

  always_ff @(posedge clk) begin
    low_s1 <= value * $signed({1'b0, m[11:0]}) + $signed({(WIDTH + 12){value[WIDTH-1]}});
    high_s1 <= value * $signed({1'b0, m[23:12]});
    nonzero_s1 <= (value != '0);
  end

  // S2 SUM, SHIFT AND CLAMP

  logic signed [WIDTH+11:0] product_high;
  logic signed [PRODUCT-1:0] product;
  logic signed [PRODUCT-1:0] shifted;
  logic                      overflow;
  logic                      negative;
  logic [PRODUCT-20:0]       shifted_high_unused;

  assign product_high = high_s1 + (low_s1 >>> 12);
  assign product = {product_high, low_s1[11:0]};
  assign shifted = product >>> amount_s1;
  assign shifted_high_unused = shifted[PRODUCT-1:19];
  assign negative = product[PRODUCT-1];
  assign overflow = |((product ^ {PRODUCT{negative}}) & mask_s1);

  // A shift of 0 or less moves a nonzero product (at least 2^23 with the
  // divider's mantissa) far beyond the 16-bit result, so it only saturates.
  always_ff @(posedge clk) begin
    if (left_s1) begin
      if (!nonzero_s1 || scalar_zero_s1) begin
        term_s2 <= '0;
      end else if (negative) begin
        term_s2 <= 18'sh20000;
      end else begin
        term_s2 <= 18'sh1ffff;
      end
      round_s2 <= 1'b0;
    end else if (overflow) begin
      term_s2 <= negative ? 18'sh20000 : 18'sh1ffff;
      round_s2 <= 1'b0;
    end else begin
      term_s2 <= shifted[18:1];
      round_s2 <= shifted[0];
    end
  end

endmodule
