// Scales one pixel by a step scalar and rounds it for the update adders.
module unwrap_vector_scale #(
  parameter int WIDTH = 16,
  parameter int TERM = 18,           // term bits before the round bit
  parameter int LEFT = 0             // left shifts of up to LEFT bits are exact
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] value,
  input  logic        [23:0]      m,
  input  logic        [5:0]       amount_s1,   // shift s + LEFT - 1, at most 63
  input  logic [WIDTH+LEFT+23:0]  mask_s1,     // product bits, LEFT bits up, at or above amount + TERM
  input  logic                    left_s1,     // shift s of -LEFT or less
  input  logic                    scalar_zero_s1,
  output logic signed [TERM-1:0]  term_s2,
  output logic                    round_s2
);

  localparam int PRODUCT = WIDTH + 24 + LEFT;
  localparam logic signed [TERM-1:0] TERM_MIN = {1'b1, {(TERM - 1){1'b0}}};
  localparam logic signed [TERM-1:0] TERM_MAX = {1'b0, {(TERM - 1){1'b1}}};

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
  logic signed [WIDTH+23:0] product_exact;
  logic signed [PRODUCT-1:0] product;
  logic signed [PRODUCT-1:0] shifted;
  logic                      overflow;
  logic                      negative;
  logic [PRODUCT-TERM-2:0]   shifted_high_unused;

  assign product_high = high_s1 + (low_s1 >>> 12);
  assign product_exact = {product_high, low_s1[11:0]};

  // A negative product, taken 1 lower, moves up LEFT bits with ones below it:
  // p 2^LEFT - 1, which keeps the rounding of ties away from zero.
  if (LEFT == 0) begin : g_exact
    assign product = product_exact;
  end else begin : g_left
    assign product = {product_exact, {LEFT{product_exact[WIDTH+23]}}};
  end
  assign shifted = product >>> amount_s1;
  assign shifted_high_unused = shifted[PRODUCT-1:TERM+1];
  assign negative = product[PRODUCT-1];
  assign overflow = |((product ^ {PRODUCT{negative}}) & mask_s1);

  // A shift of -LEFT or less leaves a nonzero product at 2^(23 + LEFT) or more
  // with the divider's mantissa, beyond the result of its update, so it only
  // saturates.
  always_ff @(posedge clk) begin
    if (left_s1) begin
      if (!nonzero_s1 || scalar_zero_s1) begin
        term_s2 <= '0;
      end else if (negative) begin
        term_s2 <= TERM_MIN;
      end else begin
        term_s2 <= TERM_MAX;
      end
      round_s2 <= 1'b0;
    end else if (overflow) begin
      term_s2 <= negative ? TERM_MIN : TERM_MAX;
      round_s2 <= 1'b0;
    end else begin
      term_s2 <= shifted[TERM:1];
      round_s2 <= shifted[0];
    end
  end

endmodule
