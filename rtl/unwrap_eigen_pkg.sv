// Latency of the eigenvalue scaling pipeline.
package unwrap_eigen_pkg;

  localparam int EIGEN_LATENCY = 10;  // in_valid to out_valid, cycles

endpackage
