// Bank controller: request registers, optional one-entry write buffer and read capture for one memory macro.
module unwrap_bank #(
  parameter bit WRITE_BUFFER = 1'b0  // only where a write can meet a read, which also keeps pin_wdata
) (
  input  logic         clk,
  input  logic         ungated_clk,  // clk before the crossbar's gate
  input  logic         clock_enable, // the crossbar's gate enable
  input  logic         rst,
  input  logic         test_enable,
  input  logic         check_enable,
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
  logic [127:0] pin_wdata;    // a register only in a bank with the buffer

  // WRITE BUFFER
  // Declared here rather than in g_buffer, so that the registers of a bank with the buffer keep their names.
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

  // CLOCK GATES
  // The macro sees an edge only in a cycle with an access, and each data register only when it loads.
  // The gates take the clock ahead of the crossbar's gate and its enable as well, which passes the same
  // edges as a gate behind it and saves a gate's delay and a level of the tree.
  logic macro_clk;
  logic capture_clk;

  clock_gate u_cg_macro (
    .clk         (ungated_clk),
    .enable      (clock_enable && pin_ce),
    .test_enable (test_enable),
    .gated_clk   (macro_clk)
  );

  clock_gate u_cg_capture (
    .clk         (ungated_clk),
    .enable      (clock_enable && read_done),
    .test_enable (test_enable),
    .gated_clk   (capture_clk)
  );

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

  if (WRITE_BUFFER) begin : g_buffer
    logic buffer_load;
    logic buffer_clk;
    logic wdata_clk;

    clock_gate u_cg_wdata (
      .clk         (ungated_clk),
      .enable      (clock_enable && issue_write),
      .test_enable (test_enable),
      .gated_clk   (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      pin_wdata <= buf_valid ? buf_data : wr_data;
    end

    // The buffer takes a new write whenever the write cannot go to the pins in this cycle.
    assign buffer_load = wr_req && (rd_req || buf_valid);

    clock_gate u_cg_buffer (
      .clk         (ungated_clk),
      .enable      (clock_enable && buffer_load),
      .test_enable (test_enable),
      .gated_clk   (buffer_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        buf_valid <= 1'b0;
      end else if (buffer_load) begin
        buf_valid <= 1'b1;
      end else if (issue_from_buffer) begin
        buf_valid <= 1'b0;
      end
    end

    always_ff @(posedge buffer_clk) begin
      buf_addr <= wr_addr;
      buf_data <= wr_data;
    end

    assign wr_overflow = wr_req && buf_valid && rd_req;
  end else begin : g_direct
    // Without the buffer a write that meets a read is lost, so the schedules must never bring the two
    // together in this bank. The selects below fall away with buf_valid held low.
    assign buf_valid = 1'b0;
    assign buf_addr = '0;
    assign buf_data = '0;
    assign wr_overflow = wr_req && rd_req;

    // The crossbar's data register drives the macro's pins with no register of the bank between them.
    // It must hold the word until the macro's edge at the end of the access cycle, which the writes of
    // every vector without a buffer allow, since they come at least two cycles apart.
    assign pin_wdata = wr_data;
  end

  // MACRO
  sram_256x128 u_sram (
    .clk   (macro_clk),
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

  // The capture register holds the last word read; rd_valid keeps it out of every consumer between reads.
  always_ff @(posedge capture_clk) begin
    rd_data <= macro_rdata;
  end

  // CHECKS
  // Each gated data register must have loaded in the cycle before its word is used.
  read_data_loaded: assert property (@(posedge clk) disable iff (rst || !check_enable)
    rd_valid |-> (rd_data == $past(macro_rdata)));

  if (WRITE_BUFFER) begin : g_buffer_check
    write_data_loaded: assert property (@(posedge clk) disable iff (rst || !check_enable)
      pin_we |-> (pin_wdata == $past(buf_valid ? buf_data : wr_data)));
  end else begin : g_direct_check
    write_meets_no_read: assert property (@(posedge clk) disable iff (rst || !check_enable)
      !(wr_req && rd_req));

    // The word at the pins in the access cycle is the word that came with the request.
    write_data_held: assert property (@(posedge clk) disable iff (rst || !check_enable)
      pin_we |-> (pin_wdata == $past(wr_data)));
  end

endmodule
