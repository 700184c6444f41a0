// ==========================================================================
// tortona_csi.sv  Tortona-CSI block top level
// ==========================================================================

module tortona_csi #(
  parameter int BEAMS = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         clk_rpt,
  input  logic         rst_rpt_n,

  input  logic         chn_valid,
  output logic         chn_ready,
  input  logic [127:0] chn_data,
  input  logic         chn_last,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic [63:0]  rpt_data,
  output logic         rpt_last,

  input  logic         sb_slot,
  input  logic         sb_report_req,
  output logic [7:0]   sb_status,

  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // ------------------------------------------------------------------------
  // Resets
  // ------------------------------------------------------------------------

  logic rst_core_port;
  logic rst_core;
  logic rst_rpt_port;
  logic rst_rpt;

  csi_reset_sync u_rst_core (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_port  (rst_core_port),
    .rst       (rst_core)
  );

  csi_reset_sync u_rst_rpt (
    .clk       (clk_rpt),
    .rst_n     (rst_rpt_n),
    .test_mode (test_mode),
    .rst_port  (rst_rpt_port),
    .rst       (rst_rpt)
  );

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------------
  // Nets
  // ------------------------------------------------------------------------

  // Registers
  logic [9:0]   cfg_staging;
  logic         reg_wr_valid;
  logic [7:0]   reg_addr;
  logic [31:0]  reg_wr_data;
  logic [31:0]  reg_rd_data;
  logic         error_event;
  logic         drop_event;
  logic [3:0]   pk_drop_count;
  logic         report_event;
  logic [3:0]   report_cut;

  // Replies
  logic         reply_valid;
  logic [7:0]   reply_addr;
  logic [31:0]  reply_data;
  logic         reply_busy;

  // Halves
  logic [1:0]   half_full;
  logic [19:0]  half_cfg;
  logic [15:0]  half_report;
  logic [1:0]   half_take;
  logic [1:0]   half_release;
  logic         filling;
  logic [1:0]   half_used;
  logic [1:0]   half_busy;
  logic         malformed_seen;

  // Channel store
  logic         wr_valid;
  logic         wr_half;
  logic [1:0]   wr_point;
  logic [7:0]   wr_addr;
  logic [127:0] wr_data;
  logic         rd_valid;
  logic         rd_half;
  logic [1:0]   rd_point;
  logic [7:0]   rd_addr;
  logic [127:0] rd_data;
  logic         xw_valid;
  logic         xw_half;
  logic [1:0]   xw_point;
  logic [3:0]   xw_ant;
  logic [7:0]   xw_addr;
  logic [127:0] xw_data;
  logic         sr_valid;
  logic         sr_half;
  logic [7:0]   sr_addr;
  logic [511:0] sr_data;

  // Array
  logic         arr_start;
  logic         arr_half;
  logic [9:0]   arr_cfg;
  logic         arr_gram_done;
  logic         fd_start;
  logic         arr_fd_done;
  logic         arr_busy;
  logic [111:0] sel_beams;
  logic [63:0]  sel_bases;
  logic         fd_wr_valid;
  logic [1:0]   fd_wr_point;
  logic [5:0]   fd_wr_addr;
  logic [27:0]  fd_wr_data;

  // Search
  logic         srch_start;
  logic         srch_half;
  logic         srch_release;
  logic         srch_done;
  logic [3:0]   best_subset;
  logic [7:0]   best_rot;
  logic [15:0]  best_score;
  logic [11:0]  amp_off;
  logic [15:0]  phase_off;

  // Quantizer and packer
  logic         q_start;
  logic [9:0]   back_cfg;
  logic [7:0]   back_report;
  logic         q_done;
  logic [39:0]  strongest;
  logic         pk_start;
  logic         pk_done;
  logic         pk_rd_valid;
  logic [1:0]   pk_rd_point;
  logic [5:0]   pk_rd_addr;
  logic [6:0]   pk_rd_code;

  // Report FIFO
  logic         fifo_wr;
  logic [65:0]  fifo_wdata;
  logic [3:0]   fifo_space;
  logic         rpt_in_reset;
  logic         ack_toggle;
  logic         sent_toggle;

  // ------------------------------------------------------------------------
  // Ingest and registers
  // ------------------------------------------------------------------------

  csi_ingest u_ingest (
    .clk            (clk),
    .rst            (rst_core),
    .rst_port       (rst_core_port),
    .scan_en        (scan_en),
    .chn_valid      (chn_valid),
    .chn_ready      (chn_ready),
    .chn_data       (chn_data),
    .chn_last       (chn_last),
    .sb_slot        (sb_slot),
    .cfg_staging    (cfg_staging),
    .reg_wr_valid   (reg_wr_valid),
    .reg_addr       (reg_addr),
    .reg_wr_data    (reg_wr_data),
    .reg_rd_data    (reg_rd_data),
    .reply_valid    (reply_valid),
    .reply_addr     (reply_addr),
    .reply_data     (reply_data),
    .reply_busy     (reply_busy),
    .wr_valid       (wr_valid),
    .wr_half        (wr_half),
    .wr_point       (wr_point),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .half_full      (half_full),
    .half_cfg       (half_cfg),
    .half_report    (half_report),
    .half_take      (half_take),
    .half_release   (half_release),
    .error_event    (error_event),
    .malformed_seen (malformed_seen),
    .filling        (filling),
    .half_used      (half_used),
    .half_busy      (half_busy)
  );

  csi_regs u_regs (
    .clk          (clk),
    .rst          (rst_core),
    .wr_valid     (reg_wr_valid),
    .wr_addr      (reg_addr),
    .wr_data      (reg_wr_data),
    .rd_addr      (reg_addr),
    .rd_data      (reg_rd_data),
    .error_event  (error_event),
    .drop_count   (pk_drop_count + 4'(drop_event)),
    .report_event (report_event),
    .report_cut   (report_cut),
    .cfg          (cfg_staging)
  );

  // ------------------------------------------------------------------------
  // Channel store
  // ------------------------------------------------------------------------

  csi_chan_store u_chan_store (
    .clk      (clk),
    .rst      (rst_core),
    .scan_en  (scan_en),
    .wr_valid (wr_valid),
    .wr_half  (wr_half),
    .wr_point (wr_point),
    .wr_addr  (wr_addr),
    .wr_data  (wr_data),
    .rd_valid (rd_valid),
    .rd_half  (rd_half),
    .rd_point (rd_point),
    .rd_addr  (rd_addr),
    .rd_data  (rd_data),
    .xw_valid (xw_valid),
    .xw_half  (xw_half),
    .xw_point (xw_point),
    .xw_ant   (xw_ant),
    .xw_addr  (xw_addr),
    .xw_data  (xw_data),
    .sr_valid (sr_valid),
    .sr_half  (sr_half),
    .sr_addr  (sr_addr),
    .sr_data  (sr_data)
  );

  // ------------------------------------------------------------------------
  // Array, search and quantizer
  // ------------------------------------------------------------------------

  csi_mac_array #(
    .BEAMS (BEAMS)
  ) u_mac_array (
    .clk           (clk),
    .rst           (rst_core),
    .scan_en       (scan_en),
    .arr_start     (arr_start),
    .arr_half      (arr_half),
    .cfg_np        (arr_cfg[1:0]),
    .cfg_n3        (arr_cfg[5:2]),
    .cfg_l4        (arr_cfg[6]),
    .cfg_rank2     (arr_cfg[7]),
    .cfg_mv        (arr_cfg[9:8]),
    .arr_gram_done (arr_gram_done),
    .fd_start      (fd_start),
    .arr_fd_done   (arr_fd_done),
    .arr_busy      (arr_busy),
    .sel_beams     (sel_beams),
    .sel_bases     (sel_bases),
    .rd_valid      (rd_valid),
    .rd_half       (rd_half),
    .rd_point      (rd_point),
    .rd_addr       (rd_addr),
    .rd_data       (rd_data),
    .xw_valid      (xw_valid),
    .xw_half       (xw_half),
    .xw_point      (xw_point),
    .xw_ant        (xw_ant),
    .xw_addr       (xw_addr),
    .xw_data       (xw_data),
    .fd_wr_valid   (fd_wr_valid),
    .fd_wr_point   (fd_wr_point),
    .fd_wr_addr    (fd_wr_addr),
    .fd_wr_data    (fd_wr_data)
  );

  csi_search u_search (
    .clk          (clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .srch_start   (srch_start),
    .srch_half    (srch_half),
    .cfg_np       (arr_cfg[1:0]),
    .cfg_n3       (arr_cfg[5:2]),
    .cfg_rank2    (arr_cfg[7]),
    .sr_valid     (sr_valid),
    .sr_half      (sr_half),
    .sr_addr      (sr_addr),
    .sr_data      (sr_data),
    .srch_release (srch_release),
    .srch_done    (srch_done),
    .best_subset  (best_subset),
    .best_rot     (best_rot),
    .best_score   (best_score),
    .amp_off      (amp_off),
    .phase_off    (phase_off)
  );

  csi_quantizer u_quantizer (
    .clk         (clk),
    .rst         (rst_core),
    .scan_en     (scan_en),
    .fd_wr_valid (fd_wr_valid),
    .fd_wr_point (fd_wr_point),
    .fd_wr_addr  (fd_wr_addr),
    .fd_wr_data  (fd_wr_data),
    .q_start     (q_start),
    .cfg_np      (back_cfg[1:0]),
    .cfg_n3      (back_cfg[5:2]),
    .cfg_l4      (back_cfg[6]),
    .cfg_rank2   (back_cfg[7]),
    .cfg_mv      (back_cfg[9:8]),
    .q_done      (q_done),
    .strongest   (strongest),
    .pk_rd_valid (pk_rd_valid),
    .pk_rd_point (pk_rd_point),
    .pk_rd_addr  (pk_rd_addr),
    .pk_rd_code  (pk_rd_code)
  );

  // ------------------------------------------------------------------------
  // Sequencing
  // ------------------------------------------------------------------------

  csi_ctrl u_ctrl (
    .clk            (clk),
    .rst            (rst_core),
    .sb_report_req  (sb_report_req),
    .sb_status      (sb_status),
    .half_full      (half_full),
    .half_cfg       (half_cfg),
    .half_report    (half_report),
    .half_take      (half_take),
    .half_release   (half_release),
    .arr_start      (arr_start),
    .arr_half       (arr_half),
    .arr_cfg        (arr_cfg),
    .arr_gram_done  (arr_gram_done),
    .arr_fd_done    (arr_fd_done),
    .arr_busy       (arr_busy),
    .fd_start       (fd_start),
    .srch_start     (srch_start),
    .srch_half      (srch_half),
    .srch_release   (srch_release),
    .srch_done      (srch_done),
    .q_start        (q_start),
    .back_cfg       (back_cfg),
    .back_report    (back_report),
    .q_done         (q_done),
    .pk_start       (pk_start),
    .pk_done        (pk_done),
    .drop_event     (drop_event),
    .filling        (filling),
    .half_used      (half_used),
    .rpt_in_reset   (rpt_in_reset),
    .malformed_seen (malformed_seen)
  );

  // ------------------------------------------------------------------------
  // Report path
  // ------------------------------------------------------------------------

  csi_packer u_packer (
    .clk          (clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .arr_fd_done  (arr_fd_done),
    .sel_beams    (sel_beams),
    .sel_bases    (sel_bases),
    .srch_done    (srch_done),
    .best_subset  (best_subset),
    .best_rot     (best_rot),
    .best_score   (best_score),
    .amp_off      (amp_off),
    .phase_off    (phase_off),
    .q_done       (q_done),
    .strongest    (strongest),
    .pk_start     (pk_start),
    .ctx_cfg      (back_cfg),
    .ctx_report   (back_report),
    .pk_done      (pk_done),
    .pk_rd_valid  (pk_rd_valid),
    .pk_rd_point  (pk_rd_point),
    .pk_rd_addr   (pk_rd_addr),
    .pk_rd_code   (pk_rd_code),
    .reply_valid  (reply_valid),
    .reply_addr   (reply_addr),
    .reply_data   (reply_data),
    .reply_busy   (reply_busy),
    .fifo_wr      (fifo_wr),
    .fifo_wdata   (fifo_wdata),
    .fifo_space   (fifo_space),
    .rpt_in_reset (rpt_in_reset),
    .ack_toggle   (ack_toggle),
    .sent_toggle  (sent_toggle),
    .report_event (report_event),
    .report_cut   (report_cut),
    .drop_count   (pk_drop_count)
  );

  csi_rpt_fifo u_rpt_fifo (
    .clk          (clk),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .wr_valid     (fifo_wr),
    .wr_data      (fifo_wdata),
    .wr_space     (fifo_space),
    .rpt_in_reset (rpt_in_reset),
    .ack_toggle   (ack_toggle),
    .sent_toggle  (sent_toggle),
    .clk_rpt      (clk_rpt),
    .rst_rpt      (rst_rpt),
    .rst_rpt_port (rst_rpt_port),
    .rpt_valid    (rpt_valid),
    .rpt_ready    (rpt_ready),
    .rpt_data     (rpt_data),
    .rpt_last     (rpt_last)
  );

  // ------------------------------------------------------------------------
  // Channel half ownership
  // ------------------------------------------------------------------------

  // The array and the search touch only a half that the array holds, so a
  // released half is never read or written behind the ingest's back.
  half_read_busy : assert property (@(posedge clk) disable iff (rst_core) rd_valid |-> half_busy[rd_half]);
  half_back_busy : assert property (@(posedge clk) disable iff (rst_core) xw_valid |-> half_busy[xw_half]);
  half_srch_busy : assert property (@(posedge clk) disable iff (rst_core) sr_valid |-> half_busy[sr_half]);

endmodule
