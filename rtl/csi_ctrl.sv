// ==========================================================================
// csi_ctrl.sv  Report sequencer, request flag and status
// ==========================================================================

module csi_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        sb_report_req,
  output logic [7:0]  sb_status,

  input  logic [1:0]  half_full,
  input  logic [19:0] half_cfg,
  input  logic [15:0] half_report,
  output logic [1:0]  half_take,
  output logic [1:0]  half_release,

  output logic        arr_start,
  output logic        arr_half,
  output logic [9:0]  arr_cfg,
  input  logic        arr_gram_done,
  input  logic        arr_fd_done,
  input  logic        arr_busy,
  output logic        fd_start,

  output logic        srch_start,
  output logic        srch_half,
  input  logic        srch_release,
  input  logic        srch_done,

  output logic        q_start,
  output logic [9:0]  back_cfg,
  output logic [7:0]  back_report,
  input  logic        q_done,

  output logic        pk_start,
  input  logic        pk_done,

  output logic        drop_event,

  input  logic        filling,
  input  logic [1:0]  half_used,
  input  logic        rpt_in_reset,
  input  logic        malformed_seen
);

  localparam logic [2:0] ARR_IDLE   = 3'd0;
  localparam logic [2:0] ARR_START  = 3'd1;
  localparam logic [2:0] ARR_GRAM   = 3'd2;
  localparam logic [2:0] ARR_FDWAIT = 3'd3;
  localparam logic [2:0] ARR_FD     = 3'd4;

  localparam logic [2:0] BACK_IDLE  = 3'd0;
  localparam logic [2:0] BACK_FD    = 3'd1;
  localparam logic [2:0] BACK_QUANT = 3'd2;
  localparam logic [2:0] BACK_WAIT  = 3'd3;
  localparam logic [2:0] BACK_PACK  = 3'd4;

  logic [2:0] arr_state;
  logic [2:0] back_state;
  logic [7:0] arr_report;
  logic       fd_done_seen;
  logic       srch_done_seen;
  logic       request;
  logic       request_pin;
  logic       discard;

  // ------------------------------------------------------------------------
  // Request flag
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    request_pin <= sb_report_req;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
    end else if (request_pin) begin
      request <= 1'b1;
    end else if (pk_start) begin
      request <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Array side
  // ------------------------------------------------------------------------

  assign arr_start  = arr_state == ARR_START;
  assign half_take  = {arr_start && arr_half, arr_start && !arr_half};
  assign discard    = arr_state == ARR_FDWAIT && back_state == BACK_WAIT && !request && !request_pin;
  assign fd_start   = arr_state == ARR_FDWAIT && back_state == BACK_IDLE;
  assign srch_start = fd_start;
  assign drop_event = discard;

  always_ff @(posedge clk) begin
    if (rst) begin
      arr_state  <= ARR_IDLE;
      arr_half   <= 1'b0;
      arr_cfg    <= 10'd0;
      arr_report <= 8'd0;
    end else begin
      case (arr_state)
        ARR_IDLE: begin
          if (half_full[arr_half]) begin
            arr_cfg    <= half_cfg[10*arr_half +: 10];
            arr_report <= half_report[8*arr_half +: 8];
            arr_state  <= ARR_START;
          end
        end
        ARR_START: begin
          arr_state <= ARR_GRAM;
        end
        ARR_GRAM: begin
          if (arr_gram_done) begin
            arr_state <= ARR_FDWAIT;
          end
        end
        ARR_FDWAIT: begin
          if (fd_start) begin
            arr_state <= ARR_FD;
          end
        end
        default: begin
          if (arr_fd_done) begin
            arr_state <= ARR_IDLE;
            arr_half  <= !arr_half;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Search half
  // ------------------------------------------------------------------------

  logic release_half;

  assign srch_half = arr_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      release_half <= 1'b0;
    end else if (srch_start) begin
      release_half <= arr_half;
    end
  end

  assign half_release = {srch_release && release_half, srch_release && !release_half};

  // ------------------------------------------------------------------------
  // Back end
  // ------------------------------------------------------------------------

  assign q_start  = back_state == BACK_FD && (fd_done_seen || arr_fd_done) && (srch_done_seen || srch_done);
  assign pk_start = back_state == BACK_WAIT && request;

  always_ff @(posedge clk) begin
    if (rst) begin
      back_state     <= BACK_IDLE;
      back_cfg       <= 10'd0;
      back_report    <= 8'd0;
      fd_done_seen   <= 1'b0;
      srch_done_seen <= 1'b0;
    end else begin
      case (back_state)
        BACK_IDLE: begin
          if (fd_start) begin
            back_cfg       <= arr_cfg;
            back_report    <= arr_report;
            fd_done_seen   <= 1'b0;
            srch_done_seen <= 1'b0;
            back_state     <= BACK_FD;
          end
        end
        BACK_FD: begin
          if (arr_fd_done) begin
            fd_done_seen <= 1'b1;
          end
          if (srch_done) begin
            srch_done_seen <= 1'b1;
          end
          if (q_start) begin
            back_state <= BACK_QUANT;
          end
        end
        BACK_QUANT: begin
          if (q_done) begin
            back_state <= BACK_WAIT;
          end
        end
        BACK_WAIT: begin
          if (pk_start) begin
            back_state <= BACK_PACK;
          end else if (discard) begin
            back_state <= BACK_IDLE;
          end
        end
        default: begin
          if (pk_done) begin
            back_state <= BACK_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      sb_status <= 8'd0;
    end else begin
      sb_status[0] <= filling;
      sb_status[1] <= half_used[0];
      sb_status[2] <= half_used[1];
      sb_status[3] <= arr_busy || arr_state != ARR_IDLE;
      sb_status[4] <= back_state == BACK_WAIT;
      sb_status[5] <= back_state == BACK_PACK;
      sb_status[6] <= rpt_in_reset;
      sb_status[7] <= malformed_seen;
    end
  end

endmodule
