module stencil_contract (
  input logic clk,
  input logic mode,
  input logic in_valid,
  input logic in_first,
  input logic input_first,
  input logic input_mode,
  input logic group_valid,
  input logic sum_valid,
  input logic [2:0] scale
);

  localparam int NEVER = 1 << 30;

  int edges = 0;
  int firsts = 0;
  int breaches = 0;
  int since_change = 0;
  int since_busy = NEVER;
  int fewest_before_first = NEVER;
  int fewest_after_busy = NEVER;
  logic [2:0] scale_previous = '0;

  always @(posedge clk) begin
    edges++;
    if (mode != input_mode) begin
      fewest_after_busy = (since_busy < fewest_after_busy) ? since_busy : fewest_after_busy;
      since_change = 0;
    end else begin
      since_change++;
    end
    if (in_valid && in_first) begin
      firsts++;
      fewest_before_first = (since_change < fewest_before_first) ? since_change : fewest_before_first;
      if (mode != input_mode) begin
        breaches++;
        $display("CONTRACT BREACH at %t: mode changes with in_first", $time);
      end
    end
    if (input_first || group_valid) begin
      since_busy = 0;
      if (mode != input_mode) begin
        breaches++;
        $display("CONTRACT BREACH at %t: mode changes while the group stage is busy", $time);
      end
    end else if (since_busy < NEVER) begin
      since_busy++;
    end

    // The rounding stage reads scale, so it must hold while a pass is in the unit.
    if ((group_valid || sum_valid) && scale != scale_previous) begin
      breaches++;
      $display("CONTRACT BREACH at %t: scale changes while a pass is in the unit", $time);
    end
    scale_previous = scale;
  end

  final begin
    $display("CONTRACT edges %0d, in_first %0d, breaches %0d, fewest clocks before in_first %0d, fewest clocks from busy to a mode change %0d",
             edges, firsts, breaches, fewest_before_first, fewest_after_busy);
  end

endmodule

bind unwrap_stencil stencil_contract u_contract (
  .clk         (clk),
  .mode        (mode),
  .in_valid    (in_valid),
  .in_first    (in_first),
  .input_first (input_first),
  .input_mode  (input_mode),
  .group_valid (group_valid),
  .sum_valid   (sum_valid),
  .scale       (scale)
);
