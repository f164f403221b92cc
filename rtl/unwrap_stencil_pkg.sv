// Timing constants of the stencil unit.
package unwrap_stencil_pkg;

  // cycles from in_first to the first out_valid: one row of groups plus six stages
  localparam int STENCIL_LATENCY = 22;

endpackage
