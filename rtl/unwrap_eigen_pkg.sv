// Latency and index lead of the eigenvalue scaling pipeline.
package unwrap_eigen_pkg;

  localparam int EIGEN_LATENCY = 3;      // in_valid to out_valid, cycles
  localparam int EIGEN_INDEX_LEAD = 7;   // in_k and in_l ahead of their in_data, cycles

endpackage
