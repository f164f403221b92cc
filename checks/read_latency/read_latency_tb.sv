// Measures the bank read latency of the lane passes from the bank address registers to the lane input registers.
`timescale 1ns/1ps

module read_latency_tb;

  import unwrap_pkg::*;

  localparam real PERIOD_NS    = 0.889;
  localparam int  RESET_CYCLES = 8;
  localparam int  MAX_LATENCY  = 5;       // requirements, Targets
  localparam int  MAX_CYCLES   = 200000;
  localparam int  MAX_REPORTED = 8;
  localparam int  BANKS        = 4;       // r0, r1, t0, t1
  localparam int  WORDS        = 256;

  // Every field of a deposited word of t reads {MARK, bank, address, field}. The lanes read r through its code, as
  // rnd(m << 2c, 7 - step), so a field of r holds code 5 and the 13-bit mantissa {R_MARK, bank, address, field},
  // which reaches the lane as m << (3 + step) for the steps of 0 to -3. A first iteration steps by 0 to -2.
  localparam logic [2:0] MARK = 3'b101;
  localparam logic       R_MARK = 1'b1;
  localparam logic [2:0] R_CODE = 3'd5;

  // PORTS
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [47:0] in_data = '0;
  logic        in_last = 1'b0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [63:0] out_data;
  logic        out_last;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  unwrap dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_last    (in_last),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_last   (out_last),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #(PERIOD_NS / 2) clk_core = !clk_core;

  // Cycle n runs from rising edge n to rising edge n + 1, and the bench looks at the registers at its falling edge.
  int cycle = 0;

  always @(posedge clk_core) cycle <= cycle + 1;

  // PROBES
  logic [3:0]             pass;
  logic                   pass_start;
  logic [BANKS-1:0]       bank_ce;
  logic [BANKS-1:0]       bank_we;
  logic [BANKS-1:0][7:0]  bank_addr;
  logic [3:0]             lane_valid;
  logic [3:0][15:0]       lane_data;

  assign pass = dut.u_xbar.pass;
  assign pass_start = dut.u_xbar.pass_start;
  assign bank_ce = {dut.u_xbar.u_bank_t1.pin_ce, dut.u_xbar.u_bank_t0.pin_ce, dut.u_xbar.u_bank_r1.pin_ce,
                    dut.u_xbar.u_bank_r0.pin_ce};
  assign bank_we = {dut.u_xbar.u_bank_t1.pin_we, dut.u_xbar.u_bank_t0.pin_we, dut.u_xbar.u_bank_r1.pin_we,
                    dut.u_xbar.u_bank_r0.pin_we};
  assign bank_addr = {dut.u_xbar.u_bank_t1.pin_addr, dut.u_xbar.u_bank_t0.pin_addr, dut.u_xbar.u_bank_r1.pin_addr,
                      dut.u_xbar.u_bank_r0.pin_addr};
  assign lane_valid = dut.u_xbar.lane_in_valid;
  assign lane_data = dut.u_xbar.lane_in_data;

  logic signed [3:0] read_step;
  assign read_step = dut.read_step;

  // CASE FILE
  string       case_dir;
  logic [48:0] in_beats[$];     // {last, data}

  function automatic bit read_beats(string path);
    int          file;
    string       line;
    int          last;
    logic [47:0] value;
    file = $fopen(path, "r");
    if (file == 0)
      return 1'b0;
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;
      if ($sscanf(line, "%d %h", last, value) != 2) begin
        $fclose(file);
        return 1'b0;
      end
      in_beats.push_back({last[0], value});
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // ERRORS
  int    errors = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = $sformatf("cycle %0d: %s", cycle, message);
    if (errors <= MAX_REPORTED)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic string bank_name(int bank);
    return $sformatf("%s%0d", (bank < 2) ? "r" : "t", bank % 2);
  endfunction

  // DEPOSIT
  function automatic logic [127:0] tagged_word(int bank, int address);
    logic [127:0] word;
    for (int field = 0; field < 8; field++)
      if (bank < 2)
        word[16 * field +: 16] = {R_CODE, R_MARK, 1'(bank), 8'(address), 3'(field)};
      else
        word[16 * field +: 16] = {MARK, 2'(bank), 8'(address), 3'(field)};
    return word;
  endfunction

  // The two banks of the vector that the pass's lanes read get fresh words before its first read.
  task automatic deposit(bit t_banks);
    for (int address = 0; address < WORDS; address++) begin
      if (t_banks) begin
        dut.u_xbar.u_bank_t0.u_sram.u_mem.memory[address] = tagged_word(2, address);
        dut.u_xbar.u_bank_t1.u_sram.u_mem.memory[address] = tagged_word(3, address);
      end else begin
        dut.u_xbar.u_bank_r0.u_sram.u_mem.memory[address] = tagged_word(0, address);
        dut.u_xbar.u_bank_r1.u_sram.u_mem.memory[address] = tagged_word(1, address);
      end
    end
  endtask

  // MEASUREMENT
  // A read starts in the cycle in which the address register holds ce high and we low, and ends in the first cycle in
  // which a lane input register holds a field of its word. The macro output, capture, crossbar, lane word and lane
  // input registers load in between, so five stages read as five cycles.
  int read_cycle[BANKS][WORDS];
  bit delivered[BANKS][WORDS];
  bit watching = 1'b0;
  bit watch_t = 1'b0;
  int reads = 0;
  int reads_r = 0;
  int reads_t = 0;
  int samples = 0;
  int arrivals = 0;
  int latency_min = 0;
  int latency_max = 0;
  int passes_a = 0;
  int passes_c = 0;

  function automatic void clear_reads();
    for (int bank = 0; bank < BANKS; bank++)
      for (int address = 0; address < WORDS; address++) begin
        read_cycle[bank][address] = -1;
        delivered[bank][address] = 1'b0;
      end
  endfunction

  function automatic void close_pass();
    for (int bank = 0; bank < BANKS; bank++)
      for (int address = 0; address < WORDS; address++)
        if (read_cycle[bank][address] >= 0 && !delivered[bank][address])
          fail($sformatf("read of %s address %0d at cycle %0d reached no lane", bank_name(bank), address,
                         read_cycle[bank][address]));
    clear_reads();
  endfunction

  function automatic void take_read(int bank, int address);
    if (read_cycle[bank][address] >= 0 && !delivered[bank][address])
      fail($sformatf("read of %s address %0d at cycle %0d reached no lane before the next read", bank_name(bank),
                     address, read_cycle[bank][address]));
    read_cycle[bank][address] = cycle;
    delivered[bank][address] = 1'b0;
    reads++;
    if (bank < 2)
      reads_r++;
    else
      reads_t++;
  endfunction

  function automatic void take_sample(int lane, logic [15:0] value);
    int bank;
    int address;
    int latency;
    logic signed [15:0] mantissa;
    samples++;
    if ($isunknown(value)) begin
      fail($sformatf("lane %0d sample %h is no deposited field", lane, value));
      return;
    end
    if (!watch_t) begin
      if ($isunknown(read_step) || read_step > 0 || read_step < -3) begin
        fail($sformatf("lane %0d sample %h at a step of %0d, which the check does not decode", lane, value, read_step));
        return;
      end
      mantissa = $signed(value) >>> (3 + read_step);
      if ((mantissa <<< (3 + read_step)) != $signed(value) || mantissa[12] != R_MARK || mantissa[15:13] != 3'b111) begin
        fail($sformatf("lane %0d sample %h is no deposited field of r", lane, value));
        return;
      end
      bank = mantissa[11];
      address = mantissa[10:3];
    end else begin
      if (value[15:13] != MARK) begin
        fail($sformatf("lane %0d sample %h is no deposited field", lane, value));
        return;
      end
      bank = value[12:11];
      address = value[10:3];
    end
    if (read_cycle[bank][address] < 0) begin
      fail($sformatf("lane %0d sample %h holds %s address %0d, which this pass did not read", lane, value,
                     bank_name(bank), address));
      return;
    end
    if (delivered[bank][address])
      return;
    delivered[bank][address] = 1'b1;
    latency = cycle - read_cycle[bank][address];
    if (arrivals == 0 || latency < latency_min)
      latency_min = latency;
    if (arrivals == 0 || latency > latency_max)
      latency_max = latency;
    arrivals++;
  endfunction

  always @(negedge clk_core) begin
    if (watching) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if ((bank >= 2) != watch_t)
          continue;
        if ($isunknown({bank_ce[bank], bank_we[bank]}) || (bank_ce[bank] && $isunknown(bank_addr[bank])))
          fail($sformatf("%s address register unknown: ce %b, we %b, address %h", bank_name(bank), bank_ce[bank],
                         bank_we[bank], bank_addr[bank]));
        else if (bank_ce[bank] && !bank_we[bank])
          take_read(bank, bank_addr[bank]);
      end
      for (int lane = 0; lane < 4; lane++) begin
        if ($isunknown(lane_valid[lane]))
          fail($sformatf("lane %0d input valid unknown", lane));
        else if (lane_valid[lane])
          take_sample(lane, lane_data[lane]);
      end
    end

    // Pass boundaries are handled after the samples of the cycle, so the last samples of a pass still count.
    if (pass_start === 1'b1) begin
      if (watching)
        close_pass();
      watching = 1'b0;
      if (pass == PASS_A || pass == PASS_C) begin
        watch_t = (pass == PASS_C);
        deposit(watch_t);
        clear_reads();
        watching = 1'b1;
        if (watch_t)
          passes_c++;
        else
          passes_a++;
      end
    end
  end

  // STIMULUS
  initial begin
    int in_index;

    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/limit1";
    if (!read_beats({case_dir, "/in.txt"}) || in_beats.size() == 0) begin
      $display("CHECK bank_read_latency FAIL cannot read the case in %s", case_dir);
      $error("no case");
      $finish;
    end
    clear_reads();

    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;

    // The region runs until its first pass A and pass C have ended, with the output always ready.
    in_index = 0;
    while (cycle < MAX_CYCLES && !(passes_a > 0 && passes_c > 0 && !watching) && errors < MAX_REPORTED) begin
      if (in_index < in_beats.size()) begin
        in_valid = 1'b1;
        {in_last, in_data} = in_beats[in_index];
      end else begin
        in_valid = 1'b0;
        in_last = 1'b0;
      end
      @(posedge clk_core);
      if (in_valid && in_ready === 1'b1)
        in_index++;
      @(negedge clk_core);
    end

    // RESULT
    if (errors == 0 && (passes_a == 0 || passes_c == 0 || watching))
      fail($sformatf("the region reached no end of pass A and pass C in %0d cycles", cycle));
    if (errors == 0 && (reads_r == 0 || reads_t == 0))
      fail($sformatf("%0d reads of r in pass A and %0d of t in pass C", reads_r, reads_t));
    if (errors == 0 && latency_max > MAX_LATENCY)
      fail($sformatf("latency up to %0d cycles, more than %0d (min %0d over %0d reads)", latency_max, MAX_LATENCY,
                     latency_min, reads));

    if (errors == 0) begin
      $display("CHECK bank_read_latency PASS %0d cycles at most (min %0d) from bank address register to lane input register, limit %0d, over %0d reads (%0d of r in pass A, %0d of t in pass C) and %0d samples",
               latency_max, latency_min, MAX_LATENCY, reads, reads_r, reads_t, samples);
    end else begin
      if (errors == 1)
        $display("CHECK bank_read_latency FAIL %s", first_error);
      else
        $display("CHECK bank_read_latency FAIL %0d errors, the first at %s", errors, first_error);
      $error("read latency check failed");
    end
    $finish;
  end

endmodule
