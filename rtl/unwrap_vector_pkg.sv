// Latencies of the vector unit.
package unwrap_vector_pkg;

  localparam int VEC_PIXELS = 4;          // pixels a cycle on each path
  localparam int VEC_UPDATE_LATENCY = 3;  // upd_valid to upd_out_valid, cycles
  localparam int VEC_DOT_LATENCY = 3;     // last dot_valid to a settled dot_sum, cycles

endpackage
