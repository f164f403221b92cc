// 64-point DCT-II and DCT-III engine of one lane, one sample a cycle.
module unwrap_dct
  import unwrap_dct_pkg::*;
(
  input  logic               clk,
  input  logic               rst,
  input  logic               mode,
  input  logic [2:0]         shift,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_data,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [15:0] out_data
);

  localparam int WIDTH = 29;           // internal values, 6 fraction bits in DCT-II and 7 in DCT-III
  localparam int UNITS = DCT_NATURAL_ORDER ? 26 : 21;
  localparam int EQUALIZE = 7;         // sum of the odd-sum distances
  localparam int OUTPUT_DELAY = DCT_LATENCY - 1;

  // UNIT CHAIN
  // DCT-II runs through the units from 0 up, DCT-III from the last unit down.
  // 0 to 11: butterfly and multiplier of the levels 64 down to 2.
  // 12 to 20: odd sums and swaps from bit-reversed to even-then-odd order.
  // 21 to 25: swaps from even-then-odd to natural order.
  // An odd sum takes DISTANCE + 1 cycles in DCT-II and one in DCT-III, and
  // DCT-III makes up the difference before its first unit.

  localparam int LATENCY_II [26] = '{
    34, 2, 18, 2, 10, 2, 6, 2, 4, 2, 3, 2,
    2, 4, 3, 2, 13, 4, 7, 3, 2,
    17, 9, 5, 3, 2
  };
  localparam int LATENCY_III [26] = '{
    34, 2, 18, 2, 10, 2, 6, 2, 4, 2, 3, 2,
    1, 4, 1, 1, 13, 4, 7, 1, 1,
    17, 9, 5, 3, 2
  };

  function automatic int offset_ii(input int unit);
    int total;
    total = 0;
    for (int i = 0; i < unit; i++) begin
      total += LATENCY_II[i];
    end
    return total;
  endfunction

  function automatic int offset_iii(input int unit);
    int total;
    total = EQUALIZE;
    for (int i = unit + 1; i < UNITS; i++) begin
      total += LATENCY_III[i];
    end
    return total;
  endfunction

  // INPUT REGISTERS

  logic signed [15:0] sample;
  logic [5:0] phase;  // slot of sample within its line
  logic mode_q;
  logic [2:0] shift_q;

  always_ff @(posedge clk) begin
    sample <= in_data;
    mode_q <= mode;
    shift_q <= shift;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
    end else begin
      phase <= in_first ? 6'd0 : phase + 6'd1;
    end
  end

  // DCT-III ENTRY
  // The coefficients wait EQUALIZE cycles. X[0] enters at half weight.

  logic signed [15:0] waiting [EQUALIZE];
  logic signed [15:0] entering;
  logic signed [WIDTH-1:0] entry;
  logic signed [WIDTH-1:0] head;

  always_ff @(posedge clk) begin
    waiting[0] <= sample;
    for (int i = 1; i < EQUALIZE; i++) begin
      waiting[i] <= waiting[i-1];
    end
  end

  assign entering = waiting[EQUALIZE-1];
  assign entry = (phase == 6'(EQUALIZE)) ? {{7{entering[15]}}, entering, 6'b0} : {{6{entering[15]}}, entering, 7'b0};
  assign head = {{7{sample[15]}}, sample, 6'b0};

  // LINKS
  // Every unit selects its input by its own copy of mode, registered from the
  // port like mode_q, which keeps the select off a wide fanout.

  logic signed [WIDTH-1:0] unit_forward [UNITS];
  logic signed [WIDTH-1:0] unit_backward [UNITS];
  logic signed [WIDTH-1:0] unit_out [UNITS];
  logic [5:0] unit_phase [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_link
    if (unit == 0) begin : g_head
      assign unit_forward[unit] = head;
    end else begin : g_previous
      assign unit_forward[unit] = unit_out[unit-1];
    end

    if (unit == UNITS - 1) begin : g_entry
      assign unit_backward[unit] = entry;
    end else begin : g_next
      assign unit_backward[unit] = unit_out[unit+1];
    end

    assign unit_phase[unit] = mode_q ? phase - 6'(offset_iii(unit)) : phase - 6'(offset_ii(unit));
  end

  // LEVELS 64 DOWN TO 2

  for (genvar level = 0; level < 6; level++) begin : g_level
    localparam int SLOT = 6 - level;
    localparam int BUTTERFLY = 2 * level;
    localparam int MULTIPLIER = 2 * level + 1;

    logic second_half;
    logic odd_block;
    logic [SLOT-1:0] next_slot;

    // The butterfly registers its input, and its controls with it
    always_ff @(posedge clk) begin
      second_half <= unit_phase[BUTTERFLY][SLOT-1];
    end

    if (level == 0) begin : g_line
      assign odd_block = 1'b1;
    end else begin : g_block
      always_ff @(posedge clk) begin
        odd_block <= unit_phase[BUTTERFLY][SLOT];
      end
    end

    unwrap_dct_butterfly #(
      .SIZE  (1 << SLOT),
      .WIDTH (WIDTH)
    ) u_butterfly (
      .clk         (clk),
      .mode        (mode),
      .second_half (second_half),
      .odd_block   (odd_block),
      .forward     (unit_forward[BUTTERFLY]),
      .backward    (unit_backward[BUTTERFLY]),
      .out_data    (unit_out[BUTTERFLY])
    );

    assign next_slot = unit_phase[MULTIPLIER][SLOT-1:0] + SLOT'(1);

    unwrap_dct_multiplier #(
      .SIZE  (1 << SLOT),
      .WIDTH (WIDTH),
      .SLOT  (SLOT)
    ) u_multiplier (
      .clk       (clk),
      .mode      (mode),
      .next_slot (next_slot),
      .forward   (unit_forward[MULTIPLIER]),
      .backward  (unit_backward[MULTIPLIER]),
      .out_data  (unit_out[MULTIPLIER])
    );
  end

  // ODD SUMS AND REORDERING
  // Leaving the multipliers, slot bit 5-i holds bit i of the coefficient
  // index. Each odd sum needs the index bits above its own in order at the
  // bottom of the slot, so that index k + 2^(d+1) is a fixed distance away.
  // Their controls are registered a cycle ahead, from the slot plus one. That
  // slot is wrong only in the cycle after in_first, which reaches no unit here
  // with data: DCT-II reaches them after level 64, DCT-III after EQUALIZE.

  localparam int ODD_UNIT [5] = '{12, 14, 15, 19, 20};
  localparam int ODD_DISTANCE [5] = '{1, 2, 1, 2, 1};
  localparam int ODD_SELECT [5] = '{1, 0, 3, 0, 5};        // slot bit of index bit d
  localparam logic [5:0] ODD_CARRY [5] = '{               // slot bits of index bits d+1 to 5
    6'b000001, 6'b000110, 6'b000111, 6'b011110, 6'b011111
  };

  for (genvar sum = 0; sum < 5; sum++) begin : g_odd_sum
    localparam int UNIT = ODD_UNIT[sum];

    logic [5:0] position;
    logic partner;

    // Slot of the sample leaving the delay line next cycle. It has a partner
    // unless its index bit d is 0 or the partner index would pass 63.
    assign position = unit_phase[UNIT] + 6'd1 - 6'(ODD_DISTANCE[sum]);

    always_ff @(posedge clk) begin
      partner <= position[ODD_SELECT[sum]] && ((position & ODD_CARRY[sum]) != ODD_CARRY[sum]);
    end

    unwrap_dct_odd_sum #(
      .DISTANCE (ODD_DISTANCE[sum]),
      .WIDTH    (WIDTH)
    ) u_odd_sum (
      .clk      (clk),
      .mode     (mode),
      .partner  (partner),
      .forward  (unit_forward[UNIT]),
      .backward (unit_backward[UNIT]),
      .out_data (unit_out[UNIT])
    );
  end

  localparam int SWAP_COUNT = DCT_NATURAL_ORDER ? 9 : 4;
  localparam int SWAP_UNIT [9] = '{13, 16, 17, 18, 21, 22, 23, 24, 25};
  localparam int SWAP_HIGH [9] = '{2, 4, 2, 3, 5, 4, 3, 2, 1};
  localparam int SWAP_LOW [9] = '{0, 2, 0, 1, 4, 3, 2, 1, 0};

  for (genvar swap = 0; swap < SWAP_COUNT; swap++) begin : g_swap
    localparam int UNIT = SWAP_UNIT[swap];

    logic [5:0] position;
    logic bypass;

    assign position = unit_phase[UNIT] + 6'd1;

    always_ff @(posedge clk) begin
      bypass <= position[SWAP_HIGH[swap]] && !position[SWAP_LOW[swap]];
    end

    unwrap_dct_swap #(
      .HIGH  (SWAP_HIGH[swap]),
      .LOW   (SWAP_LOW[swap]),
      .WIDTH (WIDTH)
    ) u_swap (
      .clk      (clk),
      .mode     (mode),
      .bypass   (bypass),
      .forward  (unit_forward[UNIT]),
      .backward (unit_backward[UNIT]),
      .out_data (unit_out[UNIT])
    );
  end

  // OUTPUT ROUNDING
  // sat16(rnd(value, fraction + shift)), ties away from zero.

  logic signed [WIDTH-1:0] result;
  logic [3:0] dropped;  // bits that the rounding drops
  logic signed [WIDTH:0] half_lsb;
  logic signed [WIDTH:0] rounded;
  logic signed [WIDTH:0] scaled;

  assign result = mode_q ? unit_out[0] : unit_out[UNITS-1];
  assign dropped = (mode_q ? 4'd7 : 4'd6) + 4'(shift_q);
  assign half_lsb = (WIDTH+1)'(1) <<< (dropped - 4'd1);

  always_ff @(posedge clk) begin
    rounded <= (WIDTH+1)'(result) + half_lsb - (WIDTH+1)'(result[WIDTH-1]);
  end

  assign scaled = rounded >>> dropped;

  always_ff @(posedge clk) begin
    if (scaled > 32767) begin
      out_data <= 16'sd32767;
    end else if (scaled < -32768) begin
      out_data <= -16'sd32768;
    end else begin
      out_data <= scaled[15:0];
    end
  end

  // VALID AND FIRST
  // A pass is a run of whole lines followed by at least DCT_LATENCY idle
  // cycles, so out_valid is in_valid delayed by one timer for its rise and one
  // for its fall, and out_first marks every 64th cycle from the rise.

  logic valid_q;
  logic valid_before;
  logic [7:0] rise_timer;
  logic [7:0] fall_timer;
  logic [5:0] out_slot;
  logic start;
  logic stop;

  assign start = (rise_timer == 8'd1);
  assign stop = (fall_timer == 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      valid_before <= 1'b0;
      rise_timer <= '0;
      fall_timer <= '0;
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_slot <= '0;
    end else begin
      valid_q <= in_valid;
      valid_before <= valid_q;
      if (valid_q && !valid_before) begin
        rise_timer <= 8'(OUTPUT_DELAY - 1);
      end else if (rise_timer != 8'd0) begin
        rise_timer <= rise_timer - 8'd1;
      end
      if (!valid_q && valid_before) begin
        fall_timer <= 8'(OUTPUT_DELAY - 1);
      end else if (fall_timer != 8'd0) begin
        fall_timer <= fall_timer - 8'd1;
      end
      out_valid <= start || (out_valid && !stop);
      out_first <= start || (out_valid && !stop && out_slot == 6'd63);
      out_slot <= start ? 6'd0 : out_slot + 6'd1;
    end
  end

endmodule
