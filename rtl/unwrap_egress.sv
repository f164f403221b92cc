// Output stream: four-pixel beats of x, then the status beat of the region.
module unwrap_egress (
  input  logic         clk,
  input  logic         ungated_clk,  // clk before the unit's gate
  input  logic         clock_enable, // the unit's gate enable
  input  logic         rst,
  input  logic         test_enable,
  input  logic         rst_port_n,
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic         word_issue,
  output logic         can_issue,
  input  logic         status_valid,
  input  logic [63:0]  status_word,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic         out_last,
  output logic         status_sent
);

  localparam int DEPTH = 4;
  localparam logic [10:0] PIXEL_BEATS = 11'd1024;

  // WORD FIFO

  // Reads are issued only against free entries, so an arriving word always finds room.
  // Each entry loads on a gated clock of its own, which the linter takes for several drivers. The entries are
  // a packed array, since an unpacked one written on four clocks reads as a memory that the RTL check cannot map.
  /* verilator lint_off MULTIDRIVEN */
  logic [DEPTH-1:0][127:0] entry;
  /* verilator lint_on MULTIDRIVEN */
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic         second_half;
  logic         fifo_empty;
  logic [127:0] head;

  assign fifo_empty = write_pointer == read_pointer;
  assign head = entry[read_pointer[1:0]];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic entry_clk;

    clock_gate u_cg_entry (
      .clk         (ungated_clk),
      .enable      (clock_enable && word_valid && (write_pointer[1:0] == slot)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[slot] <= word_data;
    end
  end

  // SOURCE OF BEATS

  logic [10:0] beat_count;                 // pixel beats pushed in this region
  logic        status_turn;
  logic        push_valid;
  logic [63:0] push_data;
  logic        push;
  logic        pop;
  logic        skid_valid;

  assign status_turn = beat_count == PIXEL_BEATS;
  assign push_valid = status_turn ? status_valid : !fifo_empty;
  assign push_data = status_turn ? status_word : (second_half ? head[127:64] : head[63:0]);
  assign push = push_valid && !skid_valid;
  assign pop = push && !status_turn && second_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      second_half <= 1'b0;
      beat_count <= '0;
    end else begin
      if (word_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      if (push && !status_turn) begin
        second_half <= !second_half;
        beat_count <= beat_count + 11'd1;
      end
      if (push && status_turn) begin
        beat_count <= '0;
      end
    end
  end

  // READ CREDITS

  logic [2:0] outstanding;                 // FIFO entries plus reads in flight
  logic [2:0] outstanding_next;

  always_comb begin
    outstanding_next = outstanding;
    if (word_issue && !pop) begin
      outstanding_next = outstanding + 3'd1;
    end else if (pop && !word_issue) begin
      outstanding_next = outstanding - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding <= '0;
      can_issue <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      can_issue <= outstanding_next < 3'(DEPTH);
    end
  end

  // OUTPUT AND SKID REGISTERS

  // out_ready is used here without a register. It selects the loads of the
  // output register and the skid flag, and everything before them sees
  // registered state.
  logic        out_valid_reg;
  logic        transfer;
  logic        out_free;
  logic [63:0] skid_data;
  logic        skid_last;

  assign out_valid = out_valid_reg & rst_port_n;
  assign transfer = out_valid & out_ready;
  assign out_free = !out_valid_reg || transfer;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_reg <= 1'b0;
      out_last <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid_reg <= skid_valid || push;
      out_last <= skid_valid ? skid_last : status_turn;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  // The output register's gate takes out_free, and with it out_ready, as its enable. The port's input
  // delay must leave the gate's setup time before the edge.
  logic out_clk;
  logic skid_clk;

  clock_gate u_cg_out (
    .clk         (ungated_clk),
    .enable      (clock_enable && out_free),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : push_data;
  end

  // The skid register follows the source while it is empty, so its load
  // enable does not depend on out_ready at all.
  clock_gate u_cg_skid (
    .clk         (ungated_clk),
    .enable      (clock_enable && !skid_valid),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= push_data;
    skid_last <= status_turn;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      status_sent <= 1'b0;
    end else begin
      status_sent <= transfer && out_last;
    end
  end

endmodule
