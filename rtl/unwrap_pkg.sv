// Pass codes, destinations and shared constants of the unwrapper.
package unwrap_pkg;

  localparam int LANES = 4;

  // PASSES
  localparam logic [3:0] PASS_IDLE = 4'd0;
  localparam logic [3:0] PASS_I    = 4'd1;
  localparam logic [3:0] PASS_R    = 4'd2;
  localparam logic [3:0] PASS_A    = 4'd3;
  localparam logic [3:0] PASS_B    = 4'd4;
  localparam logic [3:0] PASS_C    = 4'd5;
  localparam logic [3:0] PASS_D    = 4'd6;
  localparam logic [3:0] PASS_E    = 4'd7;
  localparam logic [3:0] PASS_F    = 4'd8;
  localparam logic [3:0] PASS_O    = 4'd9;

  // VECTOR UPDATE AND DOT OPERATIONS
  localparam logic       UPD_P  = 1'b0;
  localparam logic       UPD_XR = 1'b1;
  localparam logic [1:0] DOT_RZ = 2'd0;
  localparam logic [1:0] DOT_PQ = 2'd1;
  localparam logic [1:0] DOT_RR = 2'd2;

  // TRANSFORM SCALING
  localparam logic [2:0] SHIFT_A = 3'd4;
  localparam logic [2:0] SHIFT_B = 3'd2;
  localparam logic [2:0] SHIFT_C = 3'd0;
  localparam logic [2:0] SHIFT_D = 3'd0;

  // Read pipeline: request, address register, macro, capture, crossbar, destination, consumer input.
  localparam int READ_TO_INPUT = 6;

  // Lane 0 takes a transpose tile's first sample once all eight words are loaded, seven cycles after its first word.
  localparam int TILE_WAIT = 7;

  // GRAY-CODE SLOT ORDER
  // The transform engines take and give samples in Gray-code order: position n of a line is in slot n XOR (n >> 1).
  function automatic logic [2:0] gray_slot(input logic [2:0] position);
    return position ^ (position >> 1);
  endfunction

  function automatic logic [2:0] gray_position(input logic [2:0] slot);
    return {slot[2], slot[2] ^ slot[1], slot[2] ^ slot[1] ^ slot[0]};
  endfunction

endpackage
