module stencil_mode_miter (
  input logic             clk,
  input logic             rst,
  input logic             mode,
  input logic [2:0]       wshift,
  input logic [7:0]       wgain,
  input logic [2:0]       scale,
  input logic             in_valid,
  input logic             in_first,
  input logic [3:0][15:0] in_v,
  input logic [3:0][7:0]  in_w
);

  logic        built_first, built_input_mode, built_valid, built_mode;
  logic        every_first, every_input_mode, every_valid, every_mode;
  logic [10:0] built_count, every_count;

  stencil_as_built u_built (
    .clk, .rst, .mode, .wshift, .wgain, .scale, .in_valid, .in_first, .in_v, .in_w,
    .out_valid (), .out_s (), .out_center (),
    .observe_input_first (built_first),
    .observe_input_mode  (built_input_mode),
    .observe_group_valid (built_valid),
    .observe_group_mode  (built_mode),
    .observe_group_count (built_count)
  );

  stencil_every_input u_every (
    .clk, .rst, .mode, .wshift, .wgain, .scale, .in_valid, .in_first, .in_v, .in_w,
    .out_valid (), .out_s (), .out_center (),
    .observe_input_first (every_first),
    .observe_input_mode  (every_input_mode),
    .observe_group_valid (every_valid),
    .observe_group_mode  (every_mode),
    .observe_group_count (every_count)
  );

  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  // CONTRACT OF THE SEQUENCER
  // input_mode is mode at the stencil's previous clock. Mode changes only between passes, a pass
  // offers in_first no earlier than its second stencil clock, and the group stage is idle again
  // before the pass ends.
  always_comb begin
    if (start) assume (rst);
`ifndef WITHOUT_FIRST_RULE
    if (in_valid && in_first) assume (mode == built_input_mode);
`endif
    if (built_first || built_valid) assume (mode == built_input_mode);
  end

  // SAME GROUP STAGE WHILE IT IS BUSY
  always_comb begin
    if (!start) begin
      assert (built_valid == every_valid);
      assert (built_first == every_first);
      assert (!built_valid || (built_mode == every_mode));
`ifndef WITHOUT_FIRST_RULE
      // induction helpers
      assert (built_input_mode == every_input_mode);
      assert (built_count == every_count);
      assert (!(built_first || built_valid) || (every_mode == built_input_mode));
      assert (!built_valid || (built_mode == built_input_mode));
`endif
    end
  end

endmodule
