// Checks unwrap_eigen cycle by cycle against vectors from the model.
module tb_unwrap_eigen;

  import unwrap_eigen_pkg::*;

  logic clk;
  logic rst;
  logic in_valid;
  logic signed [15:0] in_data;
  logic [5:0] in_k;
  logic [5:0] in_l;
  logic out_valid;
  logic signed [15:0] out_data;

  unwrap_eigen dut (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // STIMULUS AND CHECK

  // Each line holds {rst, in_valid, in_data, in_k, in_l} as the first word, then
  // the expected out_valid and out_data after that clock edge. in_k and in_l are
  // the indices of the coefficient EIGEN_INDEX_LEAD lines further on.
  initial begin
    string path;
    int file;
    logic [29:0] stimulus;
    logic        expected_valid;
    logic [15:0] expected_data;
    int cycles;
    int errors;
    int checked;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    if (EIGEN_LATENCY != 3 || EIGEN_INDEX_LEAD != 7) begin
      $fatal(1, "EIGEN_LATENCY is %0d and EIGEN_INDEX_LEAD %0d, the vectors assume 3 and 7", EIGEN_LATENCY,
             EIGEN_INDEX_LEAD);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    cycles = 0;
    errors = 0;
    checked = 0;
    while ($fscanf(file, "%h %h %h", stimulus, expected_valid, expected_data) == 3) begin
      @(negedge clk);
      {rst, in_valid, in_data, in_k, in_l} = stimulus;
      @(posedge clk);
      #1;
      if (out_valid !== expected_valid) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d: out_valid %b, expected %b", cycles, out_valid, expected_valid);
        end
      end else if (out_valid && out_data !== expected_data) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d: out_data %0d, expected %0d", cycles, out_data, $signed(expected_data));
        end
      end
      if (expected_valid) begin
        checked++;
      end
      cycles++;
    end
    $fclose(file);

    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL unwrap_eigen: %0d mismatches, %0d results checked", errors, checked);
    end
    $display("PASS unwrap_eigen: %0d results over %0d cycles", checked, cycles);
    $finish;
  end

endmodule
