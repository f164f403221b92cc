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
  logic [3:0][16:0] out_square;
  logic [3:0][15:0] out_center;

  unwrap_stencil dut (.*);

  // r.r's operand of an r of phase mode: the operand and its round bit must sum to sat16(rnd(r, 7)), ties away from
  // zero, and the round bit must be clear where the operand alone is at a rail.
  function automatic bit square_operand_wrong(logic [26:0] r, logic [16:0] operand);
    longint value;
    longint rounded;
    value = longint'($signed(r));
    rounded = value < 0 ? -((-value + 64) >>> 7) : (value + 64) >>> 7;
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    if (operand[16] && (operand[15:0] == 16'h7fff)) return 1'b1;
    return longint'($signed(operand[15:0])) + longint'(operand[16]) != rounded;
  endfunction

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
    logic [185:0] expected;
    int           squares;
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
    squares = 0;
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
      // bit 185 marks the outputs of a pass in phase mode
      if (out_valid && expected[184] && expected[185]) begin
        for (int j = 0; j < 4; j++) begin
          if (square_operand_wrong(expected[64 + 30 * j +: 27], out_square[j])) begin
            errors++;
            if (errors <= 20) begin
              $display("cycle %0d: r.r operand %h of r %h", cycles, out_square[j], expected[64 + 30 * j +: 27]);
            end
          end
        end
        squares++;
      end
      cycles++;
    end
    $fclose(file);

    if (errors != 0 || checked == 0 || squares == 0) begin
      $fatal(1, "FAIL unwrap_stencil: %0d mismatches, %0d groups and %0d of r.r's operands checked", errors, checked,
             squares);
    end
    $display("PASS unwrap_stencil: %0d groups over %0d cycles, %0d groups of r.r's operands", checked, cycles, squares);
    $finish;
  end

endmodule
