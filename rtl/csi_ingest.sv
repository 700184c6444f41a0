// ==========================================================================
// csi_ingest.sv  Channel stream input, parser and half control
// ==========================================================================

module csi_ingest (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_port,
  input  logic         scan_en,

  input  logic         chn_valid,
  output logic         chn_ready,
  input  logic [127:0] chn_data,
  input  logic         chn_last,
  input  logic         sb_slot,

  input  logic [9:0]   cfg_staging,
  output logic         reg_wr_valid,
  output logic [7:0]   reg_addr,
  output logic [31:0]  reg_wr_data,
  input  logic [31:0]  reg_rd_data,

  output logic         reply_valid,
  output logic [7:0]   reply_addr,
  output logic [31:0]  reply_data,
  input  logic         reply_busy,

  output logic         wr_valid,
  output logic         wr_half,
  output logic [1:0]   wr_point,
  output logic [7:0]   wr_addr,
  output logic [127:0] wr_data,

  output logic [1:0]   half_full,
  output logic [19:0]  half_cfg,
  output logic [15:0]  half_report,
  input  logic [1:0]   half_take,
  input  logic [1:0]   half_release,

  output logic         error_event,
  output logic         malformed_seen,
  output logic         filling,
  output logic [1:0]   half_used,
  output logic [1:0]   half_busy
);

  localparam logic [1:0] HALF_FREE    = 2'd0;
  localparam logic [1:0] HALF_FILLING = 2'd1;
  localparam logic [1:0] HALF_FULL    = 2'd2;
  localparam logic [1:0] HALF_BUSY    = 2'd3;

  localparam logic [1:0] PARSE_IDLE    = 2'd0;
  localparam logic [1:0] PARSE_CHAN    = 2'd1;
  localparam logic [1:0] PARSE_DISCARD = 2'd2;

  localparam logic [3:0] TYPE_CHAN  = 4'd1;
  localparam logic [3:0] TYPE_WRITE = 4'd2;
  localparam logic [3:0] TYPE_READ  = 4'd3;

  // ------------------------------------------------------------------------
  // Pin registers
  // ------------------------------------------------------------------------

  logic         pin_valid;
  logic         pin_ready;
  logic [127:0] pin_data;
  logic         pin_last;
  logic         pin_slot;
  logic         beat_in;

  always_ff @(posedge clk) begin
    pin_valid <= chn_valid;
    pin_data  <= chn_data;
    pin_last  <= chn_last;
    pin_slot  <= sb_slot;
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= chn_ready;
    end
  end

  assign beat_in = pin_valid && pin_ready && !rst;

  // ------------------------------------------------------------------------
  // Skid buffer
  // ------------------------------------------------------------------------

  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [127:0] skid_data0;
  logic [127:0] skid_data1;
  logic         skid_last0;
  logic         skid_last1;
  logic [1:0]   skid_load;
  logic [1:0]   skid_gclk;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         pop;

  assign head_valid = skid_count != 2'd0 || beat_in;
  assign head_data  = skid_count != 2'd0 ? skid_data0 : pin_data;
  assign head_last  = skid_count != 2'd0 ? skid_last0 : pin_last;

  always_comb begin
    skid_count_next = skid_count;
    skid_load       = 2'b00;
    case (skid_count)
      2'd0: begin
        if (beat_in && !pop) begin
          skid_count_next = 2'd1;
          skid_load       = 2'b01;
        end
      end
      2'd1: begin
        if (pop && beat_in) begin
          skid_load = 2'b01;
        end else if (pop) begin
          skid_count_next = 2'd0;
        end else if (beat_in) begin
          skid_count_next = 2'd2;
          skid_load       = 2'b10;
        end
      end
      default: begin
        if (pop && beat_in) begin
          skid_load = 2'b11;
        end else if (pop) begin
          skid_count_next = 2'd1;
          skid_load       = 2'b01;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    csi_clock_gate u_cg_skid (
      .clk      (clk),
      .en       (skid_load[e]),
      .test_en  (scan_en),
      .force_on (rst),
      .gclk     (skid_gclk[e])
    );
  end

  // Entry 0 takes entry 1 when it shifts up, else the pin register
  always_ff @(posedge skid_gclk[0]) begin
    if (skid_count == 2'd2) begin
      skid_data0 <= skid_data1;
      skid_last0 <= skid_last1;
    end else begin
      skid_data0 <= pin_data;
      skid_last0 <= pin_last;
    end
  end

  always_ff @(posedge skid_gclk[1]) begin
    skid_data1 <= pin_data;
    skid_last1 <= pin_last;
  end

  // A beat may still land in the pin register after chn_ready falls, so the
  // ready register looks one accepted beat ahead.
  always_ff @(posedge clk) begin
    if (rst_port) begin
      chn_ready <= 1'b0;
    end else if (rst) begin
      chn_ready <= 1'b0;
    end else begin
      chn_ready <= chn_ready ? skid_count_next == 2'd0 : skid_count_next != 2'd2;
    end
  end

  // ------------------------------------------------------------------------
  // Header fields
  // ------------------------------------------------------------------------

  logic [3:0]  head_type;
  logic [3:0]  head_point;
  logic [7:0]  head_report;
  logic [7:0]  head_length;

  assign head_type   = head_data[3:0];
  assign head_point  = head_data[7:4];
  assign head_report = head_data[15:8];
  assign head_length = head_data[23:16];

  assign reg_addr    = head_data[31:24];
  assign reg_wr_data = head_data[63:32];

  // ------------------------------------------------------------------------
  // Parser state
  // ------------------------------------------------------------------------

  logic [1:0]  parse_state;
  logic        parse_bad;
  logic [7:0]  beat_count;
  logic [1:0]  packet_point;
  logic [7:0]  packet_length;
  logic        fill_half;
  logic [1:0]  half_state [2];
  logic [3:0]  half_mask [2];
  logic        drop_armed;
  logic [1:0]  drop_wait;

  // Configuration that the next channel header is checked against
  logic [5:0]  fill_cfg;
  logic [2:0]  fill_np;
  logic [7:0]  fill_length;
  logic        fill_open;

  assign fill_cfg    = half_state[fill_half] == HALF_FILLING ? half_cfg[10*fill_half +: 6] : cfg_staging[5:0];
  assign fill_np     = {1'b0, fill_cfg[1:0]} + 3'd1;
  assign fill_length = {fill_cfg[5:2], 4'd0};
  assign fill_open   = half_state[fill_half] == HALF_FREE || half_state[fill_half] == HALF_FILLING;

  // Points that make a half full
  logic [3:0]  need_mask;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      need_mask[n] = 3'(n) < {1'b0, half_cfg[10*fill_half +: 2]} + 3'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Parser
  // ------------------------------------------------------------------------

  logic        stall;
  logic [1:0]  parse_state_next;
  logic        parse_bad_next;
  logic [7:0]  beat_count_next;
  logic        fill_half_next;
  logic [1:0]  fill_state_next;
  logic [3:0]  fill_mask_next;
  logic        capture;
  logic        drop_now;
  logic        drop_armed_next;
  logic [1:0]  drop_wait_next;
  logic [2:0]  drop_ahead;
  logic        malformed;

  always_comb begin
    stall = 1'b0;
    if (parse_state == PARSE_IDLE && head_valid) begin
      if (head_type == TYPE_CHAN && !fill_open) begin
        stall = 1'b1;
      end
      if (head_type == TYPE_READ && head_last && reply_busy) begin
        stall = 1'b1;
      end
    end
  end

  assign pop = head_valid && !stall;

  always_comb begin
    parse_state_next = parse_state;
    parse_bad_next   = parse_bad;
    beat_count_next  = beat_count;
    fill_half_next   = fill_half;
    fill_state_next  = half_state[fill_half];
    fill_mask_next   = half_mask[fill_half];
    capture          = 1'b0;
    malformed        = 1'b0;
    reg_wr_valid     = 1'b0;
    reply_valid      = 1'b0;
    wr_valid         = 1'b0;

    // Beat
    if (pop) begin
      case (parse_state)
        PARSE_IDLE: begin
          case (head_type)
            TYPE_CHAN: begin
              // A free half captures with any channel header, even a bad one
              if (half_state[fill_half] == HALF_FREE) begin
                capture         = 1'b1;
                fill_state_next = HALF_FILLING;
                fill_mask_next  = 4'd0;
              end
              if (head_last) begin
                malformed = 1'b1;
              end else if (head_point >= {1'b0, fill_np} || head_length != fill_length) begin
                parse_state_next = PARSE_DISCARD;
                parse_bad_next   = 1'b1;
              end else begin
                // The point counts as not arrived until this packet ends
                // well-formed: its beats overwrite the point in the banks.
                parse_state_next = PARSE_CHAN;
                beat_count_next  = 8'd0;
                fill_mask_next   = fill_mask_next & ~(4'd1 << head_point[1:0]);
              end
            end
            TYPE_WRITE: begin
              if (head_last) begin
                reg_wr_valid = 1'b1;
              end else begin
                parse_state_next = PARSE_DISCARD;
                parse_bad_next   = 1'b1;
              end
            end
            TYPE_READ: begin
              if (head_last) begin
                reply_valid = 1'b1;
              end else begin
                parse_state_next = PARSE_DISCARD;
                parse_bad_next   = 1'b1;
              end
            end
            default: begin
              if (head_last) begin
                malformed = 1'b1;
              end else begin
                parse_state_next = PARSE_DISCARD;
                parse_bad_next   = 1'b1;
              end
            end
          endcase
        end

        PARSE_CHAN: begin
          beat_count_next = beat_count + 8'd1;
          if (beat_count == packet_length) begin
            if (head_last) begin
              malformed        = 1'b1;
              parse_state_next = PARSE_IDLE;
            end else begin
              parse_state_next = PARSE_DISCARD;
              parse_bad_next   = 1'b1;
            end
          end else begin
            wr_valid = 1'b1;
            if (head_last) begin
              parse_state_next = PARSE_IDLE;
              if (beat_count == packet_length - 8'd1) begin
                fill_mask_next = half_mask[fill_half] | (4'd1 << packet_point);
                if ((fill_mask_next & need_mask) == need_mask) begin
                  fill_state_next = HALF_FULL;
                  fill_half_next  = !fill_half;
                end
              end else begin
                malformed = 1'b1;
              end
            end
          end
        end

        default: begin
          if (head_last) begin
            malformed        = parse_bad;
            parse_state_next = PARSE_IDLE;
          end
        end
      endcase
    end

    // Slot boundary, ordered behind every beat taken with it
    drop_now        = 1'b0;
    drop_armed_next = drop_armed;
    drop_wait_next  = drop_wait;
    drop_ahead      = {1'b0, skid_count} + 3'(beat_in);
    if (drop_armed && pop) begin
      if (drop_wait == 2'd1) begin
        drop_now        = 1'b1;
        drop_armed_next = 1'b0;
      end else begin
        drop_wait_next = drop_wait - 2'd1;
      end
    end
    if (pin_slot) begin
      if (drop_ahead == 3'(pop)) begin
        drop_now        = 1'b1;
        drop_armed_next = 1'b0;
      end else begin
        drop_armed_next = 1'b1;
        drop_wait_next  = 2'(drop_ahead - 3'(pop));
      end
    end
    if (drop_now) begin
      if (fill_state_next == HALF_FILLING) begin
        fill_state_next = HALF_FREE;
        fill_mask_next  = 4'd0;
      end
      if (parse_state_next == PARSE_CHAN) begin
        parse_state_next = PARSE_DISCARD;
        parse_bad_next   = 1'b0;
      end
    end

    if (parse_state_next == PARSE_IDLE) begin
      parse_bad_next = 1'b0;
    end
  end

  assign reply_addr  = reg_addr;
  assign reply_data  = reg_rd_data;
  assign error_event = malformed;

  // ------------------------------------------------------------------------
  // State registers
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      parse_state    <= PARSE_IDLE;
      parse_bad      <= 1'b0;
      beat_count     <= 8'd0;
      fill_half      <= 1'b0;
      drop_armed     <= 1'b0;
      drop_wait      <= 2'd0;
      malformed_seen <= 1'b0;
      half_state[0]  <= HALF_FREE;
      half_state[1]  <= HALF_FREE;
      half_mask[0]   <= 4'd0;
      half_mask[1]   <= 4'd0;
    end else begin
      parse_state <= parse_state_next;
      parse_bad   <= parse_bad_next;
      beat_count  <= beat_count_next;
      fill_half   <= fill_half_next;
      drop_armed  <= drop_armed_next;
      drop_wait   <= drop_wait_next;
      if (malformed) begin
        malformed_seen <= 1'b1;
      end
      for (int h = 0; h < 2; h++) begin
        if (h == int'(fill_half)) begin
          half_state[h] <= fill_state_next;
          half_mask[h]  <= fill_mask_next;
        end
        if (half_take[h] && half_state[h] == HALF_FULL) begin
          half_state[h] <= HALF_BUSY;
        end
        if (half_release[h] && half_state[h] == HALF_BUSY) begin
          half_state[h] <= HALF_FREE;
        end
      end
    end
  end

  // Packet fields, loaded with an accepted channel header
  always_ff @(posedge clk) begin
    if (rst) begin
      packet_point  <= 2'd0;
      packet_length <= 8'd0;
    end else if (pop && parse_state == PARSE_IDLE) begin
      packet_point  <= head_point[1:0];
      packet_length <= head_length;
    end
  end

  // ------------------------------------------------------------------------
  // Half configuration
  // ------------------------------------------------------------------------

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic       load;
    logic       gclk;
    logic [9:0] config_q;
    logic [7:0] number_q;

    assign load = capture && fill_half == h;

    csi_clock_gate u_cg_config (
      .clk      (clk),
      .en       (load),
      .test_en  (scan_en),
      .force_on (rst),
      .gclk     (gclk)
    );

    always_ff @(posedge gclk) begin
      if (rst) begin
        config_q <= 10'd0;
        number_q <= 8'd0;
      end else begin
        config_q <= cfg_staging;
        number_q <= head_report;
      end
    end

    assign half_full[h]          = half_state[h] == HALF_FULL;
    assign half_used[h]          = half_state[h] != HALF_FREE;
    assign half_busy[h]          = half_state[h] == HALF_BUSY;
    assign half_cfg[10*h +: 10]  = config_q;
    assign half_report[8*h +: 8] = number_q;
  end

  assign filling = half_state[0] == HALF_FILLING || half_state[1] == HALF_FILLING;

  // ------------------------------------------------------------------------
  // Bank writes
  // ------------------------------------------------------------------------

  assign wr_half  = fill_half;
  assign wr_point = packet_point;
  assign wr_addr  = beat_count;
  assign wr_data  = head_data;

endmodule
