// ==========================================================================
// csi_search.sv  Inter-point offsets and subset co-phasing search
// ==========================================================================

module csi_search (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         srch_start,
  input  logic         srch_half,
  input  logic [1:0]   cfg_np,
  input  logic [3:0]   cfg_n3,
  input  logic         cfg_rank2,

  output logic         sr_valid,
  output logic         sr_half,
  output logic [7:0]   sr_addr,
  input  logic [511:0] sr_data,

  output logic         srch_release,
  output logic         srch_done,
  output logic [3:0]   best_subset,
  output logic [7:0]   best_rot,
  output logic [15:0]  best_score,
  output logic [11:0]  amp_off,
  output logic [15:0]  phase_off
);

  // ------------------------------------------------------------------------
  // Tables
  // ------------------------------------------------------------------------

  function automatic logic signed [11:0] w16_cos(input logic [3:0] k);
    case (k)
      4'd0:    return 12'sd1024;
      4'd1:    return 12'sd946;
      4'd2:    return 12'sd724;
      4'd3:    return 12'sd392;
      4'd4:    return 12'sd0;
      4'd5:    return -12'sd392;
      4'd6:    return -12'sd724;
      4'd7:    return -12'sd946;
      4'd8:    return -12'sd1024;
      4'd9:    return -12'sd946;
      4'd10:   return -12'sd724;
      4'd11:   return -12'sd392;
      4'd12:   return 12'sd0;
      4'd13:   return 12'sd392;
      4'd14:   return 12'sd724;
      default: return 12'sd946;
    endcase
  endfunction

  function automatic logic signed [11:0] w16_sin(input logic [3:0] k);
    return w16_cos(k - 4'd4);
  endfunction

  function automatic logic [3:0] log_frac(input logic [3:0] m);
    case (m)
      4'd0:    return 4'd0;
      4'd1:    return 4'd1;
      4'd2:    return 4'd3;
      4'd3:    return 4'd4;
      4'd4:    return 4'd5;
      4'd5:    return 4'd6;
      4'd6:    return 4'd7;
      4'd7:    return 4'd8;
      4'd8:    return 4'd9;
      4'd9:    return 4'd10;
      4'd10:   return 4'd11;
      4'd11:   return 4'd12;
      4'd12:   return 4'd13;
      4'd13:   return 4'd14;
      default: return 4'd15;
    endcase
  endfunction

  // Exponent and next four bits of q + 1, where q below 0 counts as 0. A
  // value of q + 1 at or below 0 gives zero, as logcap(1) does.
  function automatic logic [8:0] log_parts(input logic signed [20:0] q1);
    logic [4:0] e;
    logic [3:0] m;
    e = 5'd0;
    for (int i = 1; i < 20; i++) begin
      if (q1[i]) begin
        e = 5'(i);
      end
    end
    m = 4'({q1[19:0], 4'b0000} >> e);
    return q1[20] ? 9'd0 : {e, m};
  endfunction

  // Off-diagonal pairs p = 0..5 are (0,1) (0,2) (0,3) (1,2) (1,3) (2,3)
  function automatic logic [2:0] pair_index(input logic [1:0] lo, input logic [1:0] hi);
    case ({lo, hi})
      4'b0001: return 3'd0;
      4'b0010: return 3'd1;
      4'b0011: return 3'd2;
      4'b0110: return 3'd3;
      4'b0111: return 3'd4;
      default: return 3'd5;
    endcase
  endfunction

  localparam logic [1:0] PAIR_LO [6] = '{2'd0, 2'd0, 2'd0, 2'd1, 2'd1, 2'd2};
  localparam logic [1:0] PAIR_HI [6] = '{2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd3};

  // Bank of each Gram word in the search read, 4 (pi % 4) + pi / 4
  localparam int DIAG_BANK [4] = '{0, 1, 13, 6};
  localparam int PAIR_BANK [6] = '{4, 8, 12, 5, 9, 2};

  localparam logic [7:0] GRAM_BASE = 8'd208;

  // ------------------------------------------------------------------------
  // Phase control
  // ------------------------------------------------------------------------

  localparam logic [2:0] ST_IDLE   = 3'd0;
  localparam logic [2:0] ST_OFFS   = 3'd1;
  localparam logic [2:0] ST_REF    = 3'd2;
  localparam logic [2:0] ST_CODE   = 3'd3;
  localparam logic [2:0] ST_SEARCH = 3'd4;

  logic [2:0] state;
  logic [1:0] np_last;
  logic [3:0] n3;
  logic [4:0] term_count;
  logic [5:0] unit_count;
  logic       half;
  logic [3:0] present;

  logic       offs_issue;
  logic       offs_issue_last;
  logic [3:0] offs_f;
  logic       acc_last;
  logic [1:0] ref_n;
  logic       code_run;
  logic       code_issue;
  logic       code_issue_last;
  logic [1:0] code_n;
  logic [2:0] code_k;
  logic       psk_last;
  logic       best_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      state  <= ST_IDLE;
      offs_f <= '0;
      ref_n  <= '0;
      code_n <= '0;
      code_k <= '0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (srch_start) begin
            state  <= ST_OFFS;
            offs_f <= '0;
          end
        end

        ST_OFFS: begin
          if (offs_issue) begin
            offs_f <= offs_f + 4'd1;
          end
          if (acc_last) begin
            state <= ST_REF;
            ref_n <= '0;
          end
        end

        ST_REF: begin
          ref_n <= ref_n + 2'd1;
          if (ref_n == 2'd3) begin
            state  <= ST_CODE;
            code_n <= '0;
            code_k <= '0;
          end
        end

        ST_CODE: begin
          if (code_issue) begin
            code_k <= code_k + 3'd1;
            if (code_k == 3'd7) begin
              code_n <= code_n + 2'd1;
            end
          end
          if (psk_last) begin
            state <= ST_SEARCH;
          end
        end

        default: begin
          if (best_last) begin
            state <= ST_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (srch_start && state == ST_IDLE) begin
      np_last    <= cfg_np;
      n3         <= cfg_n3;
      term_count <= cfg_rank2 ? {cfg_n3, 1'b0} : {1'b0, cfg_n3};
      unit_count <= 6'(cfg_rank2 ? {cfg_n3, 1'b0} : {1'b0, cfg_n3}) << (cfg_np == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      half <= 1'b0;
    end else if (srch_start && state == ST_IDLE) begin
      half <= srch_half;
    end
  end

  assign present = {np_last == 2'd3, np_last >= 2'd2, np_last != 2'd0, 1'b1};

  assign offs_issue      = state == ST_OFFS && offs_f != n3;
  assign offs_issue_last = offs_issue && offs_f == n3 - 4'd1;
  assign code_issue      = state == ST_CODE && code_run;
  assign code_issue_last = code_issue && code_n == np_last && code_k == 3'd7;

  always_ff @(posedge clk) begin
    if (rst) begin
      code_run <= 1'b0;
    end else if (state == ST_REF) begin
      code_run <= 1'b1;
    end else if (code_issue_last) begin
      code_run <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Gram reads
  // ------------------------------------------------------------------------

  logic       pf_issue;
  logic       pf_issue_last;
  logic [7:0] pf_addr;

  logic       rd_offs;
  logic       rd_last;
  logic [4:1] ret_valid;
  logic [4:1] ret_offs;
  logic [4:1] ret_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      sr_valid <= 1'b0;
    end else begin
      sr_valid <= offs_issue || pf_issue;
    end
  end

  always_ff @(posedge clk) begin
    if (offs_issue || pf_issue) begin
      sr_addr <= offs_issue ? GRAM_BASE + 8'(offs_f) : pf_addr;
      rd_offs <= offs_issue;
      rd_last <= offs_issue ? offs_issue_last : pf_issue_last;
    end
  end

  assign sr_half = half;

  // Data for a request presented in cycle c arrives in cycle c + 4
  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid <= '0;
    end else begin
      ret_valid <= {ret_valid[3:1], sr_valid};
    end
  end

  always_ff @(posedge clk) begin
    ret_offs <= {ret_offs[3:1], rd_offs};
    ret_last <= {ret_last[3:1], rd_last};
  end

  logic signed [15:0] gram_diag [4];
  logic signed [15:0] gram_i    [6];
  logic signed [15:0] gram_q    [6];
  logic               gram_offs;
  logic               gram_pf;
  logic               gram_last;
  logic               gram_gclk;

  csi_clock_gate u_cg_gram (
    .clk      (clk),
    .en       (ret_valid[4]),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (gram_gclk)
  );

  always_ff @(posedge gram_gclk) begin
    for (int n = 0; n < 4; n++) begin
      gram_diag[n] <= sr_data[32*DIAG_BANK[n] + 16 +: 16];
    end
    for (int p = 0; p < 6; p++) begin
      gram_i[p] <= sr_data[32*PAIR_BANK[p] + 16 +: 16];
      gram_q[p] <= sr_data[32*PAIR_BANK[p] +: 16];
    end
    gram_last <= ret_last[4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_offs <= 1'b0;
      gram_pf   <= 1'b0;
    end else begin
      gram_offs <= ret_valid[4] && ret_offs[4];
      gram_pf   <= ret_valid[4] && !ret_offs[4];
    end
  end

  // ------------------------------------------------------------------------
  // Point strengths and offset sums
  // ------------------------------------------------------------------------

  // 13 terms of 16 bits fit 20 bits
  logic signed [19:0] strength [4];
  logic signed [19:0] sum_i    [6];
  logic signed [19:0] sum_q    [6];
  logic               acc_gclk;

  csi_clock_gate u_cg_acc (
    .clk      (clk),
    .en       (gram_offs || (srch_start && state == ST_IDLE)),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (acc_gclk)
  );

  always_ff @(posedge acc_gclk) begin
    if (!gram_offs) begin
      for (int n = 0; n < 4; n++) begin
        strength[n] <= '0;
      end
      for (int p = 0; p < 6; p++) begin
        sum_i[p] <= '0;
        sum_q[p] <= '0;
      end
    end else begin
      for (int n = 0; n < 4; n++) begin
        strength[n] <= strength[n] + 20'(gram_diag[n]);
      end
      for (int p = 0; p < 6; p++) begin
        sum_i[p] <= sum_i[p] + 20'(gram_i[p]);
        sum_q[p] <= sum_q[p] + 20'(gram_q[p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      acc_last <= 1'b0;
    end else begin
      acc_last <= gram_offs && gram_last;
    end
  end

  // ------------------------------------------------------------------------
  // Reference point
  // ------------------------------------------------------------------------

  logic [1:0]         ref_point;
  logic signed [19:0] ref_strength;

  always_ff @(posedge clk) begin
    if (state == ST_REF) begin
      if (ref_n == 2'd0 || (present[ref_n] && strength[ref_n] > ref_strength)) begin
        ref_point    <= ref_n;
        ref_strength <= strength[ref_n];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Shared multiplier
  // ------------------------------------------------------------------------

  // Offset codes use it for psk16 and the search for the pair rotations
  logic               op_valid;
  logic               op_term;
  logic signed [19:0] op_x1;
  logic signed [19:0] op_x2;
  logic signed [11:0] op_c1;
  logic signed [11:0] op_c2;
  logic               op_sub;
  logic [2:0]         op_index;
  logic [2:0]         op_step;
  logic               op_last;

  logic               m0_valid;
  logic               m0_term;
  logic signed [19:0] m0_x1;
  logic signed [19:0] m0_x2;
  logic signed [11:0] m0_c1;
  logic signed [11:0] m0_c2;
  logic               m0_sub;
  logic [2:0]         m0_index;
  logic [2:0]         m0_step;
  logic               m0_last;

  // Each product is taken in two halves of x and summed in the next stage
  logic               m1_valid;
  logic               m1_term;
  logic signed [22:0] m1_low1;
  logic signed [21:0] m1_high1;
  logic signed [22:0] m1_low2;
  logic signed [21:0] m1_high2;
  logic               m1_sub;
  logic [2:0]         m1_index;
  logic [2:0]         m1_step;
  logic               m1_last;

  logic signed [31:0] m1_prod1;
  logic signed [31:0] m1_prod2;

  logic               m2_valid;
  logic               m2_term;
  logic signed [31:0] m2_dot;
  logic [2:0]         m2_index;
  logic [2:0]         m2_step;
  logic               m2_last;

  logic               mul_gclk;

  assign m1_prod1 = (32'(m1_high1) <<< 10) + 32'(m1_low1);
  assign m1_prod2 = (32'(m1_high2) <<< 10) + 32'(m1_low2);

  always_ff @(posedge clk) begin
    if (rst) begin
      m0_valid <= 1'b0;
      m1_valid <= 1'b0;
      m2_valid <= 1'b0;
    end else begin
      m0_valid <= op_valid;
      m1_valid <= m0_valid;
      m2_valid <= m1_valid;
    end
  end

  csi_clock_gate u_cg_mul (
    .clk      (clk),
    .en       (op_valid || m0_valid || m1_valid),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (mul_gclk)
  );

  always_ff @(posedge mul_gclk) begin
    m0_term  <= op_term;
    m0_x1    <= op_x1;
    m0_x2    <= op_x2;
    m0_c1    <= op_c1;
    m0_c2    <= op_c2;
    m0_sub   <= op_sub;
    m0_index <= op_index;
    m0_step  <= op_step;
    m0_last  <= op_last;

    m1_term  <= m0_term;
    m1_low1  <= 23'($signed({1'b0, m0_x1[9:0]})) * 23'(m0_c1);
    m1_high1 <= 22'($signed(m0_x1[19:10])) * 22'(m0_c1);
    m1_low2  <= 23'($signed({1'b0, m0_x2[9:0]})) * 23'(m0_c2);
    m1_high2 <= 22'($signed(m0_x2[19:10])) * 22'(m0_c2);
    m1_sub   <= m0_sub;
    m1_index <= m0_index;
    m1_step  <= m0_step;
    m1_last  <= m0_last;

    m2_term  <= m1_term;
    m2_dot   <= m1_sub ? m1_prod1 - m1_prod2 : m1_prod1 + m1_prod2;
    m2_index <= m1_index;
    m2_step  <= m1_step;
    m2_last  <= m1_last;
  end

  // ------------------------------------------------------------------------
  // Offset codes
  // ------------------------------------------------------------------------

  // conj(D[n]) is the pair sum itself when n is below the reference, and
  // its conjugate above it, taken by subtracting the Q product
  logic [2:0] code_pair;
  logic       code_above;

  assign code_above = code_n > ref_point;
  assign code_pair  = code_above ? pair_index(ref_point, code_n) : pair_index(code_n, ref_point);

  // Amplitude code, one shift per cycle alongside the phase products
  logic signed [26:0] amp_shifted;
  logic               amp_fits;
  logic [2:0]         amp_work;

  assign amp_shifted = 27'(strength[code_n]) <<< code_k;
  assign amp_fits    = amp_shifted <= 27'(ref_strength);

  always_ff @(posedge clk) begin
    if (rst || (srch_start && state == ST_IDLE)) begin
      amp_off <= '0;
    end else if (code_issue) begin
      // Shift 0 always fits, since no point is stronger than the
      // reference, so it also starts each point's code at 0.
      if (amp_fits) begin
        amp_work <= code_k;
      end
      for (int n = 0; n < 4; n++) begin
        if (code_k == 3'd7 && code_n != ref_point && code_n == 2'(n)) begin
          amp_off[3*n +: 3] <= amp_fits ? 3'd7 : amp_work;
        end
      end
    end
  end

  // Phase code: |dot| over k = 0..7 stands for k and k + 8
  logic               m3_valid;
  logic [30:0]        m3_value;
  logic [3:0]         m3_k;
  logic [1:0]         m3_point;
  logic               m3_first;
  logic               m3_last;
  logic               m3_final;
  logic [30:0]        psk_value;
  logic [3:0]         psk_k;
  logic               psk_take;
  logic [3:0]         psk_new;

  always_ff @(posedge clk) begin
    if (rst) begin
      m3_valid <= 1'b0;
    end else begin
      m3_valid <= m2_valid && !m2_term;
    end
  end

  always_ff @(posedge clk) begin
    if (m2_valid && !m2_term) begin
      m3_value <= m2_dot[31] ? 31'(-m2_dot) : m2_dot[30:0];
      m3_k     <= {m2_dot[31], m2_step};
      m3_point <= m2_index[1:0];
      m3_first <= m2_step == 3'd0;
      m3_last  <= m2_step == 3'd7;
      m3_final <= m2_last;
    end
  end

  assign psk_take = m3_first || m3_value > psk_value || (m3_value == psk_value && m3_k < psk_k);
  assign psk_new  = psk_take ? m3_k : psk_k;
  assign psk_last = m3_valid && m3_final;

  always_ff @(posedge clk) begin
    if (rst || (srch_start && state == ST_IDLE)) begin
      phase_off <= '0;
    end else if (m3_valid) begin
      if (psk_take) begin
        psk_value <= m3_value;
        psk_k     <= m3_k;
      end
      for (int n = 0; n < 4; n++) begin
        if (m3_last && m3_point != ref_point && m3_point == 2'(n)) begin
          phase_off[4*n +: 4] <= psk_new;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pair rotations
  // ------------------------------------------------------------------------

  // Base difference d0 = (poff[m] - poff[n]) % 16 of each pair, stable
  // from the first search cycle on
  logic [3:0] pair_d0 [6];

  always_ff @(posedge clk) begin
    for (int p = 0; p < 6; p++) begin
      pair_d0[p] <= phase_off[4*PAIR_HI[p] +: 4] - phase_off[4*PAIR_LO[p] +: 4];
    end
  end

  // ------------------------------------------------------------------------
  // Term prefetch
  // ------------------------------------------------------------------------

  // Each pair gives a = C GI - S GQ and b = S GI + C GQ at its base
  // difference. The four rotations are a, -b, -a and b, and each negated
  // value is taken as ~(x >>> 9) plus one where x[8:0] is zero. With four
  // points every term is read twice, once for each half of the rows.
  //
  // The next word is read as soon as the last product of the previous one
  // has been issued, and its products start once the swept term has taken
  // the previous results. A batch of 21 rows leaves a few cycles to spare.
  logic [5:0]  pf_unit;
  logic [3:0]  pf_f;
  logic        pf_l;
  logic        pf_kick;
  logic        pf_loaded;
  logic        pf_start;
  logic        pf_ops;
  logic [3:0]  pf_op;
  logic        next_ready;
  logic        swap;

  assign pf_addr       = GRAM_BASE + (pf_l ? 8'd13 : 8'd0) + 8'(pf_f);
  assign pf_issue      = pf_kick;
  assign pf_issue_last = pf_unit == unit_count - 6'd1;
  assign pf_start      = pf_loaded && !pf_ops && !next_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pf_kick   <= 1'b0;
      pf_loaded <= 1'b0;
      pf_ops    <= 1'b0;
    end else begin
      pf_kick <= (state == ST_CODE && psk_last) || (pf_ops && pf_op == 4'd11 && pf_unit != unit_count);
      if (gram_pf) begin
        pf_loaded <= 1'b1;
      end else if (pf_start) begin
        pf_loaded <= 1'b0;
      end
      if (pf_start) begin
        pf_ops <= 1'b1;
      end else if (pf_op == 4'd11) begin
        pf_ops <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_CODE) begin
      pf_unit <= '0;
      pf_f    <= '0;
      pf_l    <= 1'b0;
    end else if (pf_issue) begin
      pf_unit <= pf_unit + 6'd1;
      if (pf_f == n3 - 4'd1) begin
        pf_f <= '0;
        pf_l <= !pf_l && term_count != 5'(n3);
      end else begin
        pf_f <= pf_f + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pf_start) begin
      pf_op <= '0;
    end else if (pf_ops) begin
      pf_op <= pf_op + 4'd1;
    end
  end

  logic [2:0]         pf_pair;
  logic               pf_b;
  logic signed [11:0] pf_cos;
  logic signed [11:0] pf_sin;

  assign pf_pair = pf_op[3:1] > 3'd5 ? 3'd5 : pf_op[3:1];
  assign pf_b    = pf_op[0];
  assign pf_cos  = w16_cos(pair_d0[pf_pair]);
  assign pf_sin  = w16_sin(pair_d0[pf_pair]);

  always_comb begin
    op_valid = code_issue || pf_ops;
    op_term  = !code_issue;
    if (code_issue) begin
      op_x1    = sum_i[code_pair];
      op_x2    = sum_q[code_pair];
      op_c1    = w16_cos({1'b0, code_k});
      op_c2    = w16_sin({1'b0, code_k});
      op_sub   = code_above;
      op_index = {1'b0, code_n};
      op_step  = code_k;
      op_last  = code_issue_last;
    end else begin
      op_x1    = 20'(gram_i[pf_pair]);
      op_x2    = 20'(gram_q[pf_pair]);
      op_c1    = pf_b ? pf_sin : pf_cos;
      op_c2    = pf_b ? pf_cos : pf_sin;
      op_sub   = !pf_b;
      op_index = pf_pair;
      op_step  = {2'b00, pf_b};
      op_last  = pf_op == 4'd11;
    end
  end

  // Next term, filled while the current one is swept
  logic signed [15:0] next_diag [4];
  logic signed [17:0] next_a    [6];
  logic signed [17:0] next_b    [6];
  logic [5:0]         next_za;
  logic [5:0]         next_zb;
  logic               next_gclk;
  logic               term_result;

  assign term_result = m2_valid && m2_term;

  csi_clock_gate u_cg_next (
    .clk      (clk),
    .en       (pf_start || term_result),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (next_gclk)
  );

  always_ff @(posedge next_gclk) begin
    if (pf_start) begin
      for (int n = 0; n < 4; n++) begin
        next_diag[n] <= gram_diag[n];
      end
    end
    if (term_result) begin
      if (m2_step[0]) begin
        next_b[m2_index]  <= m2_dot[26:9];
        next_zb[m2_index] <= m2_dot[8:0] == 9'd0;
      end else begin
        next_a[m2_index]  <= m2_dot[26:9];
        next_za[m2_index] <= m2_dot[8:0] == 9'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_ready <= 1'b0;
    end else if (term_result && m2_last) begin
      next_ready <= 1'b1;
    end else if (swap) begin
      next_ready <= 1'b0;
    end
  end

  // Term being swept, loaded with its first row
  logic signed [15:0] term_diag [4];
  logic signed [17:0] term_a    [6];
  logic signed [17:0] term_b    [6];
  logic [5:0]         term_za;
  logic [5:0]         term_zb;
  logic               term_gclk;

  csi_clock_gate u_cg_term (
    .clk      (clk),
    .en       (swap),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (term_gclk)
  );

  always_ff @(posedge term_gclk) begin
    term_diag <= next_diag;
    term_a    <= next_a;
    term_b    <= next_b;
    term_za   <= next_za;
    term_zb   <= next_zb;
  end

  // ------------------------------------------------------------------------
  // Row sequence
  // ------------------------------------------------------------------------

  // A row is one subset and the rotations of every member but the highest.
  // Its four lanes are the highest member's rotation, so a row holds four
  // consecutive candidates. Four points give 42 rows, swept as two batches
  // of 21 so that the score ring holds only one batch. Rows 21 to 41 all
  // contain point 3, so fewer points need only the first batch.
  logic       r0_valid;
  logic [3:0] r0_mask;
  logic [3:0] r0_mid;
  logic       r0_batch;
  logic       r0_first;
  logic       r0_final;
  logic       r0_last;
  logic [5:0] sweep_unit;
  logic [4:0] sweep_term;
  logic       sweep_batch;
  logic       row_end;
  logic [3:0] row_mid_end;
  logic [3:0] row_mask_next;
  logic [3:0] row_mid_next;

  function automatic logic [2:0] popcount4(input logic [3:0] mask);
    return 3'(mask[0]) + 3'(mask[1]) + 3'(mask[2]) + 3'(mask[3]);
  endfunction

  always_comb begin
    case (popcount4(r0_mask))
      3'd4:    row_mid_end = 4'd15;
      3'd3:    row_mid_end = 4'd3;
      default: row_mid_end = 4'd0;
    endcase
    if (r0_mid == row_mid_end) begin
      row_mask_next = r0_mask + 4'd1;
      row_mid_next  = 4'd0;
    end else begin
      row_mask_next = r0_mask;
      row_mid_next  = r0_mid + 4'd1;
    end
  end

  assign row_end = r0_batch ? r0_mask == 4'd15 && r0_mid == 4'd15 : r0_mask == 4'd13 && r0_mid == 4'd2;
  assign swap    = state == ST_SEARCH && next_ready && sweep_unit != unit_count && (!r0_valid || row_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      r0_valid <= 1'b0;
    end else if (swap) begin
      r0_valid <= 1'b1;
    end else if (row_end) begin
      r0_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_CODE) begin
      sweep_unit  <= '0;
      sweep_term  <= '0;
      sweep_batch <= 1'b0;
    end else if (swap) begin
      sweep_unit <= sweep_unit + 6'd1;
      if (sweep_term == term_count - 5'd1) begin
        sweep_term  <= '0;
        sweep_batch <= 1'b1;
      end else begin
        sweep_term <= sweep_term + 5'd1;
      end
    end
  end

  // The second batch starts at row 21, subset 1101 with digit 3
  always_ff @(posedge clk) begin
    if (swap) begin
      r0_mask  <= sweep_batch ? 4'd13 : 4'd1;
      r0_mid   <= sweep_batch ? 4'd3 : 4'd0;
      r0_batch <= sweep_batch;
      r0_first <= sweep_term == 5'd0;
      r0_final <= sweep_term == term_count - 5'd1;
      r0_last  <= sweep_unit == unit_count - 6'd1;
    end else if (r0_valid) begin
      r0_mask <= row_mask_next;
      r0_mid  <= row_mid_next;
    end
  end

  // ------------------------------------------------------------------------
  // Row decode
  // ------------------------------------------------------------------------

  // Rotation digits of the middle members. Point 3 is never a middle member.
  function automatic logic [5:0] middle_rho(input logic [3:0] mask, input logic [3:0] mid);
    case (mask)
      4'b1111: return {mid[1:0], mid[3:2], 2'd0};
      4'b0111: return {2'd0, mid[1:0], 2'd0};
      4'b1011: return {2'd0, mid[1:0], 2'd0};
      4'b1101: return {mid[1:0], 4'd0};
      4'b1110: return {mid[1:0], 4'd0};
      default: return 6'd0;
    endcase
  endfunction

  logic [1:0] row_high;
  logic [5:0] row_rho;
  logic [3:0] row_lane_ok;
  logic [2:0] fix_en;
  logic [1:0] fix_rot [3];
  logic [2:0] lane_en;

  always_comb begin
    row_high = 2'd0;
    for (int n = 1; n < 4; n++) begin
      if (r0_mask[n]) begin
        row_high = 2'(n);
      end
    end
    row_rho = middle_rho(r0_mask, r0_mid);

    // Lanes 1 to 3 are empty for a single point
    row_lane_ok = 4'b0000;
    if ((r0_mask & ~present) == 4'b0000) begin
      row_lane_ok = popcount4(r0_mask) == 3'd1 ? 4'b0001 : 4'b1111;
    end

    // Fixed pairs (0,1) (0,2) (1,2) leave out the highest member
    fix_en[0]  = r0_mask[0] && r0_mask[1] && row_high != 2'd1;
    fix_en[1]  = r0_mask[0] && r0_mask[2] && row_high != 2'd2;
    fix_en[2]  = r0_mask[1] && r0_mask[2] && row_high != 2'd2;
    fix_rot[0] = row_rho[3:2] - row_rho[1:0];
    fix_rot[1] = row_rho[5:4] - row_rho[1:0];
    fix_rot[2] = row_rho[5:4] - row_rho[3:2];

    // Lane slot n holds the pair (n, highest)
    for (int n = 0; n < 3; n++) begin
      lane_en[n] = r0_mask[n] && row_high > 2'(n);
    end
  end

  // ------------------------------------------------------------------------
  // Operand selection
  // ------------------------------------------------------------------------

  // Rotated pair value for r = 0..3 as an addend and a carry
  function automatic logic [18:0] rotated(input logic signed [17:0] a, input logic signed [17:0] b,
                                          input logic za, input logic zb, input logic [1:0] r);
    case (r)
      2'd0:    return {a, 1'b0};
      2'd1:    return {~b, zb};
      2'd2:    return {~a, za};
      default: return {b, 1'b0};
    endcase
  endfunction

  logic               pipe_gclk;
  logic signed [15:0] pick_diag  [4];
  logic [18:0]        pick_fixed [3];
  logic [18:0]        pick_lane  [4][3];

  always_comb begin
    logic [2:0] p;

    for (int n = 0; n < 4; n++) begin
      pick_diag[n] = r0_mask[n] ? term_diag[n] : 16'sd0;
    end

    for (int i = 0; i < 3; i++) begin
      p             = i == 2 ? 3'd3 : 3'(i);
      pick_fixed[i] = '0;
      if (fix_en[i]) begin
        pick_fixed[i] = rotated(term_a[p], term_b[p], term_za[p], term_zb[p], fix_rot[i]);
      end
    end

    for (int j = 0; j < 4; j++) begin
      for (int n = 0; n < 3; n++) begin
        p               = pair_index(2'(n), row_high);
        pick_lane[j][n] = '0;
        if (lane_en[n]) begin
          pick_lane[j][n] = rotated(term_a[p], term_b[p], term_za[p], term_zb[p], 2'(j) - row_rho[2*n +: 2]);
        end
      end
    end
  end

  logic               d0_valid;
  logic               d0_first;
  logic               d0_final;
  logic               d0_end;
  logic [3:0]         d0_mask;
  logic [3:0]         d0_mid;
  logic [3:0]         d0_lane_ok;
  logic signed [15:0] d0_diag  [4];
  logic [18:0]        d0_fixed [3];
  logic [18:0]        d0_lane  [4][3];

  always_ff @(posedge clk) begin
    if (rst) begin
      d0_valid <= 1'b0;
    end else begin
      d0_valid <= r0_valid;
    end
  end

  always_ff @(posedge pipe_gclk) begin
    d0_first   <= r0_first;
    d0_final   <= r0_final;
    d0_end     <= r0_last && row_end;
    d0_mask    <= r0_mask;
    d0_mid     <= r0_mid;
    d0_lane_ok <= row_lane_ok;
    d0_diag    <= pick_diag;
    d0_fixed   <= pick_fixed;
    d0_lane    <= pick_lane;
  end

  // ------------------------------------------------------------------------
  // Candidate scores
  // ------------------------------------------------------------------------

  logic signed [19:0] s1_diag;
  logic signed [19:0] s1_fixed;
  logic signed [19:0] s1_lane [4];
  logic               s1_valid;
  logic               s1_first;
  logic               s1_final;
  logic               s1_end;
  logic [3:0]         s1_mask;
  logic [3:0]         s1_mid;
  logic [3:0]         s1_lane_ok;

  logic signed [20:0] s2_q1 [4];
  logic               s2_valid;
  logic               s2_first;
  logic               s2_final;
  logic               s2_end;
  logic [3:0]         s2_mask;
  logic [3:0]         s2_mid;
  logic [3:0]         s2_lane_ok;

  logic [8:0]         s3_log [4];
  logic               s3_valid;
  logic               s3_first;
  logic               s3_final;
  logic               s3_end;
  logic [3:0]         s3_mask;
  logic [3:0]         s3_mid;
  logic [3:0]         s3_lane_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= d0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  csi_clock_gate u_cg_pipe (
    .clk      (clk),
    .en       (r0_valid || d0_valid || s1_valid || s2_valid),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (pipe_gclk)
  );

  // Partial sums, the carries of negated values included
  logic signed [19:0] diag_sum;
  logic signed [19:0] fixed_sum;
  logic signed [19:0] lane_sum [4];

  always_comb begin
    diag_sum = '0;
    for (int n = 0; n < 4; n++) begin
      diag_sum = diag_sum + 20'(d0_diag[n]);
    end

    fixed_sum = '0;
    for (int i = 0; i < 3; i++) begin
      fixed_sum = fixed_sum + 20'($signed(d0_fixed[i][18:1])) + 20'(d0_fixed[i][0]);
    end

    for (int j = 0; j < 4; j++) begin
      lane_sum[j] = '0;
      for (int n = 0; n < 3; n++) begin
        lane_sum[j] = lane_sum[j] + 20'($signed(d0_lane[j][n][18:1])) + 20'(d0_lane[j][n][0]);
      end
    end
  end

  always_ff @(posedge pipe_gclk) begin
    s1_diag    <= diag_sum;
    s1_fixed   <= fixed_sum;
    s1_lane    <= lane_sum;
    s1_first   <= d0_first;
    s1_final   <= d0_final;
    s1_end     <= d0_end;
    s1_mask    <= d0_mask;
    s1_mid     <= d0_mid;
    s1_lane_ok <= d0_lane_ok;

    for (int j = 0; j < 4; j++) begin
      s2_q1[j] <= 21'(s1_diag) + 21'(s1_fixed) + 21'(s1_lane[j]) + 21'sd1;
    end
    s2_first   <= s1_first;
    s2_final   <= s1_final;
    s2_end     <= s1_end;
    s2_mask    <= s1_mask;
    s2_mid     <= s1_mid;
    s2_lane_ok <= s1_lane_ok;

    for (int j = 0; j < 4; j++) begin
      s3_log[j] <= log_parts(s2_q1[j]);
    end
    s3_first   <= s2_first;
    s3_final   <= s2_final;
    s3_end     <= s2_end;
    s3_mask    <= s2_mask;
    s3_mid     <= s2_mid;
    s3_lane_ok <= s2_lane_ok;
  end

  // ------------------------------------------------------------------------
  // Score ring
  // ------------------------------------------------------------------------

  // One entry per row, four 14-bit lane scores. A row meets its own score
  // again after 21 valid rows, so bubbles between terms are harmless.
  localparam int RING = 21;

  logic [55:0] ring [RING];
  logic [55:0] ring_in;
  logic        ring_gclk;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      ring_in[14*j +: 14] = (s3_first ? 14'd0 : ring[0][14*j +: 14]) + {5'd0, s3_log[j][8:4], log_frac(s3_log[j][3:0])};
    end
  end

  csi_clock_gate u_cg_ring (
    .clk      (clk),
    .en       (s3_valid),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (ring_gclk)
  );

  always_ff @(posedge ring_gclk) begin
    for (int i = 0; i < RING - 1; i++) begin
      ring[i] <= ring[i + 1];
    end
    ring[RING - 1] <= ring_in;
  end

  // ------------------------------------------------------------------------
  // Best candidate
  // ------------------------------------------------------------------------

  logic       s4_valid;
  logic       s4_end;
  logic [3:0] s4_mask;
  logic [3:0] s4_mid;
  logic [3:0] s4_lane_ok;

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
      s4_end   <= 1'b0;
    end else begin
      s4_valid <= s3_valid && s3_final;
      s4_end   <= s3_valid && s3_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      s4_mask    <= s3_mask;
      s4_mid     <= s3_mid;
      s4_lane_ok <= s3_lane_ok;
    end
  end

  // Lane pairs first, the earlier lane on a tie
  logic [13:0] lane_score [4];
  logic        take01;
  logic        take23;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_score[j] = ring[RING - 1][14*j +: 14];
    end
    take01 = s4_lane_ok[1] && (!s4_lane_ok[0] || lane_score[1] > lane_score[0]);
    take23 = s4_lane_ok[3] && (!s4_lane_ok[2] || lane_score[3] > lane_score[2]);
  end

  logic        b1_valid;
  logic        b1_end;
  logic [3:0]  b1_mask;
  logic [3:0]  b1_mid;
  logic [13:0] b1_score01;
  logic [13:0] b1_score23;
  logic        b1_ok01;
  logic        b1_ok23;
  logic        b1_lane01;
  logic        b1_lane23;

  always_ff @(posedge clk) begin
    if (rst) begin
      b1_valid <= 1'b0;
      b1_end   <= 1'b0;
    end else begin
      b1_valid <= s4_valid && s4_lane_ok != 4'b0000;
      b1_end   <= s4_end;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      b1_mask    <= s4_mask;
      b1_mid     <= s4_mid;
      b1_score01 <= take01 ? lane_score[1] : lane_score[0];
      b1_score23 <= take23 ? lane_score[3] : lane_score[2];
      b1_ok01    <= s4_lane_ok[0] || s4_lane_ok[1];
      b1_ok23    <= s4_lane_ok[2] || s4_lane_ok[3];
      b1_lane01  <= take01;
      b1_lane23  <= take23;
    end
  end

  logic        b2_valid;
  logic        b2_end;
  logic [3:0]  b2_mask;
  logic [3:0]  b2_mid;
  logic [13:0] b2_score;
  logic [1:0]  b2_lane;
  logic        take_high;

  assign take_high = b1_ok23 && (!b1_ok01 || b1_score23 > b1_score01);

  always_ff @(posedge clk) begin
    if (rst) begin
      b2_valid <= 1'b0;
      b2_end   <= 1'b0;
    end else begin
      b2_valid <= b1_valid;
      b2_end   <= b1_end;
    end
  end

  always_ff @(posedge clk) begin
    if (b1_valid) begin
      b2_mask  <= b1_mask;
      b2_mid   <= b1_mid;
      b2_score <= take_high ? b1_score23 : b1_score01;
      b2_lane  <= take_high ? {1'b1, b1_lane23} : {1'b0, b1_lane01};
    end
  end

  // Running best, compare and select in one cycle
  logic        best_valid;
  logic [13:0] best_value;
  logic [3:0]  best_mask;
  logic [3:0]  best_mid;
  logic [1:0]  best_lane;

  always_ff @(posedge clk) begin
    if (rst) begin
      best_valid <= 1'b0;
    end else if (state == ST_CODE) begin
      best_valid <= 1'b0;
    end else if (b2_valid) begin
      best_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (b2_valid && (!best_valid || b2_score > best_value)) begin
      best_value <= b2_score;
      best_mask  <= b2_mask;
      best_mid   <= b2_mid;
      best_lane  <= b2_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      best_last <= 1'b0;
    end else begin
      best_last <= b2_end;
    end
  end

  // ------------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------------

  // The highest member takes the lane, unless it is the only one
  logic [7:0] result_rho;
  logic [1:0] result_high;

  always_comb begin
    result_high = 2'd0;
    for (int n = 1; n < 4; n++) begin
      if (best_mask[n]) begin
        result_high = 2'(n);
      end
    end
    result_rho = {2'd0, middle_rho(best_mask, best_mid)};
    for (int n = 1; n < 4; n++) begin
      if (popcount4(best_mask) != 3'd1 && result_high == 2'(n)) begin
        result_rho[2*n +: 2] = best_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      srch_done   <= 1'b0;
      best_subset <= '0;
      best_rot    <= '0;
      best_score  <= '0;
    end else begin
      srch_done <= best_last;
      if (best_last) begin
        best_subset <= best_mask;
        best_rot    <= result_rho;
        best_score  <= {2'b00, best_value};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      srch_release <= 1'b0;
    end else begin
      srch_release <= gram_pf && gram_last;
    end
  end

endmodule
