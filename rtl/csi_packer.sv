// ==========================================================================
// csi_packer.sv  Report word assembly and read replies
// ==========================================================================

module csi_packer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         arr_fd_done,
  input  logic [111:0] sel_beams,
  input  logic [63:0]  sel_bases,
  input  logic         srch_done,
  input  logic [3:0]   best_subset,
  input  logic [7:0]   best_rot,
  input  logic [15:0]  best_score,
  input  logic [11:0]  amp_off,
  input  logic [15:0]  phase_off,
  input  logic         q_done,
  input  logic [39:0]  strongest,

  input  logic         pk_start,
  input  logic [9:0]   ctx_cfg,
  input  logic [7:0]   ctx_report,
  output logic         pk_done,

  output logic         pk_rd_valid,
  output logic [1:0]   pk_rd_point,
  output logic [5:0]   pk_rd_addr,
  input  logic [6:0]   pk_rd_code,

  input  logic         reply_valid,
  input  logic [7:0]   reply_addr,
  input  logic [31:0]  reply_data,
  output logic         reply_busy,

  output logic         fifo_wr,
  output logic [65:0]  fifo_wdata,
  input  logic [3:0]   fifo_space,
  input  logic         rpt_in_reset,
  input  logic         ack_toggle,
  input  logic         sent_toggle,

  output logic         report_event,
  output logic [3:0]   report_cut,
  output logic [3:0]   drop_count
);

  localparam logic [2:0] SEQ_IDLE   = 3'd0;
  localparam logic [2:0] SEQ_HEADER = 3'd1;
  localparam logic [2:0] SEQ_POINT  = 3'd2;
  localparam logic [2:0] SEQ_COEF   = 3'd3;
  localparam logic [2:0] SEQ_DRAIN  = 3'd4;

  localparam logic [1:0] REPLY_EMPTY   = 2'd0;
  localparam logic [1:0] REPLY_PENDING = 2'd1;
  localparam logic [1:0] REPLY_SENT    = 2'd2;
  localparam logic [1:0] REPLY_HOLD    = 2'd3;

  // ------------------------------------------------------------------------
  // Report context
  // ------------------------------------------------------------------------

  logic [111:0] beams_q;
  logic [63:0]  bases_q;
  logic [3:0]   subset_q;
  logic [7:0]   rot_q;
  logic [15:0]  score_q;
  logic [11:0]  amp_q;
  logic [15:0]  phase_q;
  logic [39:0]  strongest_q;
  logic [9:0]   cfg_q;
  logic [7:0]   report_q;
  logic         beams_gclk;
  logic         search_gclk;
  logic         strongest_gclk;
  logic         start_gclk;

  csi_clock_gate u_cg_beams (
    .clk      (clk),
    .en       (arr_fd_done),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (beams_gclk)
  );

  always_ff @(posedge beams_gclk) begin
    if (rst) begin
      beams_q <= '0;
      bases_q <= '0;
    end else begin
      beams_q <= sel_beams;
      bases_q <= sel_bases;
    end
  end

  csi_clock_gate u_cg_search (
    .clk      (clk),
    .en       (srch_done),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (search_gclk)
  );

  always_ff @(posedge search_gclk) begin
    if (rst) begin
      subset_q <= '0;
      rot_q    <= '0;
      score_q  <= '0;
      amp_q    <= '0;
      phase_q  <= '0;
    end else begin
      subset_q <= best_subset;
      rot_q    <= best_rot;
      score_q  <= best_score;
      amp_q    <= amp_off;
      phase_q  <= phase_off;
    end
  end

  csi_clock_gate u_cg_strongest (
    .clk      (clk),
    .en       (q_done),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (strongest_gclk)
  );

  always_ff @(posedge strongest_gclk) begin
    if (rst) begin
      strongest_q <= '0;
    end else begin
      strongest_q <= strongest;
    end
  end

  csi_clock_gate u_cg_start (
    .clk      (clk),
    .en       (pk_start),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (start_gclk)
  );

  always_ff @(posedge start_gclk) begin
    if (rst) begin
      cfg_q    <= '0;
      report_q <= '0;
    end else begin
      cfg_q    <= ctx_cfg;
      report_q <= ctx_report;
    end
  end

  logic [1:0] last_point;
  logic [1:0] last_word;
  logic       last_layer;
  logic [1:0] last_slot;

  assign last_point = cfg_q[1:0];
  assign last_word  = cfg_q[6] ? 2'd3 : 2'd1;
  assign last_layer = cfg_q[7];
  assign last_slot  = cfg_q[9:8];

  // ------------------------------------------------------------------------
  // Header and point words
  // ------------------------------------------------------------------------

  logic [1:0]  point;
  logic [63:0] header_word;
  logic [63:0] point_word;
  logic [4:0]  layer0_peak;
  logic [4:0]  layer1_peak;

  assign header_word = {14'd0, score_q, rot_q, subset_q, cfg_q, report_q, 4'd1};

  assign layer0_peak = strongest_q[5*(2*point) +: 5];
  assign layer1_peak = last_layer ? strongest_q[5*(2*point + 1) +: 5] : 5'd0;

  always_comb begin
    point_word        = '0;
    for (int l = 0; l < 4; l++) begin
      if (2'(l) <= last_word) begin
        point_word[7*l +: 7] = beams_q[7*(4*point + l) +: 7];
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (2'(k) <= last_slot) begin
        point_word[28 + 4*k +: 4] = bases_q[4*(4*point + k) +: 4];
      end
    end
    point_word[46:44] = amp_q[3*point +: 3];
    point_word[50:47] = phase_q[4*point +: 4];
    point_word[53:51] = layer0_peak[4:2];
    point_word[55:54] = layer0_peak[1:0];
    point_word[58:56] = layer1_peak[4:2];
    point_word[60:59] = layer1_peak[1:0];
  end

  // ------------------------------------------------------------------------
  // Reply buffer
  // ------------------------------------------------------------------------

  logic [1:0]  reply_state;
  logic [63:0] reply_word;
  logic        ack_seen;
  logic        ack_event;
  logic        reply_write;
  logic        reply_slot;

  assign ack_event  = ack_toggle != ack_seen;
  assign reply_busy = reply_state != REPLY_EMPTY;

  always_ff @(posedge clk) begin
    if (rst) begin
      reply_state <= REPLY_EMPTY;
      reply_word  <= '0;
      ack_seen    <= ack_toggle;
    end else begin
      if (reply_state != REPLY_SENT && reply_state != REPLY_HOLD) begin
        ack_seen <= ack_toggle;
      end else if (ack_event) begin
        ack_seen <= !ack_seen;
      end
      case (reply_state)
        REPLY_EMPTY: begin
          if (reply_valid) begin
            reply_word  <= {reply_data, 20'd0, reply_addr, 4'd2};
            reply_state <= REPLY_PENDING;
          end
        end
        REPLY_PENDING: begin
          if (reply_write) begin
            reply_state <= REPLY_SENT;
          end
        end
        REPLY_SENT: begin
          if (ack_event) begin
            reply_state <= REPLY_EMPTY;
          end else if (rpt_in_reset) begin
            reply_state <= REPLY_HOLD;
          end
        end
        default: begin
          // Resend once the report side is out of reset without an acknowledge
          if (ack_event) begin
            reply_state <= REPLY_EMPTY;
          end else if (!rpt_in_reset) begin
            reply_state <= REPLY_PENDING;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Word sequencer
  // ------------------------------------------------------------------------

  logic [2:0] seq_state;
  logic       layer;
  logic [1:0] word;
  logic       row;
  logic [1:0] slot;
  logic       cut;
  logic       cut_now;
  logic       dropping;
  logic       word_first;
  logic       word_end;
  logic       report_end;
  logic       in_flight;
  logic       issue;

  // Tags of outstanding code reads, two stages for the read latency
  logic       tag1_valid;
  logic [2:0] tag1_byte;
  logic       tag1_first;
  logic       tag1_end;
  logic       tag1_report_end;
  logic       tag2_valid;
  logic [2:0] tag2_byte;
  logic       tag2_first;
  logic       tag2_end;
  logic       tag2_report_end;

  assign dropping   = cut || rpt_in_reset;
  assign cut_now    = rpt_in_reset && (seq_state == SEQ_IDLE ? pk_start : !cut);
  assign in_flight  = tag1_valid || tag2_valid;
  assign word_first = !row && slot == 2'd0;
  assign word_end   = row && slot == last_slot;
  assign report_end = word_end && word == last_word && layer == last_layer && point == last_point;

  assign reply_slot  = seq_state == SEQ_IDLE || seq_state == SEQ_HEADER;
  assign reply_write = reply_slot && reply_state == REPLY_PENDING && !rpt_in_reset && fifo_space != 4'd0;

  always_comb begin
    issue = 1'b0;
    if (seq_state == SEQ_COEF) begin
      if (!word_first || dropping) begin
        issue = 1'b1;
      end else if (fifo_space > 4'(in_flight)) begin
        issue = 1'b1;
      end
    end
  end

  assign pk_rd_valid = issue;
  assign pk_rd_point = point;
  assign pk_rd_addr  = {layer, word, row, slot};

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_state <= SEQ_IDLE;
      point     <= 2'd0;
      layer     <= 1'b0;
      word      <= 2'd0;
      row       <= 1'b0;
      slot      <= 2'd0;
      cut       <= 1'b0;
    end else begin
      if (rpt_in_reset && seq_state != SEQ_IDLE) begin
        cut <= 1'b1;
      end
      case (seq_state)
        SEQ_IDLE: begin
          if (pk_start) begin
            cut       <= rpt_in_reset;
            seq_state <= SEQ_HEADER;
          end
        end
        SEQ_HEADER: begin
          if (!reply_write && (dropping || fifo_space != 4'd0)) begin
            point     <= 2'd0;
            seq_state <= SEQ_POINT;
          end
        end
        SEQ_POINT: begin
          if (!in_flight && (dropping || fifo_space != 4'd0)) begin
            layer     <= 1'b0;
            word      <= 2'd0;
            row       <= 1'b0;
            slot      <= 2'd0;
            seq_state <= SEQ_COEF;
          end
        end
        SEQ_COEF: begin
          if (issue) begin
            if (slot != last_slot) begin
              slot <= slot + 2'd1;
            end else begin
              slot <= 2'd0;
              row  <= !row;
              if (row) begin
                if (word != last_word) begin
                  word <= word + 2'd1;
                end else begin
                  word <= 2'd0;
                  if (layer != last_layer) begin
                    layer <= 1'b1;
                  end else if (point != last_point) begin
                    point     <= point + 2'd1;
                    seq_state <= SEQ_POINT;
                  end else begin
                    seq_state <= SEQ_DRAIN;
                  end
                end
              end
            end
          end
        end
        default: begin
          if (tag2_valid && tag2_report_end) begin
            seq_state <= SEQ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      tag1_valid <= issue;
      tag2_valid <= tag1_valid;
    end
  end

  always_ff @(posedge clk) begin
    tag1_byte       <= {row, slot};
    tag1_first      <= word_first;
    tag1_end        <= word_end;
    tag1_report_end <= report_end;
    tag2_byte       <= tag1_byte;
    tag2_first      <= tag1_first;
    tag2_end        <= tag1_end;
    tag2_report_end <= tag1_report_end;
  end

  // ------------------------------------------------------------------------
  // Coefficient word assembly
  // ------------------------------------------------------------------------

  logic [63:0] coef_acc;
  logic [63:0] coef_word;

  always_comb begin
    coef_word = tag2_first ? 64'd0 : coef_acc;
    for (int j = 0; j < 8; j++) begin
      if (tag2_byte == 3'(j)) begin
        coef_word[8*j +: 8] = {1'b0, pk_rd_code};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_acc <= '0;
    end else if (tag2_valid) begin
      coef_acc <= coef_word;
    end
  end

  // ------------------------------------------------------------------------
  // FIFO writes
  // ------------------------------------------------------------------------

  logic header_write;
  logic point_write;
  logic coef_write;
  logic final_word;

  assign header_write = seq_state == SEQ_HEADER && !reply_write && (dropping || fifo_space != 4'd0);
  assign point_write  = seq_state == SEQ_POINT && !in_flight && (dropping || fifo_space != 4'd0);
  assign coef_write   = tag2_valid && tag2_end;
  assign final_word   = tag2_valid && tag2_report_end;

  always_comb begin
    fifo_wr    = 1'b0;
    fifo_wdata = '0;
    if (reply_write) begin
      fifo_wr    = 1'b1;
      fifo_wdata = {2'b11, reply_word};
    end else if (header_write) begin
      fifo_wr    = !dropping;
      fifo_wdata = {2'b00, header_word};
    end else if (point_write) begin
      fifo_wr    = !dropping;
      fifo_wdata = {2'b00, point_word};
    end else if (coef_write) begin
      fifo_wr    = !dropping;
      fifo_wdata = {1'b0, final_word, coef_word};
    end
  end

  assign pk_done = final_word;

  // ------------------------------------------------------------------------
  // Sent and dropped reports
  // ------------------------------------------------------------------------

  // A report counts as sent once its last word is in the FIFO. Reports not
  // yet confirmed by the report side when a report reset ends were cut, so
  // they move from REPORTS to DROPS.
  logic       sent_seen;
  logic       sent_event;
  logic [3:0] outstanding;
  logic       cut_check;
  logic       cut_settle;
  logic       whole_end;
  logic [3:0] remaining;

  assign sent_event = outstanding != 4'd0 && sent_toggle != sent_seen;
  assign whole_end  = final_word && !dropping;
  assign remaining  = outstanding - 4'(sent_event);
  assign cut_settle = cut_check && !rpt_in_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      sent_seen   <= sent_toggle;
      outstanding <= 4'd0;
      cut_check   <= 1'b0;
    end else begin
      if (outstanding == 4'd0) begin
        sent_seen <= sent_toggle;
      end else if (sent_event) begin
        sent_seen <= !sent_seen;
      end
      outstanding <= (cut_settle ? 4'd0 : remaining) + 4'(whole_end);
      if (rpt_in_reset && remaining != 4'd0) begin
        cut_check <= 1'b1;
      end else if (cut_settle) begin
        cut_check <= 1'b0;
      end
    end
  end

  assign report_event = whole_end;
  assign report_cut   = cut_settle ? remaining : 4'd0;
  assign drop_count   = report_cut + 4'(cut_now);

endmodule
