// Bank controller: request registers, one-entry write buffer and read capture for one memory macro.
module unwrap_bank (
  input  logic         clk,
  input  logic         rst,
  input  logic         rd_req,
  input  logic [7:0]   rd_addr,
  input  logic         wr_req,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         rd_valid,
  output logic [127:0] rd_data,
  output logic         wr_overflow
);

  // REQUEST REGISTERS (macro pins)
  logic         pin_ce;
  logic         pin_we;
  logic [7:0]   pin_addr;
  logic [127:0] pin_wdata;

  // WRITE BUFFER
  logic         buf_valid;
  logic [7:0]   buf_addr;
  logic [127:0] buf_data;

  logic         issue_write;
  logic         issue_from_buffer;
  logic         read_done;
  logic [127:0] macro_rdata;

  // A read always wins the macro; a write waits in the buffer for the next free cycle.
  assign issue_from_buffer = buf_valid && !rd_req;
  assign issue_write = !rd_req && (buf_valid || wr_req);

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_ce <= 1'b0;
      pin_we <= 1'b0;
    end else begin
      pin_ce <= rd_req || issue_write;
      pin_we <= issue_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_req) begin
      pin_addr <= rd_addr;
    end else if (issue_from_buffer) begin
      pin_addr <= buf_addr;
    end else if (wr_req) begin
      pin_addr <= wr_addr;
    end
  end

  // Data of a cycle without a write is never stored, so the register loads every cycle.
  always_ff @(posedge clk) begin
    pin_wdata <= buf_valid ? buf_data : wr_data;
  end

  // The buffer takes a new write whenever the write cannot go to the pins in this cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      buf_valid <= 1'b0;
    end else if (wr_req && (rd_req || buf_valid)) begin
      buf_valid <= 1'b1;
    end else if (issue_from_buffer) begin
      buf_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_req && (rd_req || buf_valid)) begin
      buf_addr <= wr_addr;
      buf_data <= wr_data;
    end
  end

  assign wr_overflow = wr_req && buf_valid && rd_req;

  // MACRO
  sram_256x128 u_sram (
    .clk   (clk),
    .ce    (pin_ce),
    .we    (pin_we),
    .addr  (pin_addr),
    .wdata (pin_wdata),
    .rdata (macro_rdata)
  );

  // READ CAPTURE (channel mouth)
  always_ff @(posedge clk) begin
    if (rst) begin
      read_done <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_done <= pin_ce && !pin_we;
      rd_valid <= read_done;
    end
  end

  // Unread cycles capture the macro's idle output; rd_valid keeps it out of every consumer.
  always_ff @(posedge clk) begin
    rd_data <= macro_rdata;
  end

endmodule
