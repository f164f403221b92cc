// Behavioural model of the 256x128 single-port SRAM macro.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] memory [256];

  // A two-state simulator turns X into 0, which reads as plausible data. The probe is X only in a
  // four-state simulator, so an idle cycle leaves X there and all ones elsewhere.
  logic         unknown_probe;
  logic [127:0] idle_word;

  initial unknown_probe = 1'bx;

  assign idle_word = $isunknown(unknown_probe) ? {128{1'bx}} : {128{1'b1}};

  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= idle_word;
    end else if (ce_in === 1'b1 && !$isunknown(we_in) && !$isunknown(addr_in)) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else begin
      // An unknown enable, write enable or address may have written any word
      for (int word = 0; word < 256; word++)
        memory[word] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end
  end

endmodule
