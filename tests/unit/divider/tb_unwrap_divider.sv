// Checks unwrap_divider cycle by cycle against vectors from the model.
module tb_unwrap_divider;

  logic clk;
  logic rst;
  logic start;
  logic [47:0] num;
  logic [47:0] den;
  logic busy;
  logic done;
  logic den_zero;
  logic sign;
  logic [23:0] m;
  logic signed [7:0] k;

  unwrap_divider dut (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // STIMULUS AND CHECK

  // Each line holds rst, start, num and den for one clock edge, then busy,
  // done and den_zero after it, whether a result is held, and the result.
  initial begin
    string path;
    int file;
    logic        next_rst;
    logic        next_start;
    logic [47:0] next_num;
    logic [47:0] next_den;
    logic        expected_busy;
    logic        expected_done;
    logic        expected_den_zero;
    logic        expected_held;
    logic        expected_sign;
    logic [23:0] expected_m;
    logic [7:0]  expected_k;
    int cycles;
    int errors;
    int results;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    cycles = 0;
    errors = 0;
    results = 0;
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h", next_rst, next_start, next_num, next_den, expected_busy,
                   expected_done, expected_den_zero, expected_held, expected_sign, expected_m, expected_k) == 11) begin
      @(negedge clk);
      rst = next_rst;
      start = next_start;
      num = next_num;
      den = next_den;
      @(posedge clk);
      #1;
      if (!next_rst || cycles > 0) begin
        if ({busy, done, den_zero} !== {expected_busy, expected_done, expected_den_zero}) begin
          errors++;
          if (errors <= 20) begin
            $display("cycle %0d: busy %b done %b den_zero %b, expected %b %b %b", cycles, busy, done, den_zero,
                     expected_busy, expected_done, expected_den_zero);
          end
        end else if (expected_held && {sign, m, k} !== {expected_sign, expected_m, expected_k}) begin
          errors++;
          if (errors <= 20) begin
            $display("cycle %0d: sign %b m %h k %0d, expected %b %h %0d", cycles, sign, m, k, expected_sign,
                     expected_m, $signed(expected_k));
          end
        end
      end
      if (expected_done) begin
        results++;
      end
      cycles++;
    end
    $fclose(file);

    if (errors != 0 || results == 0) begin
      $fatal(1, "FAIL unwrap_divider: %0d mismatches, %0d results checked", errors, results);
    end
    $display("PASS unwrap_divider: %0d results over %0d cycles", results, cycles);
    $finish;
  end

endmodule
