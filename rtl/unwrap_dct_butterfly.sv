// One level of the Lee factorization: mirror butterfly around a last-in first-out store.
module unwrap_dct_butterfly #(
  parameter int SIZE  = 64,
  parameter int WIDTH = 29
) (
  input  logic                    clk,
  input  logic                    mode,         // 0 DCT-II, 1 DCT-III
  input  logic                    second_half,  // in_data is in the second half of its block
  input  logic                    odd_block,    // block is the odd half of its parent, or the whole line
  input  logic signed [WIDTH-1:0] forward,      // from the unit before, in DCT-II
  input  logic signed [WIDTH-1:0] backward,     // from the unit after, in DCT-III
  output logic signed [WIDTH-1:0] out_data
);

  localparam int HALF = SIZE / 2;

  logic direction;
  logic signed [WIDTH-1:0] in_data;  // registered, so that the adders start at a flop
  logic signed [WIDTH-1:0] store [HALF];
  logic signed [WIDTH-1:0] stored;
  logic signed [WIDTH-1:0] total;
  logic signed [WIDTH-1:0] difference;
  logic signed [WIDTH-1:0] reverse_difference;
  logic signed [WIDTH-1:0] emit;
  logic signed [WIDTH-1:0] keep;

  // INPUT
  // The controls refer to the sample in in_data, one cycle after it arrives.

  always_ff @(posedge clk) begin
    direction <= mode;
  end

  always_ff @(posedge clk) begin
    in_data <= direction ? backward : forward;
  end

  // BUTTERFLY
  // The first half of a block is stored. In the second half each sample meets
  // its mirror partner at the left end of the store. One result leaves now and
  // the other enters at the right end, to leave in the first half of the next block.

  assign stored = store[0];
  assign total = stored + in_data;
  assign difference = stored - in_data;
  assign reverse_difference = in_data - stored;

  // DCT-II sends the sums on and keeps the differences. Even blocks arrive
  // reversed, so their difference is taken the other way round.
  // DCT-III sends y[n] on and keeps y[SIZE-1-n], except in even blocks, whose
  // parent wants them reversed.
  always_comb begin
    if (!direction) begin
      emit = total;
      keep = odd_block ? difference : reverse_difference;
    end else begin
      emit = odd_block ? total : difference;
      keep = odd_block ? difference : total;
    end
  end

  // STORE
  // Shifts right while a block fills and left while it drains, so it reverses
  // the stored half and returns the kept results in reverse order of entry.

  always_ff @(posedge clk) begin
    if (!second_half) begin
      store[0] <= in_data;
      for (int i = 1; i < HALF; i++) begin
        store[i] <= store[i-1];
      end
    end else begin
      for (int i = 0; i < HALF - 1; i++) begin
        store[i] <= store[i+1];
      end
      store[HALF-1] <= keep;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= second_half ? emit : store[HALF-1];
  end

endmodule
