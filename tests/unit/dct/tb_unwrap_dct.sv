// Checks unwrap_dct cycle by cycle against vectors from the model.
module tb_unwrap_dct;

  logic               clk;
  logic               rst;
  logic               mode;
  logic [2:0]         shift;
  logic               fine_on;
  logic [2:0]         fine_line;
  logic               fine_odd;
  logic               in_valid;
  logic               in_first;
  logic signed [15:0] in_data;
  logic               early_valid;
  logic               out_valid;
  logic               out_first;
  logic signed [15:0] out_data;

  localparam int EARLY_CYCLES = 7;

  unwrap_dct #(.EARLY_CYCLES(EARLY_CYCLES)) dut (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // STIMULUS AND CHECK

  initial begin
    string path;
    int file;
    logic        next_rst;
    logic        next_mode;
    logic [2:0]  next_shift;
    logic        next_fine_on;
    logic [2:0]  next_fine_line;
    logic        next_fine_odd;
    logic        next_valid;
    logic        next_first;
    logic [15:0] next_data;
    logic        expected_valid;
    logic        expected_first;
    logic        checked;
    logic [15:0] expected_data;
    logic [EARLY_CYCLES-1:0] early_history;  // early_valid of the last cycles, newest in bit 0
    int cycles;
    int errors;
    int samples;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    cycles = 0;
    errors = 0;
    samples = 0;
    early_history = '0;
    while ($fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h", next_rst, next_mode, next_shift, next_fine_on,
                   next_fine_line, next_fine_odd, next_valid, next_first, next_data, expected_valid, expected_first,
                   checked, expected_data) == 13) begin
      @(negedge clk);
      rst = next_rst;
      mode = next_mode;
      shift = next_shift;
      fine_on = next_fine_on;
      fine_line = next_fine_line;
      fine_odd = next_fine_odd;
      in_valid = next_valid;
      in_first = next_first;
      in_data = next_data;
      @(posedge clk);
      #1;
      cycles++;
      // A reset clears both valids, so the history starts again after it
      if (!rst && out_valid !== early_history[EARLY_CYCLES-1]) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d: out_valid %b, early_valid %0d cycles before %b", cycles, out_valid, EARLY_CYCLES,
                   early_history[EARLY_CYCLES-1]);
        end
      end
      early_history = rst ? '0 : {early_history[EARLY_CYCLES-2:0], early_valid};
      if ({out_valid, out_first} !== {expected_valid, expected_first}) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d: out_valid %b out_first %b, expected %b %b", cycles, out_valid, out_first,
                   expected_valid, expected_first);
        end
      end else if (checked) begin
        samples++;
        if (out_data !== expected_data) begin
          errors++;
          if (errors <= 20) begin
            $display("cycle %0d: out_data %0d, expected %0d", cycles, out_data, $signed(expected_data));
          end
        end
      end
    end
    $fclose(file);

    if (cycles == 0 || samples == 0) begin
      $display("FAIL unwrap_dct: no vectors read");
    end else if (errors != 0) begin
      $display("FAIL unwrap_dct: %0d errors in %0d cycles", errors, cycles);
    end else begin
      $display("PASS unwrap_dct: %0d samples in %0d cycles", samples, cycles);
    end
    $finish;
  end

endmodule
