// Iterative divider that forms the step scalars alpha and beta one quotient bit a cycle.
module unwrap_divider (
  input  logic              clk,
  input  logic              rst,
  input  logic              start,
  input  logic       [47:0] num,
  input  logic       [47:0] den,
  output logic              busy,
  output logic              done,
  output logic              den_zero,
  output logic              sign,
  output logic       [23:0] m,
  output logic signed [7:0] k
);

  localparam int QUOTIENT_BITS = 26;

  typedef enum logic [2:0] {
    IDLE,
    MAGNITUDE,
    COUNT,
    NORMALIZE,
    DIVIDE,
    ROUND
  } state_t;

  // CONTROL

  state_t      state;
  logic [4:0]  step;  // quotient bits still to form
  logic        accept;
  logic        trivial;

  assign accept = start && !busy;
  assign trivial = (den == 48'd0) || (num == 48'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      step <= '0;
      busy <= 1'b0;
      done <= 1'b0;
      den_zero <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (accept && trivial) begin
            done <= 1'b1;
            den_zero <= (den == 48'd0);
          end else if (accept) begin
            state <= MAGNITUDE;
            busy <= 1'b1;
            den_zero <= 1'b0;
          end
        end
        MAGNITUDE: begin
          state <= COUNT;
        end
        COUNT: begin
          state <= NORMALIZE;
        end
        NORMALIZE: begin
          state <= DIVIDE;
          step <= 5'(QUOTIENT_BITS - 1);
        end
        DIVIDE: begin
          step <= step - 5'd1;
          if (step == 5'd0) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= IDLE;
          busy <= 1'b0;
          done <= 1'b1;
        end
        default: begin
          state <= IDLE;
          busy <= 1'b0;
        end
      endcase
    end
  end

  // OPERANDS
  //
  // The dividend and divisor registers take the raw operands, then their
  // magnitudes, then the normalized values, and the dividend register then
  // holds the remainder of the quotient loop.

  logic [48:0] remainder;
  logic [47:0] divisor;
  logic        negative;
  logic [47:0] dividend;

  assign dividend = remainder[47:0];

  // LEADING ZEROS

  logic [5:0] dividend_zeros;
  logic [5:0] divisor_zeros;
  logic [5:0] dividend_count;
  logic [5:0] divisor_count;

  always_comb begin
    dividend_count = 6'd0;
    divisor_count = 6'd0;
    for (int i = 0; i < 48; i++) begin
      if (dividend[i]) begin
        dividend_count = 6'(47 - i);
      end
      if (divisor[i]) begin
        divisor_count = 6'(47 - i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == COUNT) begin
      dividend_zeros <= dividend_count;
      divisor_zeros <= divisor_count;
    end
  end

  // QUOTIENT LOOP
  //
  // Both operands are normalized to bit 47, so the quotient lies in (1/2, 2)
  // and 26 bits hold floor(dividend 2^25 / divisor). The remainder subtract is
  // split at bit 24 and the upper half is formed for both borrows, to keep the
  // loop within one 25-bit subtract and a select. After a subtract that fits,
  // the remainder is below the divisor and the top difference bit is zero.

  logic [QUOTIENT_BITS-1:0] quotient;
  logic signed [8:0] exponent;  // 23 less the dividend length plus the divisor length
  logic        low_borrow;
  logic [23:0] low_difference;
  logic        high_borrow;
  logic        high_borrow_in;  // the same with a borrow from the low half
  logic        high_spare_unused;
  logic        high_spare_in_unused;
  logic [23:0] high_difference;
  logic [23:0] high_difference_in;
  logic        fits;

  assign {low_borrow, low_difference} = {1'b0, remainder[23:0]} - {1'b0, divisor[23:0]};
  assign {high_borrow, high_spare_unused, high_difference} = {1'b0, remainder[48:24]} - {2'b00, divisor[47:24]};
  assign {high_borrow_in, high_spare_in_unused, high_difference_in} = {1'b0, remainder[48:24]} - {2'b00, divisor[47:24]} - 26'd1;
  assign fits = low_borrow ? !high_borrow_in : !high_borrow;

  // The magnitude of -2^47 is 2^47, which still fits 48 unsigned bits.
  always_ff @(posedge clk) begin
    if (accept) begin
      remainder <= {1'b0, num};
      divisor <= den;
      negative <= num[47] ^ den[47];
    end else if (state == MAGNITUDE) begin
      remainder <= {1'b0, dividend[47] ? 48'(-dividend) : dividend};
      divisor <= divisor[47] ? 48'(-divisor) : divisor;
    end else if (state == NORMALIZE) begin
      remainder <= {1'b0, dividend << dividend_zeros};
      divisor <= divisor << divisor_zeros;
      exponent <= 9'sd23 + $signed({3'b000, dividend_zeros}) - $signed({3'b000, divisor_zeros});
    end else if (state == DIVIDE) begin
      quotient <= {quotient[QUOTIENT_BITS-2:0], fits};
      if (fits && low_borrow) begin
        remainder <= {high_difference_in, low_difference, 1'b0};
      end else if (fits) begin
        remainder <= {high_difference, low_difference, 1'b0};
      end else begin
        remainder <= {remainder[47:0], 1'b0};
      end
    end
  end

  // ROUND
  //
  // A leading quotient bit of 0 means the dividend mantissa was the smaller,
  // so the exponent grows by one. The guard bit is the LSB of the 25 bits kept.

  logic [24:0] kept;
  logic [24:0] rounded;
  logic signed [8:0] exponent_kept;

  assign kept = quotient[25] ? quotient[25:1] : quotient[24:0];
  assign rounded = (kept >> 1) + 25'(kept[0]);
  assign exponent_kept = quotient[25] ? exponent : exponent + 9'sd1;

  always_ff @(posedge clk) begin
    if (state == IDLE && accept && trivial) begin
      sign <= 1'b0;
      m <= '0;
      k <= '0;
    end else if (state == ROUND) begin
      sign <= negative;
      if (rounded[24]) begin
        m <= 24'h800000;
        k <= 8'(exponent_kept - 9'sd1);
      end else begin
        m <= rounded[23:0];
        k <= 8'(exponent_kept);
      end
    end
  end

endmodule
