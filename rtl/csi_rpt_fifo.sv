// ==========================================================================
// csi_rpt_fifo.sv  Report crossing FIFO and report output port
// ==========================================================================

module csi_rpt_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        wr_valid,
  input  logic [65:0] wr_data,
  output logic [3:0]  wr_space,
  output logic        rpt_in_reset,
  output logic        ack_toggle,
  output logic        sent_toggle,

  input  logic        clk_rpt,
  input  logic        rst_rpt,
  input  logic        rst_rpt_port,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [63:0] rpt_data,
  output logic        rpt_last
);

  localparam int DEPTH = 8;

  localparam logic [65:0] ABORT_WORD = {1'b0, 1'b1, 64'h0000_0000_0000_000F};

  function automatic logic [3:0] gray_to_bin(input logic [3:0] gray);
    logic [3:0] bin;
    bin[3] = gray[3];
    for (int i = 2; i >= 0; i--) begin
      bin[i] = bin[i+1] ^ gray[i];
    end
    return bin;
  endfunction

  function automatic logic [3:0] bin_to_gray(input logic [3:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  // ------------------------------------------------------------------------
  // Crossings
  // ------------------------------------------------------------------------

  logic [3:0] wr_gray;
  logic [3:0] wr_gray_sync;
  logic [3:0] rd_gray;
  logic [3:0] rd_gray_sync;
  logic       core_rst_seen;
  logic       core_rst_echo;
  logic       ack_flag;
  logic       sent_flag;

  csi_sync #(.WIDTH(4)) u_sync_wr_ptr (
    .clk (clk_rpt),
    .d   (wr_gray),
    .q   (wr_gray_sync)
  );

  csi_sync u_sync_core_rst (
    .clk (clk_rpt),
    .d   (rst),
    .q   (core_rst_seen)
  );

  csi_sync #(.WIDTH(4)) u_sync_rd_ptr (
    .clk (clk),
    .d   (rd_gray),
    .q   (rd_gray_sync)
  );

  csi_sync #(.WIDTH(4)) u_sync_status (
    .clk (clk),
    .d   ({rst_rpt_port, core_rst_seen, ack_flag, sent_flag}),
    .q   ({rpt_in_reset, core_rst_echo, ack_toggle, sent_toggle})
  );

  // ------------------------------------------------------------------------
  // Write side
  // ------------------------------------------------------------------------

  logic [3:0]  wr_bin;
  logic [3:0]  used;
  logic        write;
  logic        echo_seen;
  logic        write_open;
  logic [66*DEPTH-1:0] entries;

  assign wr_bin = gray_to_bin(wr_gray);
  assign used   = wr_bin - gray_to_bin(rd_gray_sync);

  // After a core reset nothing is written until the report side has seen
  // the reset end, so that its flush cannot take a new word.
  always_ff @(posedge clk) begin
    if (rst) begin
      echo_seen  <= 1'b0;
      write_open <= 1'b0;
    end else if (!echo_seen) begin
      echo_seen <= core_rst_echo;
    end else if (!core_rst_echo) begin
      write_open <= 1'b1;
    end
  end

  assign wr_space = write_open ? 4'(DEPTH) - used : 4'd0;
  assign write    = wr_valid && wr_space != 4'd0;

  // A core reset alone keeps the write pointer, so the report side never
  // sees it move. It is cleared only while both sides are in reset.
  always_ff @(posedge clk) begin
    if (rst && rpt_in_reset) begin
      wr_gray <= 4'd0;
    end else if (write) begin
      wr_gray <= bin_to_gray(wr_bin + 4'd1);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        load;
    logic        gclk;
    logic [65:0] word;

    assign load = write && wr_bin[2:0] == e;

    csi_clock_gate u_cg_entry (
      .clk      (clk),
      .en       (load),
      .test_en  (scan_en),
      .force_on (rst),
      .gclk     (gclk)
    );

    // The gate is open during a core reset, and the report side may still
    // read these words then, so they load only on a write.
    always_ff @(posedge gclk) begin
      if (load) begin
        word <= wr_data;
      end
    end

    assign entries[66*e +: 66] = word;
  end

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  logic        flush;
  logic        flush_tail;
  logic        empty;
  logic        load;
  logic        take;
  logic        abort_pending;
  logic        report_open;
  logic        out_reply;
  logic        out_abort;
  logic [3:0]  rd_bin;
  logic [65:0] head;
  logic [65:0] next_word;
  logic        out_gclk;

  // One more flush cycle covers skew between the pointer and reset syncs
  always_ff @(posedge clk_rpt) begin
    flush_tail <= core_rst_seen;
  end

  assign flush = rst_rpt || core_rst_seen || flush_tail;
  assign empty = rd_gray == wr_gray_sync;
  assign rd_bin = gray_to_bin(rd_gray);
  assign head   = entries[66*rd_bin[2:0] +: 66];
  assign take  = !flush && !empty && !abort_pending;
  assign load  = (!rpt_valid || rpt_ready) && !rst_rpt && (abort_pending || take);

  assign next_word = abort_pending ? ABORT_WORD : head;

  always_ff @(posedge clk_rpt) begin
    if (flush) begin
      rd_gray <= wr_gray_sync;
    end else if (load && take) begin
      rd_gray <= bin_to_gray(rd_bin + 4'd1);
    end
  end

  // Abort closes a report left open by a core reset
  always_ff @(posedge clk_rpt) begin
    if (rst_rpt) begin
      abort_pending <= 1'b0;
      report_open   <= 1'b0;
    end else begin
      if (core_rst_seen && report_open && !abort_pending) begin
        abort_pending <= 1'b1;
      end
      if (load) begin
        report_open <= !next_word[65] && !next_word[64];
        if (abort_pending) begin
          abort_pending <= 1'b0;
        end
      end
    end
  end

  // Port registers
  always_ff @(posedge clk_rpt) begin
    if (rst_rpt_port) begin
      rpt_valid <= 1'b0;
    end else if (!rpt_valid || rpt_ready) begin
      rpt_valid <= load;
    end
  end

  csi_clock_gate u_cg_out (
    .clk      (clk_rpt),
    .en       (load),
    .test_en  (scan_en),
    .force_on (rst_rpt),
    .gclk     (out_gclk)
  );

  always_ff @(posedge out_gclk) begin
    if (rst_rpt) begin
      rpt_data  <= 64'd0;
      rpt_last  <= 1'b0;
      out_reply <= 1'b0;
      out_abort <= 1'b0;
    end else begin
      rpt_data  <= next_word[63:0];
      rpt_last  <= next_word[64];
      out_reply <= next_word[65];
      out_abort <= abort_pending;
    end
  end

  // ------------------------------------------------------------------------
  // Transfer acknowledges
  // ------------------------------------------------------------------------

  logic ready_pin;
  logic valid_held;
  logic reply_held;
  logic last_held;
  logic abort_held;
  logic moved;

  always_ff @(posedge clk_rpt) begin
    ready_pin  <= rpt_ready;
    valid_held <= rpt_valid;
    reply_held <= out_reply;
    last_held  <= rpt_last;
    abort_held <= out_abort;
  end

  assign moved = ready_pin && valid_held;

  // A report reset alone keeps these flags, so an acknowledge is never lost
  always_ff @(posedge clk_rpt) begin
    if (rst_rpt && core_rst_seen) begin
      ack_flag  <= 1'b0;
      sent_flag <= 1'b0;
    end else begin
      if (moved && reply_held) begin
        ack_flag <= !ack_flag;
      end
      if (moved && last_held && !reply_held && !abort_held) begin
        sent_flag <= !sent_flag;
      end
    end
  end

endmodule
