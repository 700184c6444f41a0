// ==========================================================================
// csi_quantizer.sv  Coefficient quantizer and frequency-domain banks
// ==========================================================================

module csi_quantizer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        fd_wr_valid,
  input  logic [1:0]  fd_wr_point,
  input  logic [5:0]  fd_wr_addr,
  input  logic [27:0] fd_wr_data,

  input  logic        q_start,
  input  logic [1:0]  cfg_np,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]  cfg_n3,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        cfg_l4,
  input  logic        cfg_rank2,
  input  logic [1:0]  cfg_mv,
  output logic        q_done,
  output logic [39:0] strongest,

  input  logic        pk_rd_valid,
  input  logic [1:0]  pk_rd_point,
  input  logic [5:0]  pk_rd_addr,
  output logic [6:0]  pk_rd_code
);

  // ------------------------------------------------------------------------
  // Phase control
  // ------------------------------------------------------------------------

  // Each layer is scanned for its strongest coefficient, then coded. While
  // coding, banks 0 and 2 read in even steps and banks 1 and 3 in odd
  // steps, and every code is written back five cycles after its read, in a
  // step of the other parity, so that one code unit serves two banks.
  localparam logic [1:0] ST_IDLE  = 2'd0;
  localparam logic [1:0] ST_SCAN  = 2'd1;
  localparam logic [1:0] ST_CODE  = 2'd2;
  localparam logic [1:0] ST_DRAIN = 2'd3;

  localparam int WRITE_DELAY = 7;

  logic [1:0] state;
  logic [3:0] present;
  logic [1:0] np_last;
  logic [2:0] row_last;
  logic [1:0] slot_last;
  logic       rank2;
  logic       layer;
  logic [2:0] row;
  logic [1:0] slot;
  logic       group;
  logic       coef_last;
  logic [2:0] drain_count;
  logic       step;

  assign present   = {np_last == 2'd3, np_last >= 2'd2, np_last != 2'd0, 1'b1};
  assign coef_last = row == row_last && slot == slot_last;
  assign step      = state == ST_SCAN || (state == ST_CODE && group);

  always_ff @(posedge clk) begin
    if (q_start && state == ST_IDLE) begin
      np_last   <= cfg_np;
      row_last  <= cfg_l4 ? 3'd7 : 3'd3;
      slot_last <= cfg_mv;
      rank2     <= cfg_rank2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= ST_IDLE;
      layer       <= 1'b0;
      row         <= '0;
      slot        <= '0;
      group       <= 1'b0;
      drain_count <= '0;
      q_done      <= 1'b0;
    end else begin
      q_done <= 1'b0;

      if (step) begin
        if (slot == slot_last) begin
          slot <= '0;
          row  <= coef_last ? 3'd0 : row + 3'd1;
        end else begin
          slot <= slot + 2'd1;
        end
      end

      case (state)
        ST_IDLE: begin
          if (q_start) begin
            state <= ST_SCAN;
            layer <= 1'b0;
          end
        end

        ST_SCAN: begin
          if (coef_last) begin
            state <= ST_CODE;
            group <= 1'b0;
          end
        end

        ST_CODE: begin
          group <= !group;
          if (group && coef_last) begin
            state       <= ST_DRAIN;
            drain_count <= '0;
          end
        end

        default: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == 3'(WRITE_DELAY)) begin
            if (rank2 && !layer) begin
              state <= ST_SCAN;
              layer <= 1'b1;
            end else begin
              state  <= ST_IDLE;
              q_done <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Read requests and their tags
  // ------------------------------------------------------------------------

  logic [3:0] rq_valid;
  logic [5:0] rq_addr;
  logic       rq_scan;
  logic       rq_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      rq_valid <= '0;
    end else if (state == ST_SCAN) begin
      rq_valid <= present;
    end else if (state == ST_CODE) begin
      rq_valid <= present & (group ? 4'b1010 : 4'b0101);
    end else begin
      rq_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    rq_addr  <= {layer, row, slot};
    rq_scan  <= state == ST_SCAN;
    rq_first <= row == 3'd0 && slot == 2'd0;
  end

  // Stage k holds the tag of the read made k cycles earlier
  logic [3:0] tag_valid [1:6];
  logic [5:0] tag_addr  [1:6];
  logic       tag_scan  [1:6];
  logic       tag_first [1:6];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 1; k <= 6; k++) begin
        tag_valid[k] <= '0;
      end
    end else begin
      tag_valid[1] <= rq_valid;
      for (int k = 2; k <= 6; k++) begin
        tag_valid[k] <= tag_valid[k - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    tag_addr[1]  <= rq_addr;
    tag_scan[1]  <= rq_scan;
    tag_first[1] <= rq_first;
    for (int k = 2; k <= 6; k++) begin
      tag_addr[k]  <= tag_addr[k - 1];
      tag_scan[k]  <= tag_scan[k - 1];
      tag_first[k] <= tag_first[k - 1];
    end
  end

  // ------------------------------------------------------------------------
  // Banks and lanes
  // ------------------------------------------------------------------------

  logic        wb_valid;
  logic        wb_group;
  logic [5:0]  wb_addr;
  logic [6:0]  wb_code [2];
  logic [27:0] bank_rdata [4];
  logic [27:0] coef [4];
  logic [27:0] power [4];
  logic [27:0] pmax [4];
  logic        pk_pending;
  logic [1:0]  pk_point;

  for (genvar n = 0; n < 4; n++) begin : g_fd

    logic        wb_hit;
    logic        fd_hit;
    logic        pk_hit;
    logic        bank_ce;
    logic        bank_we;
    logic [5:0]  bank_addr;
    logic [27:0] bank_wdata;
    logic        lane_busy;
    logic        lane_gclk;
    logic [27:0] lane_coef;
    logic [26:0] square_i;
    logic [26:0] square_q;
    logic [27:0] lane_power;
    logic [27:0] lane_pmax;
    logic [4:0]  strong_l0;
    logic [4:0]  strong_l1;

    assign wb_hit = wb_valid && wb_group == n[0] && present[n];
    assign fd_hit = fd_wr_valid && fd_wr_point == n;
    assign pk_hit = pk_rd_valid && pk_rd_point == n;

    // The array, the quantizer and the packer take turns on the banks
    always_comb begin
      bank_ce    = fd_hit || wb_hit || rq_valid[n] || pk_hit;
      bank_we    = fd_hit || wb_hit;
      bank_addr  = pk_rd_addr;
      bank_wdata = fd_wr_data;
      if (fd_hit) begin
        bank_addr = fd_wr_addr;
      end else if (wb_hit) begin
        bank_addr  = wb_addr;
        bank_wdata = {21'd0, wb_code[n / 2]};
      end else if (rq_valid[n]) begin
        bank_addr = rq_addr;
      end
    end

    csi_sram_64x28 u_bank (
      .clk   (clk),
      .ce    (bank_ce),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[n])
    );

    assign lane_busy = rq_valid[n] || tag_valid[1][n] || tag_valid[2][n] || tag_valid[3][n] || tag_valid[4][n]
                    || (q_start && state == ST_IDLE);

    csi_clock_gate u_cg_lane (
      .clk      (clk),
      .en       (lane_busy),
      .test_en  (scan_en),
      .force_on (rst),
      .gclk     (lane_gclk)
    );

    // Coefficient, squares and power
    always_ff @(posedge lane_gclk) begin
      if (tag_valid[1][n]) begin
        lane_coef <= bank_rdata[n];
      end
      if (tag_valid[2][n]) begin
        square_i <= 27'(27'($signed(lane_coef[27:14])) * 27'($signed(lane_coef[27:14])));
        square_q <= 27'(27'($signed(lane_coef[13:0])) * 27'($signed(lane_coef[13:0])));
      end
      if (tag_valid[3][n]) begin
        lane_power <= 28'(square_i) + 28'(square_q);
      end
    end

    assign coef[n]  = lane_coef;
    assign power[n] = lane_power;
    assign pmax[n]  = lane_pmax;

    // Strongest coefficient of the layer, the first on a tie
    always_ff @(posedge lane_gclk) begin
      if (rst || (q_start && state == ST_IDLE)) begin
        strong_l0 <= '0;
        strong_l1 <= '0;
      end else if (tag_valid[4][n] && tag_scan[4] && (tag_first[4] || lane_power > lane_pmax)) begin
        lane_pmax <= lane_power;
        if (tag_addr[4][5]) begin
          strong_l1 <= tag_addr[4][4:0];
        end else begin
          strong_l0 <= tag_addr[4][4:0];
        end
      end
    end

    assign strongest[10*n +: 10] = {strong_l1, strong_l0};

  end

  // ------------------------------------------------------------------------
  // Code units
  // ------------------------------------------------------------------------

  // Unit u codes banks 2u and 2u + 1, taking the bank of the tag's parity.
  // The W16 table keeps its values under conjugation, negation of I and
  // exchange of I and Q, so psk16 is decided in the first octant between
  // codes 0, 1 and 2 and mapped back. On a tie the lower code is taken.
  logic code_gclk;
  logic code_active;

  assign code_active = state == ST_CODE || state == ST_DRAIN;

  csi_clock_gate u_cg_code (
    .clk      (clk),
    .en       (code_active),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (code_gclk)
  );

  for (genvar u = 0; u < 2; u++) begin : g_code

    logic [1:0]         lane_a;
    logic [1:0]         lane_c;
    logic signed [13:0] in_i;
    logic signed [13:0] in_q;
    logic [13:0]        abs_i;
    logic [13:0]        abs_q;
    logic               swap_iq;

    // Stage A: fold into the first octant, u >= v >= 0
    logic [13:0]        fold_u;
    logic [13:0]        fold_v;
    logic               neg_i;
    logic               neg_q;
    logic               swapped;

    assign lane_a  = 2'(2*u) + {1'b0, tag_valid[2][2*u + 1]};
    assign in_i    = coef[lane_a][27:14];
    assign in_q    = coef[lane_a][13:0];
    assign abs_i   = in_i[13] ? 14'(-in_i) : in_i;
    assign abs_q   = in_q[13] ? 14'(-in_q) : in_q;
    assign swap_iq = abs_q > abs_i;

    always_ff @(posedge code_gclk) begin
      fold_u  <= swap_iq ? abs_q : abs_i;
      fold_v  <= swap_iq ? abs_i : abs_q;
      neg_i   <= in_i[13];
      neg_q   <= in_q[13];
      swapped <= swap_iq;
    end

    // Stage B: the two boundaries inside the octant, between codes 0 and 1
    // and between codes 1 and 2. The constant products are registered
    // before they are subtracted, which takes two cycles. Two keep each
    // write-back on the bank parity that is not being read.
    logic [21:0]        prod_u78;
    logic [22:0]        prod_v392;
    logic [21:0]        prod_u222;
    logic [22:0]        prod_v332;
    logic               p_neg_i;
    logic               p_neg_q;
    logic               p_swapped;

    always_ff @(posedge code_gclk) begin
      prod_u78  <= 22'd78 * 22'(fold_u);
      prod_v392 <= 23'd392 * 23'(fold_v);
      prod_u222 <= 22'd222 * 22'(fold_u);
      prod_v332 <= 23'd332 * 23'(fold_v);
      p_neg_i   <= neg_i;
      p_neg_q   <= neg_q;
      p_swapped <= swapped;
    end

    logic signed [23:0] edge01;
    logic signed [23:0] edge12;
    logic               b_neg_i;
    logic               b_neg_q;
    logic               b_swapped;

    always_ff @(posedge code_gclk) begin
      edge01    <= 24'(prod_u78) - 24'(prod_v392);
      edge12    <= 24'(prod_u222) - 24'(prod_v332);
      b_neg_i   <= p_neg_i;
      b_neg_q   <= p_neg_q;
      b_swapped <= p_swapped;
    end

    // Stage C: octant code and amplitude code, then the phase code
    logic [1:0]  octant_code;
    logic        tie;
    logic [2:0]  amp;
    logic [27:0] power_c;
    logic [27:0] pmax_c;
    logic [1:0]  c_code;
    logic        c_tie;
    logic [2:0]  c_amp;
    logic        c_neg_i;
    logic        c_neg_q;
    logic        c_swapped;
    logic [3:0]  phase;
    logic [3:0]  phase_next;

    function automatic logic [3:0] unfold(input logic [1:0] code, input logic swp,
                                          input logic ni, input logic nq);
      logic [3:0] base;
      base = swp ? 4'd4 - 4'(code) : 4'(code);
      case ({ni, nq})
        2'b11:   return 4'd8 + base;
        2'b10:   return 4'd8 - base;
        2'b01:   return 4'd0 - base;
        default: return base;
      endcase
    endfunction

    always_comb begin
      if (edge01 > 24'sd0) begin
        octant_code = 2'd0;
        tie         = 1'b0;
      end else if (edge01 == 24'sd0) begin
        octant_code = 2'd0;
        tie         = 1'b1;
      end else if (edge12 > 24'sd0) begin
        octant_code = 2'd1;
        tie         = 1'b0;
      end else if (edge12 == 24'sd0) begin
        octant_code = 2'd1;
        tie         = 1'b1;
      end else begin
        octant_code = 2'd2;
        tie         = 1'b0;
      end
    end

    assign lane_c  = 2'(2*u) + {1'b0, tag_valid[5][2*u + 1]};
    assign power_c = power[lane_c];
    assign pmax_c  = pmax[lane_c];

    // Largest j with p 2^j <= pmax, as p <= pmax >> j
    always_comb begin
      amp = 3'd0;
      for (int j = 1; j < 8; j++) begin
        if (power_c <= (pmax_c >> j)) begin
          amp = 3'(j);
        end
      end
    end

    always_ff @(posedge code_gclk) begin
      c_code    <= octant_code;
      c_tie     <= tie;
      c_amp     <= amp;
      c_neg_i   <= b_neg_i;
      c_neg_q   <= b_neg_q;
      c_swapped <= b_swapped;
    end

    always_comb begin
      phase      = unfold(c_code, c_swapped, c_neg_i, c_neg_q);
      phase_next = unfold(c_code + 2'd1, c_swapped, c_neg_i, c_neg_q);
      if (c_tie && phase_next < phase) begin
        phase = phase_next;
      end
    end

    always_ff @(posedge code_gclk) begin
      wb_code[u] <= {c_amp, phase};
    end

  end

  // ------------------------------------------------------------------------
  // Write-back
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_valid <= 1'b0;
    end else begin
      wb_valid <= tag_valid[6] != 4'b0000 && !tag_scan[6];
    end
  end

  always_ff @(posedge clk) begin
    wb_group <= tag_valid[6][1] || tag_valid[6][3];
    wb_addr  <= tag_addr[6];
  end

  // ------------------------------------------------------------------------
  // Packer reads
  // ------------------------------------------------------------------------

  logic pk_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      pk_pending <= 1'b0;
    end else begin
      pk_pending <= pk_rd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pk_rd_valid) begin
      pk_point <= pk_rd_point;
    end
  end

  csi_clock_gate u_cg_pk (
    .clk      (clk),
    .en       (pk_pending),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (pk_gclk)
  );

  always_ff @(posedge pk_gclk) begin
    pk_rd_code <= bank_rdata[pk_point][6:0];
  end

endmodule
