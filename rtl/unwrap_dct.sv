// 64-point DCT-II and DCT-III engine of one lane, one sample a cycle.
module unwrap_dct
  import unwrap_dct_pkg::*;
#(
  parameter int EARLY_CYCLES = 0  // lead of early_valid over out_valid
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               mode,
  input  logic [2:0]         shift,
  input  logic               fine_on,    // DCT-III line of pass C
  input  logic [2:0]         fine_line,  // fine bits that pass C leaves on the input line's column
  input  logic               fine_odd,   // the input line's column is odd
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [15:0] in_data,
  output logic               early_valid,
  output logic               out_valid,
  output logic               out_first,
  output logic signed [15:0] out_data
);

  // UNIT CHAIN
  // DCT-II runs through the units from 0 up, DCT-III from the last unit down.
  // 0 to 11: butterfly and multiplier of the levels 64 down to 2.
  // 12 to 20: odd sums and swaps between bit-reversed and even-then-odd order.
  // Samples enter and leave in Gray-code order, in which the partners of
  // every level are half a block apart. An odd sum takes DISTANCE + 1 cycles
  // in DCT-II and one in DCT-III, and DCT-III makes up the difference before
  // its first unit.

  localparam int UNITS = 21;
  localparam int EQUALIZE = 7;         // sum of the odd-sum distances
  localparam int ROUND = 2;            // stages of the output rounding

  localparam int LATENCY_II [UNITS] = '{
    33, 2, 17, 2, 9, 2, 5, 2, 3, 2, 2, 2,
    2, 3, 3, 2, 12, 4, 6, 3, 2
  };
  localparam int LATENCY_III [UNITS] = '{
    33, 2, 17, 2, 9, 2, 5, 2, 3, 2, 2, 2,
    1, 3, 1, 1, 12, 4, 6, 1, 1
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

  // The sample register, the units and the two rounding stages
  localparam int COMPUTED_LATENCY = 1 + offset_ii(UNITS) + ROUND;

  if (COMPUTED_LATENCY != DCT_LATENCY) begin : g_latency_check
    $error("DCT_LATENCY must be %0d", COMPUTED_LATENCY);
  end

  // INPUT REGISTERS

  logic signed [15:0] sample;
  logic [5:0] phase;       // slot of sample within its line
  logic [5:0] next_phase;
  logic mode_q;
  logic [2:0] shift_q;

  always_ff @(posedge clk) begin
    sample <= in_data;
    mode_q <= mode;
    shift_q <= shift;
  end

  assign next_phase = (rst || in_first) ? 6'd0 : phase + 6'd1;

  always_ff @(posedge clk) begin
    phase <= next_phase;
  end

  // CONTROL SLOTS
  // Slot of the sample at the input of each unit in the next cycle. Every unit
  // registers its controls from it a cycle ahead. The slot counts on from the
  // phase, which is wrong only in the first cycle of a pass. No unit but the
  // first holds data of the pass then, so only the first takes the restart
  // and the mode from the ports.

  logic [5:0] unit_slot [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_slot
    if (unit == 0) begin : g_first
      assign unit_slot[unit] = mode ? next_phase - 6'(offset_iii(unit)) : next_phase;
    end else begin : g_counted
      assign unit_slot[unit] = mode_q ? phase + 6'd1 - 6'(offset_iii(unit)) : phase + 6'd1 - 6'(offset_ii(unit));
    end
  end

  // DCT-III ENTRY
  // The coefficients wait EQUALIZE cycles. X[0] enters at half weight. A
  // coefficient with fine bits enters shifted by as many bits less. In pass C,
  // coefficient k of column l carries fine_bits(k, l), which is
  // fine_entry(max(k, l)) but for coefficient 1 - l of columns 0 and 1. The
  // column part is held from the line's first coefficient at the entry,
  // because the port moves on to the next line EQUALIZE cycles earlier. In
  // pass D, coefficient k carries the bits that pass C left on column k.

  `include "unwrap_eigen_fine.svh"

  // Count of a column's coefficients by the bits it keeps on its result
  function automatic logic [7:0][2:0] entry_by_column();
    logic [7:0][2:0] counts;
    counts = '0;
    for (int index = 63; index >= 0; index--) begin
      counts[column_fine_entry(6'(index))] = fine_entry(6'(index));
    end
    return counts;
  endfunction

  localparam logic [7:0][2:0] ENTRY_BY_COLUMN = entry_by_column();

  // Entry count of coefficient k in pass C as the logic below forms it
  function automatic logic [2:0] pass_c_fine(input logic [5:0] k, input logic [5:0] l);
    logic [2:0] column;
    column = column_fine_entry(l);
    if (column == 3'd0 && k == {5'd0, !l[0]}) begin
      return 3'd0;
    end
    if (k == 6'd0 || fine_entry(k) < ENTRY_BY_COLUMN[column]) begin
      return ENTRY_BY_COLUMN[column];
    end
    return fine_entry(k);
  endfunction

  // Every (k, l) of pass C, and pass D's X[0], which carries none
  function automatic bit fine_tables_match();
    for (int l = 0; l < 64; l++) begin
      for (int k = 0; k < 64; k++) begin
        if (pass_c_fine(6'(k), 6'(l)) != fine_bits(6'(k), 6'(l))) begin
          return 1'b0;
        end
      end
    end
    return column_fine_entry(6'd0) == 3'd0;
  endfunction

  if (!fine_tables_match()) begin : g_fine_check
    $error("fine_bits must follow from fine_entry and column_fine_entry, which must be 0 at index 0");
  end

  logic signed [15:0] entering;
  logic signed [DCT_WIDTH-1:0] entry;
  logic [5:0] entry_slot;      // slot of the coefficient at the entry in the next cycle
  logic [5:0] entry_index;     // its coefficient index
  logic [2:0] line_fine;       // fine bits that the entering line keeps on its result
  logic [2:0] next_line_fine;
  logic       line_odd;        // the entering line's column is odd
  logic       next_line_odd;
  logic       pair_skip;       // coefficient 1 - l of column l below 2, which carries none
  logic [2:0] first_fine;      // count of X[0], from the port
  logic [2:0] line_entry_fine; // column count of the other coefficients
  logic [2:0] index_fine;
  logic [2:0] next_fine;
  logic [2:0] entry_shift;

  unwrap_dct_delay #(
    .DEPTH (EQUALIZE),
    .WIDTH (16)
  ) u_equalize (
    .clk      (clk),
    .in_data  (sample),
    .out_data (entering)
  );

  assign entry_slot = next_phase - 6'(EQUALIZE);
  assign entry_index = {entry_slot[4:0], entry_slot[5]};
  assign next_line_fine = (entry_slot == 6'd0) ? (fine_on ? fine_line : 3'd0) : line_fine;
  assign next_line_odd = (entry_slot == 6'd0) ? fine_odd : line_odd;
  assign pair_skip = fine_on && (next_line_fine == 3'd0) && (entry_index == {5'd0, !next_line_odd});
  assign first_fine = fine_on ? ENTRY_BY_COLUMN[fine_line] : 3'd0;
  assign line_entry_fine = fine_on ? ENTRY_BY_COLUMN[line_fine] : 3'd0;
  assign index_fine = fine_on ? fine_entry(entry_index) : column_fine_entry(entry_index);

  always_comb begin
    if (pair_skip) begin
      next_fine = 3'd0;
    end else if (entry_slot == 6'd0) begin
      next_fine = first_fine;
    end else if (index_fine > line_entry_fine) begin
      next_fine = index_fine;
    end else begin
      next_fine = line_entry_fine;
    end
  end

  always_ff @(posedge clk) begin
    line_fine <= next_line_fine;
    line_odd <= next_line_odd;
    entry_shift <= ((entry_slot == 6'd0) ? 3'(DCT_FRACTION_III - 1) : 3'(DCT_FRACTION_III)) - next_fine;
  end

  assign entry = DCT_WIDTH'(entering) <<< entry_shift;

  // LINKS
  // Every unit selects its input by its own copy of mode, which keeps the
  // select off a wide fanout.

  logic signed [DCT_WIDTH-1:0] unit_forward [UNITS];
  logic signed [DCT_WIDTH-1:0] unit_backward [UNITS];
  logic signed [DCT_WIDTH-1:0] unit_out [UNITS];

  for (genvar unit = 0; unit < UNITS; unit++) begin : g_link
    if (unit == 0) begin : g_head
      assign unit_forward[unit] = DCT_WIDTH'(sample) <<< DCT_FRACTION_II;
    end else begin : g_previous
      assign unit_forward[unit] = unit_out[unit-1];
    end

    if (unit == UNITS - 1) begin : g_entry
      assign unit_backward[unit] = entry;
    end else begin : g_next
      assign unit_backward[unit] = unit_out[unit+1];
    end
  end

  // LEVELS 64 DOWN TO 2

  for (genvar level = 0; level < 6; level++) begin : g_level
    localparam int SLOT = 6 - level;
    localparam int BUTTERFLY = 2 * level;
    localparam int MULTIPLIER = BUTTERFLY + 1;

    logic second_half;

    always_ff @(posedge clk) begin
      second_half <= unit_slot[BUTTERFLY][SLOT-1];
    end

    unwrap_dct_butterfly #(
      .SIZE (1 << SLOT)
    ) u_butterfly (
      .clk         (clk),
      .mode        (mode),
      .second_half (second_half),
      .forward     (unit_forward[BUTTERFLY]),
      .backward    (unit_backward[BUTTERFLY]),
      .out_data    (unit_out[BUTTERFLY])
    );

    unwrap_dct_multiplier #(
      .SIZE (1 << SLOT),
      .SLOT (SLOT)
    ) u_multiplier (
      .clk       (clk),
      .mode      (mode),
      .next_slot (unit_slot[MULTIPLIER][SLOT-1:0]),
      .forward   (unit_forward[MULTIPLIER]),
      .backward  (unit_backward[MULTIPLIER]),
      .out_data  (unit_out[MULTIPLIER])
    );
  end

  // ODD SUMS AND REORDERING
  // Leaving the multipliers, slot bit 5-i holds bit i of the coefficient
  // index. Each odd sum needs the index bits above its own in order at the
  // bottom of the slot, so that index k + 2^(d+1) is a fixed distance away.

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

    // Slot of the sample leaving the delay line. It has a partner unless its
    // index bit d is 0 or the partner index would pass 63.
    assign position = unit_slot[UNIT] - 6'(ODD_DISTANCE[sum]);

    always_ff @(posedge clk) begin
      partner <= position[ODD_SELECT[sum]] && ((position & ODD_CARRY[sum]) != ODD_CARRY[sum]);
    end

    unwrap_dct_odd_sum #(
      .DISTANCE (ODD_DISTANCE[sum])
    ) u_odd_sum (
      .clk      (clk),
      .mode     (mode),
      .partner  (partner),
      .forward  (unit_forward[UNIT]),
      .backward (unit_backward[UNIT]),
      .out_data (unit_out[UNIT])
    );
  end

  // Two neighbouring swaps without output registers would close a loop
  // through their direction selects, so the middle one of three keeps its own.
  localparam int SWAP_UNIT [4] = '{13, 16, 17, 18};
  localparam int SWAP_HIGH [4] = '{2, 4, 2, 3};
  localparam int SWAP_LOW [4] = '{0, 2, 0, 1};
  localparam bit SWAP_REGISTERED [4] = '{1'b0, 1'b0, 1'b1, 1'b0};

  for (genvar swap = 0; swap < 4; swap++) begin : g_swap
    localparam int UNIT = SWAP_UNIT[swap];

    logic bypass;

    always_ff @(posedge clk) begin
      bypass <= unit_slot[UNIT][SWAP_HIGH[swap]] && !unit_slot[UNIT][SWAP_LOW[swap]];
    end

    unwrap_dct_swap #(
      .DEPTH      ((1 << SWAP_HIGH[swap]) - (1 << SWAP_LOW[swap])),
      .WIDTH      (DCT_WIDTH),
      .REGISTERED (SWAP_REGISTERED[swap])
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
  // sat16(rnd(value, fraction + shift - fine)), ties away from zero, where a
  // line of pass C keeps the fine bits of its column. DCT-II rounds the output
  // of the last unit, DCT-III that of level 64.
  //
  // More than one line is in flight, so the shift of each line is set aside
  // when the next one enters and taken up by the first stage at the line's
  // first result. The second stage keeps its own copy for the last result of
  // the line before.

  localparam logic [5:0] ROUND_PHASE = 6'(offset_ii(UNITS));  // phase at slot 0 of the first stage

  logic [3:0] waiting_drop;  // right shift of the line between entry and rounding
  logic [3:0] round_drop;
  logic [3:0] scale_drop;
  logic signed [DCT_WIDTH-1:0] result;
  logic signed [15:0] rounded_result;
  logic signed [DCT_WIDTH:0] half_lsb;
  logic signed [DCT_WIDTH:0] rounded;
  logic signed [DCT_WIDTH:0] scaled;

  always_ff @(posedge clk) begin
    if (entry_slot == 6'd0) begin
      waiting_drop <= mode_q ? 4'(DCT_FRACTION_III) + 4'(shift_q) - 4'(line_fine) : 4'(DCT_FRACTION_II) + 4'(shift_q);
    end
  end

  assign round_drop = (phase == ROUND_PHASE) ? waiting_drop : scale_drop;
  assign result = mode_q ? unit_out[0] : unit_out[UNITS-1];
  assign half_lsb = (DCT_WIDTH+1)'(1) <<< (round_drop - 4'd1);

  always_ff @(posedge clk) begin
    scale_drop <= round_drop;
    rounded <= (DCT_WIDTH+1)'(result) + half_lsb - (DCT_WIDTH+1)'(result[DCT_WIDTH-1]);
  end

  assign scaled = rounded >>> scale_drop;

  always_ff @(posedge clk) begin
    if (scaled > 32767) begin
      rounded_result <= 16'sd32767;
    end else if (scaled < -32768) begin
      rounded_result <= -16'sd32768;
    end else begin
      rounded_result <= scaled[15:0];
    end
  end

  assign out_data = rounded_result;

  // VALID AND FIRST
  // A pass is a run of whole lines followed by at least DCT_LATENCY idle
  // cycles, so out_valid is in_valid delayed by one timer for its rise and one
  // for its fall, and out_first marks every 64th cycle from the rise. The same
  // timers give early_valid, EARLY_CYCLES ahead of out_valid.

  localparam int OUTPUT_DELAY = DCT_LATENCY - 1;

  if (EARLY_CYCLES < 0 || EARLY_CYCLES > OUTPUT_DELAY - 2) begin : g_early_check
    $error("EARLY_CYCLES must lie between 0 and %0d", OUTPUT_DELAY - 2);
  end

  logic valid_q;
  logic valid_before;
  logic [7:0] rise_timer;
  logic [7:0] fall_timer;
  logic [5:0] out_slot;
  logic start;
  logic stop;
  logic early_start;
  logic early_stop;

  assign start = (rise_timer == 8'd1);
  assign stop = (fall_timer == 8'd1);
  assign early_start = (rise_timer == 8'(EARLY_CYCLES + 1));
  assign early_stop = (fall_timer == 8'(EARLY_CYCLES + 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= 1'b0;
      valid_before <= 1'b0;
      rise_timer <= '0;
      fall_timer <= '0;
      early_valid <= 1'b0;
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
      early_valid <= early_start || (early_valid && !early_stop);
      out_valid <= start || (out_valid && !stop);
      out_first <= start || (out_valid && !stop && out_slot == 6'd63);
      out_slot <= start ? 6'd0 : out_slot + 6'd1;
    end
  end

endmodule
