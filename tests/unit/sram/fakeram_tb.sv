`timescale 1ns/1ps

module fakeram_tb;

  logic         clk = 1'b0;
  logic         ce_in;
  logic         we_in;
  logic [7:0]   addr_in;
  logic [127:0] wd_in;
  logic [127:0] rd_out;
  int           errors = 0;
  logic         unknown_probe;

  localparam logic [127:0] FIRST  = 128'hf0f0_ffff_0000_a5a5_1234_5678_9abc_def0;
  localparam logic [127:0] SECOND = 128'h0f0f_0000_ffff_5a5a_0101_0202_0303_0404;
  localparam logic [127:0] THIRD  = 128'h0000_1111_2222_3333_4444_5555_6666_7777;
  localparam logic [127:0] OTHER  = 128'h8888_9999_aaaa_bbbb_cccc_dddd_eeee_ffff;

  fakeram_256x128 ram (
    .rd_out  (rd_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  always #0.5 clk = ~clk;

  initial unknown_probe = 1'bx;

  // ONE ACCESS A CYCLE
  task automatic access(input logic enable, input logic write, input logic [7:0] address, input logic [127:0] data);
    @(negedge clk);
    ce_in   = enable;
    we_in   = write;
    addr_in = address;
    wd_in   = data;
    @(posedge clk);
    #0.1;
  endtask

  task automatic expect_word(input string step, input logic [127:0] expected);
    if (rd_out !== expected) begin
      errors++;
      $display("ERROR %s: read %h, expected %h", step, rd_out, expected);
    end
  endtask

  // Every bit must be X or 1, and the word must not pass for the stored one
  task automatic expect_unusable(input string step, input logic [127:0] stored);
    bit usable = (rd_out === stored);
    for (int bit_index = 0; bit_index < 128; bit_index++)
      if (rd_out[bit_index] === 1'b0)
        usable = 1'b1;
    if (usable) begin
      errors++;
      $display("ERROR %s: read %h after an idle cycle, which looks like data", step, rd_out);
    end
  endtask

  initial begin
    // REPLACE ON WRITE
    access(1'b1, 1'b1, 8'h21, FIRST);
    access(1'b1, 1'b1, 8'h21, SECOND);
    access(1'b1, 1'b0, 8'h21, '0);
    expect_word("replace on write", SECOND);

    // OLD WORD DURING A WRITE
    access(1'b1, 1'b1, 8'h21, THIRD);
    expect_word("old word during a write", SECOND);
    access(1'b1, 1'b0, 8'h21, '0);
    expect_word("read after write", THIRD);

    // ADDRESS DECODE
    access(1'b1, 1'b1, 8'h22, OTHER);
    access(1'b1, 1'b0, 8'h21, '0);
    expect_word("neighbour kept", THIRD);
    access(1'b1, 1'b0, 8'h22, '0);
    expect_word("neighbour written", OTHER);

    // IDLE CYCLE
    access(1'b1, 1'b0, 8'h21, '0);
    expect_word("read before idle", THIRD);
    access(1'b0, 1'b0, 8'h21, '0);
    expect_unusable("first idle cycle", THIRD);
    access(1'b0, 1'b1, 8'h21, FIRST);
    expect_unusable("idle cycle with write enable", THIRD);
    access(1'b1, 1'b0, 8'h21, '0);
    expect_word("contents kept through idle", THIRD);

    // UNKNOWN CONTROL CORRUPTS THE ARRAY
    if ($isunknown(unknown_probe)) begin
      access(1'b1, 1'bx, 8'h21, '0);
      access(1'b1, 1'b0, 8'h22, '0);
      expect_word("array after an unknown write enable", {128{1'bx}});
      access(1'b1, 1'b1, 8'h22, OTHER);
      access(1'b1, 1'b0, 8'hx3, '0);
      access(1'b1, 1'b0, 8'h22, '0);
      expect_word("array after an unknown address", {128{1'bx}});
    end else begin
      $display("note: two-state simulator, unknown-control checks not run");
    end

    if (errors == 0)
      $display("SRAM MODEL PASS");
    else
      $fatal(1, "SRAM MODEL FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
