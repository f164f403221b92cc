// Checks unwrap_stencil cycle by cycle against vectors from the model.
module tb_unwrap_stencil;

  logic             clk;
  logic             rst;
  logic             mode;
  logic [2:0]       wshift;
  logic [7:0]       wgain;
  logic [2:0]       scale;
  logic             in_valid;
  logic             in_first;
  logic [3:0][15:0] in_v;
  logic [3:0][7:0]  in_w;
  logic             out_valid;
  logic [3:0][29:0] out_s;
  logic [3:0][15:0] out_center;

  unwrap_stencil dut (.*);

  initial begin
    clk = 1'b0;
    forever begin
      #5 clk = ~clk;
    end
  end

  // STIMULUS AND CHECK

  initial begin
    string        path;
    int           file;
    logic [113:0] stimulus;
    logic [184:0] expected;
    int           cycles;
    int           errors;
    int           checked;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors= file given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    cycles = 0;
    errors = 0;
    checked = 0;
    while ($fscanf(file, "%h %h", stimulus, expected) == 2) begin
      @(negedge clk);
      {rst, in_valid, in_first, mode, scale, wshift, wgain, in_v, in_w} = stimulus;
      @(posedge clk);
      #1;
      if (out_valid !== expected[184]) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d: out_valid %b, expected %b", cycles, out_valid, expected[184]);
        end
      end else if (out_valid && {out_s, out_center} !== expected[183:0]) begin
        errors++;
        if (errors <= 20) begin
          $display("cycle %0d: out_s %h center %h, expected %h %h", cycles, out_s, out_center,
                   expected[183:64], expected[63:0]);
        end
      end
      if (expected[184]) begin
        checked++;
      end
      cycles++;
    end
    $fclose(file);

    if (errors != 0 || checked == 0) begin
      $fatal(1, "FAIL unwrap_stencil: %0d mismatches, %0d groups checked", errors, checked);
    end
    $display("PASS unwrap_stencil: %0d groups over %0d cycles", checked, cycles);
    $finish;
  end

endmodule
