// Input stream parser: configuration, region framing and pixel pairs.
module unwrap_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,
  input  logic        in_last,
  output logic [5:0]  cfg_limit,
  output logic [31:0] cfg_threshold,
  output logic        region_start,
  output logic        pix_valid,
  output logic [15:0] pix_phase0,
  output logic [7:0]  pix_weight0,
  output logic [15:0] pix_phase1,
  output logic [7:0]  pix_weight1,
  output logic        region_end,
  output logic [7:0]  wmax,
  output logic [18:0] pair_sum,      // sum of the smaller weight of each pair
  output logic [11:0] pair_count,    // pairs whose smaller weight is not 0
  output logic [7:0]  pair_largest,  // largest smaller weight of a pair
  output logic        flag_short,
  output logic        flag_long,
  output logic        flag_unknown,
  output logic        flag_rejected,
  output logic        flag_long_config,
  input  logic        status_sent
);

  localparam logic [3:0]  TYPE_CONFIG = 4'd1;
  localparam logic [3:0]  TYPE_REGION = 4'd2;
  localparam logic [10:0] LAST_PAIR = 11'd2047;
  localparam logic [5:0]  LIMIT_MAX = 6'd32;

  typedef enum logic [2:0] {
    HEADER,    // waiting for a packet header
    PIXELS,    // taking pixel beats
    FILL,      // zero pixels after an early in_last
    WAIT,      // region complete, until its status beat is sent
    DISCARD    // dropping beats up to in_last
  } state_t;

  state_t      state;
  logic        ready;
  logic [10:0] count;                      // pixel pair in progress

  // INPUT REGISTER

  logic        beat_valid;
  logic [47:0] beat_data;
  logic        beat_last;
  logic        beat_live;
  logic        take;
  logic        consume;

  assign in_ready = ready & rst_port_n;
  assign take = in_valid & in_ready;

  // A beat taken at the first edge of a reset is dropped here.
  assign beat_live = beat_valid & rst_port_n;
  assign consume = beat_live & ((state == HEADER) || (state == PIXELS) || (state == DISCARD));

  always_ff @(posedge clk) begin
    if (rst || !rst_port_n) begin
      beat_valid <= 1'b0;
    end else if (take) begin
      beat_valid <= 1'b1;
    end else if (consume) begin
      beat_valid <= 1'b0;
    end
  end

  // The register loads whenever it is free, so in_valid drives no load enable.
  always_ff @(posedge clk) begin
    if (!beat_valid || consume) begin
      beat_data <= in_data;
      beat_last <= in_last;
    end
  end

  // HEADER DECODE

  logic [3:0]  beat_type;
  logic [5:0]  beat_limit;
  logic [31:0] beat_threshold;
  logic        limit_ok;
  logic        header;
  logic        config_header;
  logic        region_header;
  logic        unknown_header;
  logic        pixel_beat;
  logic        early_end;
  logic        near_end;

  assign beat_type = beat_data[47:44];
  assign beat_limit = beat_data[37:32];
  assign beat_threshold = beat_data[31:0];
  assign limit_ok = (beat_limit != 6'd0) && (beat_limit <= LIMIT_MAX);

  assign header = beat_live && (state == HEADER);
  assign config_header = header && (beat_type == TYPE_CONFIG);
  assign region_header = header && (beat_type == TYPE_REGION);
  assign unknown_header = header && (beat_type != TYPE_CONFIG) && (beat_type != TYPE_REGION);
  assign pixel_beat = beat_live && (state == PIXELS);
  assign early_end = (region_header || (pixel_beat && (count != LAST_PAIR))) && beat_last;

  // The beat taken at this edge is the region's last when it brings the count to 2,048.
  assign near_end = (state == PIXELS) && (count == (beat_live ? LAST_PAIR - 11'd1 : LAST_PAIR));

  // PARSER

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= HEADER;
      count <= '0;
    end else begin
      case (state)
        HEADER: begin
          count <= '0;
          if (region_header) begin
            state <= beat_last ? FILL : PIXELS;
          end else if ((config_header || unknown_header) && !beat_last) begin
            state <= DISCARD;
          end
        end
        PIXELS: begin
          if (pixel_beat) begin
            count <= count + 11'd1;
            if (count == LAST_PAIR) begin
              state <= WAIT;
            end else if (beat_last) begin
              state <= FILL;
            end
          end
        end
        FILL: begin
          count <= count + 11'd1;
          if (count == LAST_PAIR) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (status_sent) begin
            state <= flag_long ? DISCARD : HEADER;
          end
        end
        default: begin
          if (beat_live && beat_last) begin
            state <= HEADER;
          end
        end
      endcase
    end
  end

  // in_ready stays low from the cycle after the region's last beat until the
  // cycle after status_sent. After an early in_last it falls a cycle late.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else if (state == WAIT) begin
      ready <= status_sent;
    end else if (state == FILL) begin
      ready <= 1'b0;
    end else if (early_end || (pixel_beat && (count == LAST_PAIR))) begin
      ready <= 1'b0;
    end else begin
      ready <= !(take && near_end);
    end
  end

  // CONFIGURATION

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_limit <= LIMIT_MAX;
      cfg_threshold <= '0;
    end else if (config_header && limit_ok) begin
      cfg_limit <= beat_limit;
      cfg_threshold <= beat_threshold;
    end
  end

  // FLAGS

  // Packets are parsed only between regions, so no flag is raised while a
  // status word is waiting to be sent.
  always_ff @(posedge clk) begin
    if (rst || status_sent) begin
      flag_unknown <= 1'b0;
      flag_rejected <= 1'b0;
      flag_long_config <= 1'b0;
    end else begin
      if (unknown_header) begin
        flag_unknown <= 1'b1;
      end
      if (config_header && !limit_ok) begin
        flag_rejected <= 1'b1;
      end
      if (config_header && !beat_last) begin
        flag_long_config <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_short <= 1'b0;
      flag_long <= 1'b0;
    end else if (region_header) begin
      flag_short <= beat_last;
      flag_long <= 1'b0;
    end else if (pixel_beat) begin
      if (count == LAST_PAIR) begin
        flag_long <= !beat_last;
      end else if (beat_last) begin
        flag_short <= 1'b1;
      end
    end
  end

  // PIXEL OUTPUT

  logic fill_pair;

  assign fill_pair = state == FILL;

  always_ff @(posedge clk) begin
    if (rst) begin
      region_start <= 1'b0;
      pix_valid <= 1'b0;
      region_end <= 1'b0;
    end else begin
      region_start <= region_header;
      pix_valid <= pixel_beat || fill_pair;
      region_end <= (pixel_beat || fill_pair) && (count == LAST_PAIR);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_pair) begin
      pix_phase0 <= '0;
      pix_weight0 <= '0;
      pix_phase1 <= '0;
      pix_weight1 <= '0;
    end else begin
      pix_phase0 <= beat_data[15:0];
      pix_weight0 <= beat_data[23:16];
      pix_phase1 <= beat_data[39:24];
      pix_weight1 <= beat_data[47:40];
    end
  end

  // WEIGHT STATISTICS

  logic       second_larger;
  logic [7:0] pair_max;
  logic [7:0] pair_min;

  assign second_larger = beat_data[47:40] > beat_data[23:16];
  assign pair_max = second_larger ? beat_data[47:40] : beat_data[23:16];
  assign pair_min = second_larger ? beat_data[23:16] : beat_data[47:40];

  always_ff @(posedge clk) begin
    if (region_header) begin
      wmax <= '0;
      pair_sum <= '0;
      pair_count <= '0;
      pair_largest <= '0;
    end else if (pixel_beat) begin
      if (pair_max > wmax) begin
        wmax <= pair_max;
      end
      pair_sum <= pair_sum + 19'(pair_min);
      if (pair_min != 8'd0) begin
        pair_count <= pair_count + 12'd1;
      end
      if (pair_min > pair_largest) begin
        pair_largest <= pair_min;
      end
    end
  end

endmodule
