// ==========================================================================
// csi_mac_array.sv  Beam-domain MAC array, eigen working sets and sorter
// ==========================================================================

module csi_mac_array #(
  parameter int BEAMS = 2
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         arr_start,
  input  logic         arr_half,
  input  logic [1:0]   cfg_np,
  input  logic [3:0]   cfg_n3,
  input  logic         cfg_l4,
  input  logic         cfg_rank2,
  input  logic [1:0]   cfg_mv,
  output logic         arr_gram_done,
  input  logic         fd_start,
  output logic         arr_fd_done,
  output logic         arr_busy,
  output logic [111:0] sel_beams,
  output logic [63:0]  sel_bases,

  output logic         rd_valid,
  output logic         rd_half,
  output logic [1:0]   rd_point,
  output logic [7:0]   rd_addr,
  input  logic [127:0] rd_data,

  output logic         xw_valid,
  output logic         xw_half,
  output logic [1:0]   xw_point,
  output logic [3:0]   xw_ant,
  output logic [7:0]   xw_addr,
  output logic [127:0] xw_data,

  output logic         fd_wr_valid,
  output logic [1:0]   fd_wr_point,
  output logic [5:0]   fd_wr_addr,
  output logic [27:0]  fd_wr_data
);

  localparam int LANES  = 4 * BEAMS;
  localparam int NORM_W = (LANES < 8) ? LANES : 8;
  localparam int SLOT1  = (BEAMS > 1) ? 1 : 0;
  localparam int SLOT_W = (BEAMS > 2) ? 2 : 1;
  localparam int LANE_W = (LANES > 8) ? 4 : ((LANES > 4) ? 3 : 2);

  localparam logic [3:0] K_GRID = 4'd1;
  localparam logic [3:0] K_ZP   = 4'd2;
  localparam logic [3:0] K_RC   = 4'd3;
  localparam logic [3:0] K_U    = 4'd4;
  localparam logic [3:0] K_N1   = 4'd5;
  localparam logic [3:0] K_D    = 4'd6;
  localparam logic [3:0] K_CB   = 4'd7;
  localparam logic [3:0] K_GE   = 4'd8;
  localparam logic [3:0] K_GRAM = 4'd9;
  localparam logic [3:0] K_FD1  = 4'd10;
  localparam logic [3:0] K_FD2  = 4'd11;

  localparam logic [1:0] DST_VA = 2'd0;
  localparam logic [1:0] DST_VB = 2'd1;

  // ------------------------------------------------------------------------
  // Phase tables
  // ------------------------------------------------------------------------

  // Spatial phasors {C, S}
  function automatic logic [23:0] w16(input logic [3:0] k);
    case (k)
      4'd0:  w16 = {12'sd1024,    12'sd0};
      4'd1:  w16 = { 12'sd946,  12'sd392};
      4'd2:  w16 = { 12'sd724,  12'sd724};
      4'd3:  w16 = { 12'sd392,  12'sd946};
      4'd4:  w16 = {   12'sd0, 12'sd1024};
      4'd5:  w16 = {-12'sd392,  12'sd946};
      4'd6:  w16 = {-12'sd724,  12'sd724};
      4'd7:  w16 = {-12'sd946,  12'sd392};
      4'd8:  w16 = {-12'sd1024,    12'sd0};
      4'd9:  w16 = {-12'sd946, -12'sd392};
      4'd10: w16 = {-12'sd724, -12'sd724};
      4'd11: w16 = {-12'sd392, -12'sd946};
      4'd12: w16 = {   12'sd0, -12'sd1024};
      4'd13: w16 = { 12'sd392, -12'sd946};
      4'd14: w16 = { 12'sd724, -12'sd724};
      4'd15: w16 = { 12'sd946, -12'sd392};
      default: w16 = '0;
    endcase
  endfunction

  // Frequency-domain phasors {C, S} at N3 (N3 - 1) / 2 + m
  function automatic logic [23:0] fd_phasor(input logic [6:0] index);
    case (index)
      7'd0:  fd_phasor = {12'sd1024,    12'sd0};
      7'd1:  fd_phasor = {12'sd1024,    12'sd0};
      7'd2:  fd_phasor = {-12'sd1024,    12'sd0};
      7'd3:  fd_phasor = {12'sd1024,    12'sd0};
      7'd4:  fd_phasor = {-12'sd512,  12'sd887};
      7'd5:  fd_phasor = {-12'sd512, -12'sd887};
      7'd6:  fd_phasor = {12'sd1024,    12'sd0};
      7'd7:  fd_phasor = {   12'sd0, 12'sd1024};
      7'd8:  fd_phasor = {-12'sd1024,    12'sd0};
      7'd9:  fd_phasor = {   12'sd0, -12'sd1024};
      7'd10: fd_phasor = {12'sd1024,    12'sd0};
      7'd11: fd_phasor = { 12'sd316,  12'sd974};
      7'd12: fd_phasor = {-12'sd828,  12'sd602};
      7'd13: fd_phasor = {-12'sd828, -12'sd602};
      7'd14: fd_phasor = { 12'sd316, -12'sd974};
      7'd15: fd_phasor = {12'sd1024,    12'sd0};
      7'd16: fd_phasor = { 12'sd512,  12'sd887};
      7'd17: fd_phasor = {-12'sd512,  12'sd887};
      7'd18: fd_phasor = {-12'sd1024,    12'sd0};
      7'd19: fd_phasor = {-12'sd512, -12'sd887};
      7'd20: fd_phasor = { 12'sd512, -12'sd887};
      7'd21: fd_phasor = {12'sd1024,    12'sd0};
      7'd22: fd_phasor = { 12'sd638,  12'sd801};
      7'd23: fd_phasor = {-12'sd228,  12'sd998};
      7'd24: fd_phasor = {-12'sd923,  12'sd444};
      7'd25: fd_phasor = {-12'sd923, -12'sd444};
      7'd26: fd_phasor = {-12'sd228, -12'sd998};
      7'd27: fd_phasor = { 12'sd638, -12'sd801};
      7'd28: fd_phasor = {12'sd1024,    12'sd0};
      7'd29: fd_phasor = { 12'sd724,  12'sd724};
      7'd30: fd_phasor = {   12'sd0, 12'sd1024};
      7'd31: fd_phasor = {-12'sd724,  12'sd724};
      7'd32: fd_phasor = {-12'sd1024,    12'sd0};
      7'd33: fd_phasor = {-12'sd724, -12'sd724};
      7'd34: fd_phasor = {   12'sd0, -12'sd1024};
      7'd35: fd_phasor = { 12'sd724, -12'sd724};
      7'd36: fd_phasor = {12'sd1024,    12'sd0};
      7'd37: fd_phasor = { 12'sd784,  12'sd658};
      7'd38: fd_phasor = { 12'sd178, 12'sd1008};
      7'd39: fd_phasor = {-12'sd512,  12'sd887};
      7'd40: fd_phasor = {-12'sd962,  12'sd350};
      7'd41: fd_phasor = {-12'sd962, -12'sd350};
      7'd42: fd_phasor = {-12'sd512, -12'sd887};
      7'd43: fd_phasor = { 12'sd178, -12'sd1008};
      7'd44: fd_phasor = { 12'sd784, -12'sd658};
      7'd45: fd_phasor = {12'sd1024,    12'sd0};
      7'd46: fd_phasor = { 12'sd828,  12'sd602};
      7'd47: fd_phasor = { 12'sd316,  12'sd974};
      7'd48: fd_phasor = {-12'sd316,  12'sd974};
      7'd49: fd_phasor = {-12'sd828,  12'sd602};
      7'd50: fd_phasor = {-12'sd1024,    12'sd0};
      7'd51: fd_phasor = {-12'sd828, -12'sd602};
      7'd52: fd_phasor = {-12'sd316, -12'sd974};
      7'd53: fd_phasor = { 12'sd316, -12'sd974};
      7'd54: fd_phasor = { 12'sd828, -12'sd602};
      7'd55: fd_phasor = {12'sd1024,    12'sd0};
      7'd56: fd_phasor = { 12'sd861,  12'sd554};
      7'd57: fd_phasor = { 12'sd425,  12'sd931};
      7'd58: fd_phasor = {-12'sd146, 12'sd1014};
      7'd59: fd_phasor = {-12'sd671,  12'sd774};
      7'd60: fd_phasor = {-12'sd983,  12'sd288};
      7'd61: fd_phasor = {-12'sd983, -12'sd288};
      7'd62: fd_phasor = {-12'sd671, -12'sd774};
      7'd63: fd_phasor = {-12'sd146, -12'sd1014};
      7'd64: fd_phasor = { 12'sd425, -12'sd931};
      7'd65: fd_phasor = { 12'sd861, -12'sd554};
      7'd66: fd_phasor = {12'sd1024,    12'sd0};
      7'd67: fd_phasor = { 12'sd887,  12'sd512};
      7'd68: fd_phasor = { 12'sd512,  12'sd887};
      7'd69: fd_phasor = {   12'sd0, 12'sd1024};
      7'd70: fd_phasor = {-12'sd512,  12'sd887};
      7'd71: fd_phasor = {-12'sd887,  12'sd512};
      7'd72: fd_phasor = {-12'sd1024,    12'sd0};
      7'd73: fd_phasor = {-12'sd887, -12'sd512};
      7'd74: fd_phasor = {-12'sd512, -12'sd887};
      7'd75: fd_phasor = {   12'sd0, -12'sd1024};
      7'd76: fd_phasor = { 12'sd512, -12'sd887};
      7'd77: fd_phasor = { 12'sd887, -12'sd512};
      7'd78: fd_phasor = {12'sd1024,    12'sd0};
      7'd79: fd_phasor = { 12'sd907,  12'sd476};
      7'd80: fd_phasor = { 12'sd582,  12'sd843};
      7'd81: fd_phasor = { 12'sd123, 12'sd1017};
      7'd82: fd_phasor = {-12'sd363,  12'sd957};
      7'd83: fd_phasor = {-12'sd766,  12'sd679};
      7'd84: fd_phasor = {-12'sd994,  12'sd245};
      7'd85: fd_phasor = {-12'sd994, -12'sd245};
      7'd86: fd_phasor = {-12'sd766, -12'sd679};
      7'd87: fd_phasor = {-12'sd363, -12'sd957};
      7'd88: fd_phasor = { 12'sd123, -12'sd1017};
      7'd89: fd_phasor = { 12'sd582, -12'sd843};
      7'd90: fd_phasor = { 12'sd907, -12'sd476};
      default: fd_phasor = '0;
    endcase
  endfunction

  // Upper-triangle pair order: (0,0) (0,1) (1,1) (0,2) (1,2) (2,2) ...
  function automatic logic [5:0] pair_rs(input logic [5:0] index);
    logic [5:0] rs;
    rs = '0;
    for (int s = 0; s < 8; s++) begin
      for (int r = 0; r <= s; r++) begin
        if (index == 6'(s * (s + 1) / 2 + r)) begin
          rs = {3'(r), 3'(s)};
        end
      end
    end
    pair_rs = rs;
  endfunction

  function automatic logic [5:0] pair_index(input logic [2:0] r, input logic [2:0] s);
    pair_index = 6'((6'(s) * (6'(s) + 6'd1)) >> 1) + 6'(r);
  endfunction

  // Gram slot of the term order above, pi = 0..9 for (0,0) (0,1) (0,2) (0,3) (1,1) ...
  function automatic logic [3:0] gram_slot(input logic [3:0] term);
    case (term)
      4'd0:    gram_slot = 4'd0;
      4'd1:    gram_slot = 4'd1;
      4'd2:    gram_slot = 4'd4;
      4'd3:    gram_slot = 4'd2;
      4'd4:    gram_slot = 4'd5;
      4'd5:    gram_slot = 4'd7;
      4'd6:    gram_slot = 4'd3;
      4'd7:    gram_slot = 4'd6;
      4'd8:    gram_slot = 4'd8;
      default: gram_slot = 4'd9;
    endcase
  endfunction

  // Quotient and remainder of a combination index by a small divisor
  function automatic logic [5:0] split(input logic [6:0] combo, input logic [3:0] divisor);
    logic [1:0] quotient;
    logic [6:0] rest;
    quotient = 2'd0;
    rest     = combo;
    for (int k = 0; k < 3; k++) begin
      if (rest >= 7'(divisor)) begin
        rest     = rest - 7'(divisor);
        quotient = quotient + 2'd1;
      end
    end
    split = {quotient, rest[3:0]};
  endfunction

  // ------------------------------------------------------------------------
  // Report context
  // ------------------------------------------------------------------------

  logic       ctx_half;
  logic [1:0] ctx_np;
  logic [3:0] ctx_n3;
  logic       ctx_l4;
  logic       ctx_rank2;
  logic [1:0] ctx_mv;

  always_ff @(posedge clk) begin
    if (rst) begin
      ctx_half  <= 1'b0;
      ctx_np    <= '0;
      ctx_n3    <= 4'd1;
      ctx_l4    <= 1'b0;
      ctx_rank2 <= 1'b0;
      ctx_mv    <= '0;
    end else if (arr_start) begin
      ctx_half  <= arr_half;
      ctx_np    <= cfg_np;
      ctx_n3    <= cfg_n3;
      ctx_l4    <= cfg_l4;
      ctx_rank2 <= cfg_rank2;
      ctx_mv    <= cfg_mv;
    end
  end

  logic [2:0] beams_l;
  logic [3:0] rows;
  logic [2:0] mv;
  logic [3:0] pairs;
  logic [5:0] cov_pairs;
  logic [5:0] fd1_combos;
  logic [4:0] fd2_combos;

  assign beams_l    = ctx_l4 ? 3'd4 : 3'd2;
  assign rows       = {beams_l, 1'b0};
  assign mv         = 3'(ctx_mv) + 3'd1;
  assign cov_pairs  = ctx_l4 ? 6'd36 : 6'd10;
  assign fd1_combos = (6'(ctx_np) + 6'd1) * 6'(ctx_n3);
  assign fd2_combos = (5'(ctx_np) + 5'd1) * 5'(mv);

  always_comb begin
    case (ctx_np)
      2'd0:    pairs = 4'd1;
      2'd1:    pairs = 4'd3;
      2'd2:    pairs = 4'd6;
      default: pairs = 4'd10;
    endcase
  end

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------

  logic       pipe_idle;
  logic       gram_busy;
  logic [1:0] bd_busy;
  logic [3:0] bases_ready;

  logic       iss_valid;
  logic [3:0] iss_kind;
  logic       iss_ws;
  logic [1:0] iss_point;
  logic [3:0] iss_f;
  logic [5:0] iss_cnt;
  logic [6:0] iss_round;
  logic       iss_layer;
  logic [2:0] iss_row;
  logic       iss_first;
  logic       iss_last;
  logic [1:0] iss_vdst;
  logic       iss_final;
  logic       iss_init;
  logic       iss_rd;
  logic [7:0] iss_rd_addr;
  logic       iss_bd;
  logic [7:0] iss_bd_addr;
  logic       run;

  csi_beam_seq #(
    .BEAMS (BEAMS)
  ) u_seq (
    .clk         (clk),
    .rst         (rst),
    .start       (arr_start),
    .fd_start    (fd_start),
    .cfg_np      (ctx_np),
    .cfg_n3      (ctx_n3),
    .cfg_l4      (ctx_l4),
    .cfg_rank2   (ctx_rank2),
    .cfg_mv      (ctx_mv),
    .pipe_idle   (pipe_idle),
    .gram_busy   (gram_busy),
    .bd_busy     (bd_busy),
    .bases_ready (bases_ready),
    .iss_valid   (iss_valid),
    .iss_kind    (iss_kind),
    .iss_ws      (iss_ws),
    .iss_point   (iss_point),
    .iss_f       (iss_f),
    .iss_cnt     (iss_cnt),
    .iss_round   (iss_round),
    .iss_layer   (iss_layer),
    .iss_row     (iss_row),
    .iss_first   (iss_first),
    .iss_last    (iss_last),
    .iss_vdst    (iss_vdst),
    .iss_final   (iss_final),
    .iss_init    (iss_init),
    .iss_rd      (iss_rd),
    .iss_rd_addr (iss_rd_addr),
    .iss_bd      (iss_bd),
    .iss_bd_addr (iss_bd_addr),
    .gram_done   (arr_gram_done),
    .fd_done     (arr_fd_done),
    .busy        (arr_busy),
    .run         (run)
  );

  // ------------------------------------------------------------------------
  // Clock gates
  // ------------------------------------------------------------------------

  logic unit_en;
  logic gclk;

  assign unit_en = run | arr_start | fd_start;

  csi_clock_gate u_cg_unit (
    .clk      (clk),
    .en       (unit_en),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (gclk)
  );

  // ------------------------------------------------------------------------
  // Descriptor pipeline
  // ------------------------------------------------------------------------

  // Stage 6 is lane time (operands meet the channel and bank read data)
  // and stage 9 holds the lane results.
  localparam int STAGES = 9;

  logic [STAGES:1] st_valid;
  logic [3:0]      st_kind  [1:STAGES];
  logic            st_ws    [1:STAGES];
  logic [1:0]      st_point [1:STAGES];
  logic [3:0]      st_f     [1:STAGES];
  logic [5:0]      st_cnt   [1:STAGES];
  logic [6:0]      st_round [1:STAGES];
  logic            st_layer [1:STAGES];
  logic [2:0]      st_row   [1:STAGES];
  logic            st_first [1:STAGES];
  logic            st_last  [1:STAGES];
  logic [1:0]      st_vdst  [1:STAGES];
  logic            st_final [1:STAGES];
  logic            st_init  [1:STAGES];

  always_ff @(posedge clk) begin
    if (rst) begin
      st_valid <= '0;
    end else begin
      st_valid <= {st_valid[STAGES-1:1], iss_valid};
    end
  end

  always_ff @(posedge gclk) begin
    st_kind[1]  <= iss_valid ? iss_kind : 4'd0;
    st_ws[1]    <= iss_ws;
    st_point[1] <= iss_point;
    st_f[1]     <= iss_f;
    st_cnt[1]   <= iss_cnt;
    st_round[1] <= iss_round;
    st_layer[1] <= iss_layer;
    st_row[1]   <= iss_row;
    st_first[1] <= iss_first;
    st_last[1]  <= iss_last;
    st_vdst[1]  <= iss_vdst;
    st_final[1] <= iss_final;
    st_init[1]  <= iss_init;
    for (int k = 2; k <= STAGES; k++) begin
      st_kind[k]  <= st_kind[k - 1];
      st_ws[k]    <= st_ws[k - 1];
      st_point[k] <= st_point[k - 1];
      st_f[k]     <= st_f[k - 1];
      st_cnt[k]   <= st_cnt[k - 1];
      st_round[k] <= st_round[k - 1];
      st_layer[k] <= st_layer[k - 1];
      st_row[k]   <= st_row[k - 1];
      st_first[k] <= st_first[k - 1];
      st_last[k]  <= st_last[k - 1];
      st_vdst[k]  <= st_vdst[k - 1];
      st_final[k] <= st_final[k - 1];
      st_init[k]  <= st_init[k - 1];
    end
  end

  // Lane and result views
  logic [3:0] lt_kind;
  logic       lt_ws;
  logic [1:0] lt_point;
  logic [5:0] lt_cnt;
  logic [6:0] lt_round;
  logic       lt_layer;
  logic       lt_first;
  logic       lt_last;
  logic [1:0] lt_vdst;

  assign lt_kind  = st_valid[6] ? st_kind[6] : 4'd0;
  assign lt_ws    = st_ws[6];
  assign lt_point = st_point[6];
  assign lt_cnt   = st_cnt[6];
  assign lt_round = st_round[6];
  assign lt_layer = st_layer[6];
  assign lt_first = st_first[6];
  assign lt_last  = st_last[6];
  assign lt_vdst  = st_vdst[6];

  logic [3:0] rt_kind;

  assign rt_kind = st_valid[9] ? st_kind[9] : 4'd0;

  // ------------------------------------------------------------------------
  // Channel store reads
  // ------------------------------------------------------------------------

  logic       rdq_valid;
  logic [1:0] rdq_point;
  logic [7:0] rdq_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      rdq_valid <= 1'b0;
      rd_valid  <= 1'b0;
    end else begin
      rdq_valid <= iss_valid & iss_rd;
      rd_valid  <= rdq_valid;
    end
  end

  always_ff @(posedge clk) begin
    rdq_point <= iss_point;
    rdq_addr  <= iss_rd_addr;
    rd_point  <= rdq_point;
    rd_addr   <= rdq_addr;
  end

  assign rd_half = ctx_half;

  // ------------------------------------------------------------------------
  // Beam-domain bank reads
  // ------------------------------------------------------------------------

  logic [5:1] bdq_valid;
  logic [7:0] bdq_addr [1:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      bdq_valid <= '0;
    end else begin
      bdq_valid <= {bdq_valid[4:1], iss_valid & iss_bd};
    end
  end

  always_ff @(posedge clk) begin
    bdq_addr[1] <= iss_bd_addr;
    for (int k = 2; k <= 5; k++) begin
      bdq_addr[k] <= bdq_addr[k - 1];
    end
  end

  // ------------------------------------------------------------------------
  // Working sets
  // ------------------------------------------------------------------------

  logic        [31:0] z_mem  [2][8][4];
  logic        [15:0] r_i    [2][36];
  logic        [15:0] r_q    [2][36];
  logic               r_x    [2][36];
  logic        [31:0] va     [2][8];
  logic        [31:0] vb     [2][8];
  logic signed [17:0] n1_val [2];
  logic signed [17:0] d_i    [2];
  logic signed [17:0] d_q    [2];

  // Effective channels of the current frequency unit and Gram results
  logic [31:0] gbuf     [4][2][4];
  logic [31:0] coll     [10];
  logic [3:0]  coll_fu;
  logic        coll_layer;

  // Working set at lane time
  logic        [31:0] zw  [8][4];
  logic        [31:0] vaw [8];
  logic        [31:0] vbw [8];
  logic signed [17:0] n1w;
  logic signed [17:0] dwi;
  logic signed [17:0] dwq;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      for (int a = 0; a < 4; a++) begin
        zw[r][a] = z_mem[lt_ws][r][a];
      end
      vaw[r] = va[lt_ws][r];
      vbw[r] = vb[lt_ws][r];
    end
    n1w = n1_val[lt_ws];
    dwi = d_i[lt_ws];
    dwq = d_q[lt_ws];
  end

  // ------------------------------------------------------------------------
  // Lane operands
  // ------------------------------------------------------------------------

  logic [31:0] bd_rdata [4];
  logic [3:0]  sel_basis [4][4];
  logic [6:0]  sel_beam  [4][4];
  logic [6:0]  fd_base;

  assign fd_base = 7'((8'(ctx_n3) * (8'(ctx_n3) - 8'd1)) >> 1);

  logic               ln_valid  [LANES];
  logic               ln_first  [LANES];
  logic               ln_last   [LANES];
  logic               ln_conj_a [LANES];
  logic               ln_conj_b [LANES];
  logic               ln_neg    [LANES];
  logic signed [15:0] ln_a_i    [LANES];
  logic signed [15:0] ln_a_q    [LANES];
  logic signed [17:0] ln_b_i    [LANES];
  logic signed [17:0] ln_b_q    [LANES];

  for (genvar j = 0; j < LANES; j++) begin : g_dec

    localparam int SLOT = j / 4;
    localparam int ANT  = j % 4;

    logic [8:0]  slot_index;
    logic [2:0]  port;
    logic [3:0]  row_lane;
    logic [2:0]  row;
    logic [2:0]  col;
    logic [5:0]  slot_pair;
    logic [5:0]  half_row;

    assign slot_index = 9'(lt_round) * 9'(BEAMS) + 9'(SLOT);
    assign port       = lt_cnt[2:0];
    assign row_lane   = (LANES >= 8) ? 4'(j) : 4'(j) + {lt_round[0], 2'b00};
    assign row        = row_lane[2:0];
    assign col        = lt_cnt[2:0];
    assign slot_pair  = 6'(lt_cnt) * 6'(BEAMS) + 6'(SLOT);
    assign half_row   = (BEAMS > 1) ? 6'(4 * SLOT + ANT) : 6'(lt_cnt) * 6'd4 + 6'(ANT);

    // Stages 2 and 3: point and basis slot of the lane's frequency-domain
    // combination, the combination registered before it is divided
    logic        fd2_3;
    logic [6:0]  combo3;
    logic [5:0]  split4;
    logic        combo_ok4;

    always_ff @(posedge gclk) begin
      fd2_3  <= (st_kind[2] == K_FD2);
      combo3 <= 7'(st_round[2]) * 7'(LANES) + 7'(j);
    end

    always_ff @(posedge gclk) begin
      if (fd2_3) begin
        split4    <= split(combo3, 4'(mv));
        combo_ok4 <= (combo3 < 7'(fd2_combos));
      end else begin
        split4    <= split(combo3, ctx_n3);
        combo_ok4 <= (combo3 < 7'(fd1_combos));
      end
    end

    // Stage 4: beam and basis of the lane in this pass or round
    logic [3:0]  kind4;
    logic [8:0]  slot4;
    logic [6:0]  beam;
    logic        beam_ok;
    logic [1:0]  combo_point;
    logic [3:0]  basis;
    logic [4:0]  basis_gap;
    logic [6:0]  basis_wrap;
    logic        combo_ok;

    assign kind4 = st_valid[4] ? st_kind[4] : 4'd0;
    assign slot4 = 9'(st_round[4]) * 9'(BEAMS) + 9'(SLOT);

    always_ff @(posedge gclk) begin
      if (kind4 == K_ZP) begin
        beam    <= sel_beam[st_point[4]][slot4[1:0]];
        beam_ok <= (slot4 < 9'(beams_l));
      end else if (kind4 == K_GRID) begin
        beam    <= slot4[6:0];
        beam_ok <= (slot4 < 9'd16);
      end else begin
        beam    <= slot4[6:0];
        beam_ok <= (slot4 < 9'd128);
      end
      combo_point <= split4[5:4];
      combo_ok    <= combo_ok4;
      if (kind4 == K_FD2) begin
        basis      <= sel_basis[split4[5:4]][split4[1:0]];
        basis_gap  <= 5'(ctx_n3) - 5'(sel_basis[split4[5:4]][split4[1:0]]);
        basis_wrap <= 7'(sel_basis[split4[5:4]][split4[1:0]]) - 7'(ctx_n3);
      end else begin
        basis      <= split4[3:0];
        basis_gap  <= 5'(ctx_n3) - 5'(split4[3:0]);
        basis_wrap <= 7'(split4[3:0]) - 7'(ctx_n3);
      end
    end

    // Stage 5: phasor, term rows and covariance entry of the lane
    logic [3:0]  kind5;
    logic [2:0]  port5;
    logic [3:0]  phase_k;
    logic [3:0]  fd_phase;
    logic [6:0]  fd_addr;
    logic [4:0]  fd_sum;
    logic        fd_wrap;
    logic [3:0]  fd_next;
    logic [2:0]  row5;
    logic [2:0]  col5;
    logic [5:0]  pair5;
    logic [15:0] entry_i;
    logic [15:0] entry_q;
    logic [23:0] phasor;
    logic [5:0]  pair_hit;
    logic [31:0] entry;
    logic        beam_ok6;
    logic        combo_ok6;
    logic [1:0]  combo_point6;

    assign kind5    = st_valid[5] ? st_kind[5] : 4'd0;
    assign port5    = st_cnt[5][2:0];
    // A grid pass holds b1 in the beam and counts {pol, sum, i1}, and its
    // third sum takes the phase advanced by 2.
    logic [3:0] grid_k;
    logic [3:0] zp_k;

    assign grid_k  = 4'(beam[3:0] * {2'b00, st_cnt[5][1:0]}) + ((st_cnt[5][3:2] == 2'd2) ? 4'd2 : 4'd0);
    assign zp_k    = 4'(beam[6:3] * {2'b00, port5[1:0]}) + (port5[2] ? {beam[2:0], 1'b0} : 4'd0);
    assign phase_k = (kind5 == K_GRID) ? grid_k : zp_k;
    assign fd_wrap  = (5'(fd_phase) >= basis_gap);
    assign fd_sum   = 5'(fd_phase) + 5'(basis);
    assign fd_next  = fd_wrap ? 4'(fd_sum - 5'(ctx_n3)) : 4'(fd_sum);
    assign row5     = (LANES >= 8) ? 3'(j) : 3'(j) + {st_round[5][0], 2'b00};
    assign col5     = st_cnt[5][2:0];

    // Entry (row, col) of the covariance, the lower triangle from the
    // upper one with the Q part rounded as its own negated sum would be
    logic lower;

    assign lower = 1'((4'(col5) - 4'(row5)) >> 3);

    always_comb begin
      if (!lower) begin
        pair5   = pair_index(row5, col5);
        entry_i = r_i[st_ws[5]][pair5];
        entry_q = r_q[st_ws[5]][pair5];
      end else begin
        pair5   = pair_index(col5, row5);
        entry_i = r_i[st_ws[5]][pair5];
        entry_q = ~r_q[st_ws[5]][pair5] + 16'(r_x[st_ws[5]][pair5]);
      end
    end

    always_ff @(posedge gclk) begin
      if (kind5 == K_FD1 || kind5 == K_FD2) begin
        phasor <= fd_phasor(fd_addr);
      end else begin
        phasor <= w16(phase_k);
      end
      pair_hit     <= pair_rs(6'(st_cnt[5]) * 6'(BEAMS) + 6'(SLOT));
      entry        <= {entry_i, entry_q};
      beam_ok6     <= beam_ok;
      combo_ok6    <= combo_ok;
      combo_point6 <= combo_point;
    end

    // Basis phase of the element at stage 5, stepped by the basis modulo N3
    // and kept with its table address so that the lookup starts from a
    // register. The address steps by the basis, less N3 on a wrap, so
    // that no adder follows the wrap decision.
    always_ff @(posedge gclk) begin
      if (st_first[4]) begin
        fd_phase <= '0;
        fd_addr  <= fd_base;
      end else begin
        fd_phase <= fd_next;
        fd_addr  <= fd_addr + (fd_wrap ? basis_wrap : 7'(basis));
      end
    end

    always_comb begin
      ln_valid[j]  = 1'b0;
      ln_first[j]  = lt_first;
      ln_last[j]   = lt_last;
      ln_conj_a[j] = 1'b0;
      ln_conj_b[j] = 1'b0;
      ln_neg[j]    = 1'b0;
      ln_a_i[j]    = '0;
      ln_a_q[j]    = '0;
      ln_b_i[j]    = '0;
      ln_b_q[j]    = '0;
      case (lt_kind)
        K_GRID: begin
          ln_valid[j]  = beam_ok6;
          ln_first[j]  = (port[1:0] == 2'd0);
          ln_last[j]   = (port[1:0] == 2'd3);
          ln_conj_b[j] = 1'b1;
          ln_a_i[j]    = rd_data[32 * ANT + 16 +: 16];
          ln_a_q[j]    = rd_data[32 * ANT +: 16];
          ln_b_i[j]    = 18'(signed'(phasor[23:12]));
          ln_b_q[j]    = 18'(signed'(phasor[11:0]));
        end
        K_ZP: begin
          ln_valid[j]  = beam_ok6;
          ln_first[j]  = (port == 3'd0);
          ln_last[j]   = (port == 3'd7);
          ln_conj_b[j] = 1'b1;
          ln_a_i[j]    = rd_data[32 * ANT + 16 +: 16];
          ln_a_q[j]    = rd_data[32 * ANT +: 16];
          ln_b_i[j]    = 18'(signed'(phasor[23:12]));
          ln_b_q[j]    = 18'(signed'(phasor[11:0]));
        end
        K_RC: begin
          ln_valid[j]  = (slot_pair < cov_pairs);
          ln_first[j]  = 1'b1;
          ln_last[j]   = 1'b1;
          ln_conj_b[j] = 1'b1;
          ln_a_i[j]    = zw[pair_hit[5:3]][ANT][31:16];
          ln_a_q[j]    = zw[pair_hit[5:3]][ANT][15:0];
          ln_b_i[j]    = 18'(signed'(zw[pair_hit[2:0]][ANT][31:16]));
          ln_b_q[j]    = 18'(signed'(zw[pair_hit[2:0]][ANT][15:0]));
        end
        K_U: begin
          ln_valid[j] = (row_lane < rows);
          ln_a_i[j]   = entry[31:16];
          ln_a_q[j]   = entry[15:0];
          if (st_init[6]) begin
            ln_b_i[j] = (lt_vdst == DST_VB && col[0]) ? -18'sd8192 : 18'sd8192;
            ln_b_q[j] = '0;
          end else if (lt_vdst == DST_VA) begin
            ln_b_i[j] = 18'(signed'(vaw[col][31:16]));
            ln_b_q[j] = 18'(signed'(vaw[col][15:0]));
          end else begin
            ln_b_i[j] = 18'(signed'(vbw[col][31:16]));
            ln_b_q[j] = 18'(signed'(vbw[col][15:0]));
          end
        end
        K_N1, K_D: begin
          ln_valid[j]  = (SLOT < 2) && (half_row < 6'(rows));
          ln_conj_a[j] = 1'b1;
          ln_a_i[j]    = vaw[half_row[2:0]][31:16];
          ln_a_q[j]    = vaw[half_row[2:0]][15:0];
          if (lt_kind == K_N1) begin
            ln_b_i[j] = 18'(signed'(vaw[half_row[2:0]][31:16]));
            ln_b_q[j] = 18'(signed'(vaw[half_row[2:0]][15:0]));
          end else begin
            ln_b_i[j] = 18'(signed'(vbw[half_row[2:0]][31:16]));
            ln_b_q[j] = 18'(signed'(vbw[half_row[2:0]][15:0]));
          end
        end
        K_CB: begin
          ln_valid[j] = (row_lane < rows);
          if (lt_cnt[0] == 1'b0) begin
            ln_a_i[j] = vbw[row][31:16];
            ln_a_q[j] = vbw[row][15:0];
            ln_b_i[j] = n1w;
            ln_b_q[j] = '0;
          end else begin
            ln_neg[j] = 1'b1;
            ln_a_i[j] = vaw[row][31:16];
            ln_a_q[j] = vaw[row][15:0];
            ln_b_i[j] = dwi;
            ln_b_q[j] = dwq;
          end
        end
        K_GE: begin
          ln_valid[j]  = (slot_index < (ctx_rank2 ? 9'd2 : 9'd1));
          ln_conj_b[j] = 1'b1;
          ln_a_i[j]    = zw[col][ANT][31:16];
          ln_a_q[j]    = zw[col][ANT][15:0];
          if (slot_index[0]) begin
            ln_b_i[j] = 18'(signed'(vbw[col][31:16]));
            ln_b_q[j] = 18'(signed'(vbw[col][15:0]));
          end else begin
            ln_b_i[j] = 18'(signed'(vaw[col][31:16]));
            ln_b_q[j] = 18'(signed'(vaw[col][15:0]));
          end
        end
        K_GRAM: begin
          ln_valid[j]  = (slot_pair < 6'(pairs));
          ln_first[j]  = 1'b1;
          ln_last[j]   = 1'b1;
          ln_conj_b[j] = 1'b1;
          ln_a_i[j]    = gbuf[pair_hit[1:0]][lt_layer][ANT][31:16];
          ln_a_q[j]    = gbuf[pair_hit[1:0]][lt_layer][ANT][15:0];
          ln_b_i[j]    = 18'(signed'(gbuf[pair_hit[4:3]][lt_layer][ANT][31:16]));
          ln_b_q[j]    = 18'(signed'(gbuf[pair_hit[4:3]][lt_layer][ANT][15:0]));
        end
        K_FD1, K_FD2: begin
          ln_valid[j]  = combo_ok6 && (lt_cnt < 6'(ctx_n3));
          ln_conj_b[j] = 1'b1;
          ln_a_i[j]    = bd_rdata[combo_point6][31:16];
          ln_a_q[j]    = bd_rdata[combo_point6][15:0];
          ln_b_i[j]    = 18'(signed'(phasor[23:12]));
          ln_b_q[j]    = 18'(signed'(phasor[11:0]));
        end
        default: begin
          ln_valid[j] = 1'b0;
        end
      endcase
    end

  end

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------

  logic               res_valid [LANES];
  logic signed [35:0] res_i     [LANES];
  logic signed [35:0] res_q     [LANES];

  for (genvar s = 0; s < BEAMS; s++) begin : g_slot

    logic slot_gclk;

    csi_clock_gate u_cg_slot (
      .clk      (clk),
      .en       (run),
      .test_en  (scan_en),
      .force_on (rst),
      .gclk     (slot_gclk)
    );

    for (genvar a = 0; a < 4; a++) begin : g_lane
      csi_mac_lane u_lane (
        .clk       (slot_gclk),
        .rst       (rst),
        .in_valid  (ln_valid[4 * s + a]),
        .in_first  (ln_first[4 * s + a]),
        .in_last   (ln_last[4 * s + a]),
        .in_conj_a (ln_conj_a[4 * s + a]),
        .in_conj_b (ln_conj_b[4 * s + a]),
        .in_neg    (ln_neg[4 * s + a]),
        .a_i       (ln_a_i[4 * s + a]),
        .a_q       (ln_a_q[4 * s + a]),
        .b_i       (ln_b_i[4 * s + a]),
        .b_q       (ln_b_q[4 * s + a]),
        .res_valid (res_valid[4 * s + a]),
        .res_i     (res_i[4 * s + a]),
        .res_q     (res_q[4 * s + a])
      );
    end

  end

  // ------------------------------------------------------------------------
  // Normalization
  // ------------------------------------------------------------------------

  logic               norm_load;
  logic               norm_first;
  logic               norm_last;
  logic [3:0]         norm_base;
  logic [3:0]         norm_tag_in;
  logic signed [35:0] norm_in_i [NORM_W];
  logic signed [35:0] norm_in_q [NORM_W];
  logic               norm_valid;
  logic [1:0]         norm_pair;
  logic [3:0]         norm_tag;
  logic               norm_end;
  logic [31:0]        norm_even;
  logic [31:0]        norm_odd;
  logic               norm_busy;
  logic [1:0]         row_rounds;

  assign row_rounds  = (rows > 4'(LANES)) ? 2'd2 : 2'd1;
  assign norm_load   = (rt_kind == K_U || rt_kind == K_CB) && st_last[9];
  assign norm_first  = (st_round[9] == 7'd0);
  assign norm_last   = (st_round[9] == 7'(row_rounds) - 7'd1);
  assign norm_base   = st_round[9][0] ? 4'(LANES) : 4'd0;
  assign norm_tag_in = {st_final[9], st_vdst[9], st_ws[9]};

  always_comb begin
    for (int j = 0; j < NORM_W; j++) begin
      norm_in_i[j] = res_i[j];
      norm_in_q[j] = res_q[j];
    end
  end

  csi_mac_norm #(
    .LANES (NORM_W)
  ) u_norm (
    .clk        (gclk),
    .rst        (rst),
    .rows       (rows),
    .load_valid (norm_load),
    .load_first (norm_first),
    .load_last  (norm_last),
    .load_base  (norm_base),
    .load_tag   (norm_tag_in),
    .load_i     (norm_in_i),
    .load_q     (norm_in_q),
    .out_valid  (norm_valid),
    .out_pair   (norm_pair),
    .out_tag    (norm_tag),
    .out_end    (norm_end),
    .out_even   (norm_even),
    .out_odd    (norm_odd),
    .busy       (norm_busy)
  );

  logic       norm_ws;
  logic [1:0] norm_dst;
  logic       norm_final;

  assign norm_ws    = norm_tag[0];
  assign norm_dst   = norm_tag[2:1];
  assign norm_final = norm_tag[3];

  // ------------------------------------------------------------------------
  // Slot sums
  // ------------------------------------------------------------------------

  logic               sum_take;
  logic               sum_valid [BEAMS];
  logic signed [37:0] sum_i     [BEAMS];
  logic signed [37:0] sum_q     [BEAMS];

  assign sum_take = (rt_kind == K_RC || rt_kind == K_N1 || rt_kind == K_D || rt_kind == K_GRAM);

  always_comb begin
    for (int s = 0; s < BEAMS; s++) begin
      sum_valid[s] = sum_take && res_valid[4 * s];
      sum_i[s]     = 38'(res_i[4 * s]) + 38'(res_i[4 * s + 1]) + 38'(res_i[4 * s + 2]) + 38'(res_i[4 * s + 3]);
      sum_q[s]     = 38'(res_q[4 * s]) + 38'(res_q[4 * s + 1]) + 38'(res_q[4 * s + 2]) + 38'(res_q[4 * s + 3]);
    end
  end

  // ------------------------------------------------------------------------
  // Working-set writes
  // ------------------------------------------------------------------------

  // Selected-beam projection
  always_ff @(posedge gclk) begin
    if (rt_kind == K_ZP) begin
      for (int j = 0; j < LANES; j++) begin
        if (res_valid[j]) begin
          z_mem[st_ws[9]][3'((st_cnt[9][3] ? beams_l : 3'd0) + 3'(st_round[9] * 7'(BEAMS)) + 3'(j / 4))][j % 4]
            <= {res_i[j][29:14], res_q[j][29:14]};
        end
      end
    end
  end

  // Term index of each slot, taken a cycle ahead of the slot sums
  logic [5:0] term_index [BEAMS];
  logic [3:0] term_slot  [BEAMS];

  always_ff @(posedge gclk) begin
    for (int s = 0; s < BEAMS; s++) begin
      term_index[s] <= 6'(st_cnt[8]) * 6'(BEAMS) + 6'(s);
      term_slot[s]  <= gram_slot(4'(6'(st_cnt[8]) * 6'(BEAMS) + 6'(s)));
    end
  end

  // Covariance
  always_ff @(posedge gclk) begin
    if (rt_kind == K_RC) begin
      for (int s = 0; s < BEAMS; s++) begin
        if (sum_valid[s]) begin
          r_i[st_ws[9]][term_index[s]] <= sum_i[s][32:17];
          r_q[st_ws[9]][term_index[s]] <= sum_q[s][32:17];
          r_x[st_ws[9]][term_index[s]] <= (sum_q[s][16:0] == 17'd0);
        end
      end
    end
  end

  // Layer 1 scalars, over rows 0 to 3 in slot 0 and rows 4 to 7 in slot 1.
  // The two slot sums are registered before they are added.
  logic               pair_take;
  logic               pair_d;
  logic               pair_ws;
  logic               pair_second;
  logic signed [37:0] pair_i [2];
  logic signed [37:0] pair_q [2];
  logic signed [37:0] both_i;
  logic signed [37:0] both_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pair_take <= 1'b0;
    end else begin
      pair_take <= (rt_kind == K_N1 || rt_kind == K_D) && sum_valid[0];
    end
  end

  always_ff @(posedge gclk) begin
    pair_d      <= (rt_kind == K_D);
    pair_ws     <= st_ws[9];
    pair_second <= (BEAMS > 1) && sum_valid[SLOT1];
    pair_i[0]   <= sum_i[0];
    pair_q[0]   <= sum_q[0];
    pair_i[1]   <= sum_i[SLOT1];
    pair_q[1]   <= sum_q[SLOT1];
  end

  assign both_i = pair_i[0] + (pair_second ? pair_i[1] : 38'sd0);
  assign both_q = pair_q[0] + (pair_second ? pair_q[1] : 38'sd0);

  always_ff @(posedge gclk) begin
    if (pair_take && !pair_d) begin
      n1_val[pair_ws] <= 18'(both_i >>> 16);
    end
    if (pair_take && pair_d) begin
      d_i[pair_ws] <= 18'(both_i >>> 16);
      d_q[pair_ws] <= 18'(both_q >>> 16);
    end
  end

  // Normalized eigen vectors. The first iteration of each layer takes its
  // start vector as a constant, so nothing is written at problem start.
  always_ff @(posedge gclk) begin
    if (norm_valid) begin
      if (norm_dst == DST_VB) begin
        vb[norm_ws][{norm_pair, 1'b0}] <= norm_even;
        vb[norm_ws][{norm_pair, 1'b1}] <= norm_odd;
      end else begin
        va[norm_ws][{norm_pair, 1'b0}] <= norm_even;
        va[norm_ws][{norm_pair, 1'b1}] <= norm_odd;
      end
    end
  end

  // Point and frequency unit of each working set
  logic [1:0] ws_point [2];
  logic [3:0] ws_fu    [2];

  always_ff @(posedge gclk) begin
    if (lt_kind == K_ZP) begin
      ws_point[lt_ws] <= lt_point;
      ws_fu[lt_ws]    <= st_f[6];
    end
  end

  // ------------------------------------------------------------------------
  // Effective channels and Gram terms
  // ------------------------------------------------------------------------

  logic [3:0] gram_pend;
  logic       xw_take_gram;
  logic [1:0] xw_gram_point;

  always_ff @(posedge gclk) begin
    if (rt_kind == K_GE) begin
      for (int j = 0; j < LANES; j++) begin
        if (res_valid[j]) begin
          gbuf[st_point[9]][1'(st_round[9] * 7'(BEAMS) + 7'(j / 4))][j % 4] <= {res_i[j][33:18], res_q[j][33:18]};
        end
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (rt_kind == K_GRAM) begin
      for (int s = 0; s < BEAMS; s++) begin
        if (sum_valid[s]) begin
          coll[term_slot[s]] <= {sum_i[s][32:17], sum_q[s][32:17]};
        end
      end
      coll_fu    <= st_f[9];
      coll_layer <= st_layer[9];
    end
  end

  // Points with a Gram word of present pairs, and its antennas
  logic [3:0] gram_points;
  logic [3:0] gram_mask [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      gram_mask[q] = '0;
      for (int a = 0; a < 3; a++) begin
        for (int pi = 0; pi < 10; pi++) begin
          if (pi == q + 4 * a) begin
            for (int m = 0; m < 4; m++) begin
              for (int n = 0; n <= m; n++) begin
                if (gram_slot(4'(m * (m + 1) / 2 + n)) == 4'(pi) && 2'(m) <= ctx_np) begin
                  gram_mask[q][a] = 1'b1;
                end
              end
            end
          end
        end
      end
      gram_points[q] = |gram_mask[q];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gram_pend <= '0;
    end else begin
      if (rt_kind == K_GRAM && st_last[9]) begin
        gram_pend <= gram_points;
      end
      if (xw_take_gram) begin
        gram_pend[xw_gram_point] <= 1'b0;
      end
    end
  end

  assign gram_busy = |gram_pend;

  // Channel store write-back, kept off the point that is read in the
  // same macro cycle
  logic [3:0] xw_block;

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      xw_block[n] = iss_valid && iss_rd && (iss_point == 2'(n));
    end
  end

  always_comb begin
    xw_take_gram  = 1'b0;
    xw_gram_point = '0;
    for (int q = 3; q >= 0; q--) begin
      if (gram_pend[q] && !xw_block[q]) begin
        xw_take_gram  = 1'b1;
        xw_gram_point = 2'(q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xw_valid <= 1'b0;
    end else begin
      xw_valid <= xw_take_gram;
    end
  end

  always_ff @(posedge clk) begin
    if (xw_take_gram) begin
      xw_point <= xw_gram_point;
      xw_ant   <= gram_mask[xw_gram_point];
      xw_addr  <= 8'd208 + (coll_layer ? 8'd13 : 8'd0) + 8'(coll_fu);
      xw_data  <= {32'd0,
                   (xw_gram_point < 2'd2) ? coll[4'(xw_gram_point) + 4'd8] : 32'd0,
                   coll[4'(xw_gram_point) + 4'd4],
                   coll[4'(xw_gram_point)]};
    end
  end

  assign xw_half = ctx_half;

  // ------------------------------------------------------------------------
  // Beam powers and basis energies
  // ------------------------------------------------------------------------

  // A grid pass gives each slot three sums per polarization and antenna:
  // s0 over the i2 = 0 ports, then se and so over the i2 = 1 ports. Beam b2
  // takes y = (s0 + t) >>> 14, with t = se for even b2 and so for odd b2,
  // turned b2 / 2 quarter turns, which is exact. The even beams are formed
  // in the four cycles that se stays in the lane result, the odd beams in
  // the four cycles of so, so s0 alone is held.
  //
  // Each step squares the four antennas of one beam and polarization and
  // sums them into that beam's power. The sixteen powers of a slot move
  // through a shift register, one place a step, in the same order every
  // frequency unit, so the oldest entry is always the one being added to.
  localparam int SER_LEN = 8 * BEAMS;

  logic       grid_res;
  logic       fd1_res;
  logic       fd1_last_group;
  logic       res_pass_end;

  assign grid_res        = (rt_kind == K_GRID);
  assign fd1_res         = (rt_kind == K_FD1) && st_last[9];
  assign fd1_last_group  = (st_layer[9] == ctx_rank2) && (4'(st_row[9]) == rows - 4'd1);
  assign res_pass_end    = st_cnt[9][4] && (st_cnt[9][3:2] == 2'd2) && (st_f[9] == ctx_n3 - 4'd1);

  logic         step_run   [BEAMS];
  logic         yo_valid   [BEAMS];
  logic         ya_valid   [BEAMS];
  logic         sb_valid   [BEAMS];
  logic         sc_valid   [BEAMS];
  logic         sd_valid   [BEAMS];
  logic         se_valid   [BEAMS];
  logic         sd_fd      [BEAMS];
  logic         sd_end     [BEAMS];
  logic         se_end     [BEAMS];
  logic [35:0]  power      [BEAMS][16];
  logic [31:0]  eacc       [BEAMS][4];
  logic [1:0]   end_point;
  logic [6:0]   end_round;

  for (genvar s = 0; s < BEAMS; s++) begin : g_power

    // Step control, set up from the descriptor a cycle ahead of the lane
    // result, so that no result flag reaches the sum selects
    logic       step_next;
    logic       step_fd_next;
    logic       step_fd;
    logic [1:0] step_turn;
    logic       step_odd;
    logic       step_first;
    logic       step_end;
    logic       step_fd_first;
    logic       step_fd_end;

    assign step_next    = st_valid[8] && (st_kind[8] == K_GRID) && st_last[8] && (st_cnt[8][3:2] != 2'd0)
                          && (9'(st_round[8]) * 9'(BEAMS) + 9'(s) < 9'd16);
    assign step_fd_next = st_valid[8] && (st_kind[8] == K_FD1) && st_last[8];

    always_ff @(posedge clk) begin
      if (rst) begin
        step_run[s] <= 1'b0;
        step_fd     <= 1'b0;
        step_turn   <= '0;
      end else begin
        step_fd <= step_fd_next;
        if (step_next) begin
          step_run[s] <= 1'b1;
          step_turn   <= 2'd0;
        end else if (step_run[s]) begin
          step_turn <= step_turn + 2'd1;
          if (step_turn == 2'd3) begin
            step_run[s] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge gclk) begin
      if (step_next) begin
        step_odd   <= st_cnt[8][3];
        step_first <= (st_f[8] == 4'd0);
        step_end   <= st_cnt[8][4] && (st_cnt[8][3:2] == 2'd2) && (st_f[8] == ctx_n3 - 4'd1);
      end
      step_fd_first <= !st_layer[8] && (st_row[8] == 3'd0);
      step_fd_end   <= (st_layer[8] == ctx_rank2) && (4'(st_row[8]) == rows - 4'd1);
    end

    // s0 of each antenna
    logic [29:0] s0_i [4];
    logic [29:0] s0_q [4];

    always_ff @(posedge gclk) begin
      if (grid_res && res_valid[4 * s] && st_cnt[9][3:2] == 2'd0) begin
        for (int a = 0; a < 4; a++) begin
          s0_i[a] <= res_i[4 * s + a][29:0];
          s0_q[a] <= res_q[4 * s + a][29:0];
        end
      end
    end

    // Beam outputs. The turned sum is selected in one cycle and added to s0
    // in the next. Each antenna has its own copy of the select, to keep the
    // fanout of the step counter off the sum path.
    logic        yo_fd_any;
    logic        yo_first;
    logic        yo_end;
    logic        yo_fd    [4];
    logic        yo_sub_i [4];
    logic        yo_sub_q [4];
    logic [29:0] yo_i     [4];
    logic [29:0] yo_q     [4];
    logic        swap     [4];
    logic        ya_fd;
    logic        ya_first;
    logic        ya_end;
    logic signed [15:0] ya_i [4];
    logic signed [15:0] ya_q [4];

    always_ff @(posedge clk) begin
      if (rst) begin
        yo_valid[s] <= 1'b0;
        ya_valid[s] <= 1'b0;
      end else begin
        yo_valid[s] <= step_run[s] || step_fd;
        ya_valid[s] <= yo_valid[s];
      end
    end

    always_ff @(posedge gclk) begin
      for (int a = 0; a < 4; a++) begin
        swap[a] <= step_next ? 1'b0 : !step_turn[0];
      end
    end

    always_ff @(posedge gclk) begin
      yo_fd_any <= step_fd;
      yo_first  <= step_fd ? step_fd_first : step_first;
      yo_end    <= step_fd ? step_fd_end : (step_end && step_odd && step_turn == 2'd3);
      for (int a = 0; a < 4; a++) begin
        yo_fd[a]    <= step_fd;
        yo_sub_i[a] <= step_turn[1];
        yo_sub_q[a] <= step_turn[1] ^ step_turn[0];
        if (step_fd) begin
          yo_i[a] <= {{2{res_i[4 * s + a][29]}}, res_i[4 * s + a][29:16], 14'd0};
          yo_q[a] <= {{2{res_q[4 * s + a][29]}}, res_q[4 * s + a][29:16], 14'd0};
        end else begin
          yo_i[a] <= swap[a] ? res_q[4 * s + a][29:0] : res_i[4 * s + a][29:0];
          yo_q[a] <= swap[a] ? res_i[4 * s + a][29:0] : res_q[4 * s + a][29:0];
        end
      end
    end

    always_ff @(posedge gclk) begin
      ya_fd    <= yo_fd_any;
      ya_first <= yo_first;
      ya_end   <= yo_end;
      for (int a = 0; a < 4; a++) begin
        logic [29:0] y_i;
        logic [29:0] y_q;
        y_i = yo_sub_i[a] ? s0_i[a] - yo_i[a] : s0_i[a] + yo_i[a];
        y_q = yo_sub_q[a] ? s0_q[a] - yo_q[a] : s0_q[a] + yo_q[a];
        ya_i[a] <= yo_fd[a] ? yo_i[a][29:14] : y_i[29:14];
        ya_q[a] <= yo_fd[a] ? yo_q[a][29:14] : y_q[29:14];
      end
    end

    // Squares
    logic        sb_fd;
    logic        sb_first;
    logic        sb_end;
    logic [31:0] sb_ii [4];
    logic [31:0] sb_qq [4];

    always_ff @(posedge gclk) begin
      sb_fd    <= ya_fd;
      sb_first <= ya_first;
      sb_end   <= ya_end;
      for (int a = 0; a < 4; a++) begin
        sb_ii[a] <= 32'(ya_i[a] * ya_i[a]);
        sb_qq[a] <= 32'(ya_q[a] * ya_q[a]);
      end
    end

    // Antenna powers
    logic        sc_fd;
    logic        sc_first;
    logic        sc_end;
    logic [32:0] sc_e [4];

    always_ff @(posedge gclk) begin
      sc_fd    <= sb_fd;
      sc_first <= sb_first;
      sc_end   <= sb_end;
      for (int a = 0; a < 4; a++) begin
        sc_e[a] <= 33'(sb_ii[a]) + 33'(sb_qq[a]);
      end
    end

    // Antenna sum, or the basis energies of the four lanes
    logic        sd_first;
    logic [34:0] sd_sum;

    always_ff @(posedge gclk) begin
      sd_fd[s]  <= sc_fd;
      sd_first  <= sc_first;
      sd_end[s] <= sc_end;
      sd_sum    <= 35'(sc_e[0]) + 35'(sc_e[1]) + 35'(sc_e[2]) + 35'(sc_e[3]);
      if (sc_valid[s] && sc_fd) begin
        for (int a = 0; a < 4; a++) begin
          eacc[s][a] <= (sc_first ? 32'd0 : eacc[s][a]) + sc_e[a][31:0];
        end
      end
    end

    // Power accumulation
    always_ff @(posedge gclk) begin
      if (sd_valid[s] && !sd_fd[s]) begin
        power[s][0] <= (sd_first ? 36'd0 : power[s][15]) + 36'(sd_sum);
        for (int k = 1; k < 16; k++) begin
          power[s][k] <= power[s][k - 1];
        end
      end
      se_end[s] <= sd_valid[s] && !sd_fd[s] && sd_end[s];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        sb_valid[s] <= 1'b0;
        sc_valid[s] <= 1'b0;
        sd_valid[s] <= 1'b0;
        se_valid[s] <= 1'b0;
      end else begin
        sb_valid[s] <= ya_valid[s];
        sc_valid[s] <= sb_valid[s];
        sd_valid[s] <= sc_valid[s];
        se_valid[s] <= sd_valid[s] && !sd_fd[s];
      end
    end

  end

  always_ff @(posedge clk) begin
    if (grid_res && res_valid[0] && res_pass_end) begin
      end_point <= st_point[9];
      end_round <= st_round[9];
    end
    if (fd1_res && fd1_last_group && res_valid[0]) begin
      end_round <= st_round[9];
    end
  end

  // ------------------------------------------------------------------------
  // Beam and basis sorting
  // ------------------------------------------------------------------------

  // The metrics of a grid pass are loaded together and shifted out one a
  // cycle in ascending beam order, so a pass of 24 cycles (N3 = 1) leaves
  // time for 24 entries at BEAMS = 3. The basis energies of a round are
  // loaded the same way, lane by lane, and the point and basis of each
  // combination are counted rather than divided out.
  logic         ser_load_grid;
  logic         ser_load_fd;
  logic         ser_run;
  logic         ser_grid;
  logic [4:0]   ser_left;
  logic [32:0]  ser_key [SER_LEN];
  logic         ser_ok  [SER_LEN];
  logic [6:0]   ser_beam;
  logic [1:0]   ser_point;
  logic [2:0]   fd_point;
  logic [3:0]   fd_basis;

  assign ser_load_grid = se_valid[0] && se_end[0];
  assign ser_load_fd   = sd_valid[0] && sd_fd[0] && sd_end[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ser_run  <= 1'b0;
      ser_left <= '0;
    end else if (ser_load_grid || ser_load_fd) begin
      ser_run  <= 1'b1;
      ser_left <= ser_load_grid ? 5'(SER_LEN - 1) : 5'(LANES - 1);
    end else if (ser_run) begin
      ser_left <= ser_left - 5'd1;
      if (ser_left == 5'd0) begin
        ser_run <= 1'b0;
      end
    end
  end

  // Beam b2 of a slot: polarization 1 at 3 - b2 / 2 (odd) or 7 - b2 / 2
  // (even) places from the head, polarization 0 eight places further.
  always_ff @(posedge gclk) begin
    if (ser_load_grid) begin
      for (int s = 0; s < BEAMS; s++) begin
        for (int b2 = 0; b2 < 8; b2++) begin
          ser_key[8 * s + b2] <= 33'(power[s][(b2 % 2 ? 3 : 7) - b2 / 2][35:4])
                                 + 33'(power[s][(b2 % 2 ? 11 : 15) - b2 / 2][35:4]);
          ser_ok[8 * s + b2]  <= se_end[s];
        end
      end
    end else if (ser_load_fd) begin
      for (int k = 0; k < SER_LEN; k++) begin
        ser_key[k] <= (k < LANES) ? 33'(eacc[k / 4][k % 4]) : 33'd0;
        ser_ok[k]  <= 1'b1;
      end
    end else if (ser_run) begin
      for (int k = 0; k < SER_LEN - 1; k++) begin
        ser_key[k] <= ser_key[k + 1];
        ser_ok[k]  <= ser_ok[k + 1];
      end
      ser_ok[SER_LEN - 1] <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (ser_load_grid) begin
      ser_grid  <= 1'b1;
      ser_point <= end_point;
      ser_beam  <= 7'(end_round * 7'(SER_LEN));
    end else if (ser_load_fd) begin
      ser_grid <= 1'b0;
    end else if (ser_run) begin
      ser_beam <= ser_beam + 7'd1;
    end
  end

  // Combination counter of the frequency-domain pass, from round 0 on
  always_ff @(posedge gclk) begin
    if (ser_load_fd && end_round == 7'd0) begin
      fd_point <= '0;
      fd_basis <= '0;
    end else if (ser_run && !ser_grid) begin
      if (fd_basis == ctx_n3 - 4'd1) begin
        fd_basis <= '0;
        fd_point <= fd_point + 3'd1;
      end else begin
        fd_basis <= fd_basis + 4'd1;
      end
    end
  end

  logic        ins_valid;
  logic        ins_clear;
  logic [32:0] ins_key;
  logic [6:0]  ins_index;
  logic        ins_final;
  logic [1:0]  ins_point;
  logic [27:0] top_index;

  always_comb begin
    ins_key = ser_key[0];
    if (ser_grid) begin
      ins_valid = ser_run && ser_ok[0];
      ins_clear = (ser_beam == 7'd0);
      ins_index = ser_beam;
      ins_final = (ser_beam == 7'd127);
      ins_point = ser_point;
    end else begin
      ins_valid = ser_run && (fd_point <= 3'(ctx_np));
      ins_clear = (fd_basis == 4'd0);
      ins_index = 7'(fd_basis);
      ins_final = (fd_basis == ctx_n3 - 4'd1);
      ins_point = fd_point[1:0];
    end
  end

  // Sorter input stage
  logic        srt_valid;
  logic        srt_clear;
  logic [32:0] srt_key;
  logic [6:0]  srt_index;
  logic        srt_final;
  logic        srt_grid;
  logic [1:0]  srt_point;

  always_ff @(posedge clk) begin
    if (rst) begin
      srt_valid <= 1'b0;
      srt_final <= 1'b0;
    end else begin
      srt_valid <= ins_valid;
      srt_final <= ins_valid && ins_final;
    end
  end

  always_ff @(posedge gclk) begin
    srt_clear <= ins_clear;
    srt_key   <= ins_key;
    srt_index <= ins_index;
    srt_grid  <= ser_grid;
    srt_point <= ins_point;
  end

  csi_sorter u_sorter (
    .clk       (gclk),
    .rst       (rst),
    .ins_valid (srt_valid),
    .ins_clear (srt_clear),
    .ins_key   (srt_key),
    .ins_index (srt_index),
    .top_index (top_index)
  );

  // Capture the point's selection once its last entry is in
  logic       cap_valid;
  logic       cap_grid;
  logic [1:0] cap_point;

  always_ff @(posedge clk) begin
    if (rst) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= srt_final;
    end
  end

  always_ff @(posedge clk) begin
    cap_grid  <= srt_grid;
    cap_point <= srt_point;
  end

  always_ff @(posedge clk) begin
    if (rst || arr_start) begin
      sel_beams <= '0;
      sel_bases <= '0;
    end else if (cap_valid) begin
      for (int n = 0; n < 4; n++) begin
        for (int k = 0; k < 4; k++) begin
          if (cap_grid && cap_point == 2'(n)) begin
            sel_beams[7 * (4 * n + k) +: 7] <= (3'(k) < beams_l) ? top_index[7 * k +: 7] : 7'd0;
          end
          if (!cap_grid && cap_point == 2'(n)) begin
            sel_bases[4 * (4 * n + k) +: 4] <= (3'(k) < mv) ? top_index[7 * k +: 4] : 4'd0;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || arr_start || fd_start) begin
      bases_ready <= '0;
    end else if (cap_valid && !cap_grid) begin
      bases_ready[cap_point] <= 1'b1;
    end
  end

  always_comb begin
    for (int n = 0; n < 4; n++) begin
      for (int k = 0; k < 4; k++) begin
        sel_beam[n][k]  = sel_beams[7 * (4 * n + k) +: 7];
        sel_basis[n][k] = sel_bases[4 * (4 * n + k) +: 4];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frequency-domain coefficient writes
  // ------------------------------------------------------------------------

  // Lane 0 goes out in the result cycle and lane j j cycles later, within
  // the group length of at least one cycle per lane.
  logic       fdw_go;
  logic       fdw_run;
  logic [4:0] fdw_step;
  logic       fdw_mask  [LANES];
  logic       fdw_layer;
  logic [2:0] fdw_row;
  logic [6:0] fdw_round;

  logic       fdw_next_valid;
  logic [1:0] fdw_next_point;
  logic [5:0] fdw_next_addr;
  logic [27:0] fdw_next_data;

  assign fdw_go = (rt_kind == K_FD2) && st_last[9];

  always_ff @(posedge clk) begin
    if (rst) begin
      fdw_run  <= 1'b0;
      fdw_step <= '0;
    end else if (fdw_go) begin
      fdw_run  <= (LANES > 1);
      fdw_step <= 5'd1;
    end else if (fdw_run) begin
      fdw_step <= fdw_step + 5'd1;
      if (fdw_step == 5'(LANES - 1)) begin
        fdw_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fdw_go) begin
      fdw_layer <= st_layer[9];
      fdw_row   <= st_row[9];
      fdw_round <= st_round[9];
      for (int j = 0; j < LANES; j++) begin
        fdw_mask[j] <= res_valid[j];
      end
    end
  end

  always_comb begin
    logic [LANE_W-1:0] lane;
    logic              lane_ok;
    logic              layer;
    logic [2:0]        row;
    logic [6:0]        combo;
    logic [5:0]        combo_split;
    lane        = fdw_go ? '0 : LANE_W'(fdw_step);
    lane_ok     = fdw_go ? res_valid[0] : (fdw_run && fdw_mask[lane]);
    layer       = fdw_go ? st_layer[9] : fdw_layer;
    row         = fdw_go ? st_row[9] : fdw_row;
    combo       = (fdw_go ? st_round[9] : fdw_round) * 7'(LANES) + 7'(lane);
    combo_split = split(combo, 4'(mv));
    fdw_next_valid = lane_ok;
    fdw_next_point = combo_split[5:4];
    fdw_next_addr  = {layer, row, 2'b00} | 6'(combo_split[3:0]);
    fdw_next_data  = {res_i[lane][29:16], res_q[lane][29:16]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fd_wr_valid <= 1'b0;
      fd_wr_point <= '0;
      fd_wr_addr  <= '0;
      fd_wr_data  <= '0;
    end else begin
      fd_wr_valid <= fdw_next_valid;
      if (fdw_next_valid) begin
        fd_wr_point <= fdw_next_point;
        fd_wr_addr  <= fdw_next_addr;
        fd_wr_data  <= fdw_next_data;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Eigenvector coefficient writes
  // ------------------------------------------------------------------------

  logic [1:0] bd_req       [2];
  logic [1:0] bd_req_point [2][2];
  logic [3:0] bd_req_fu    [2][2];
  logic       ew_active;
  logic       ew_ws;
  logic       ew_layer;
  logic [1:0] ew_point;
  logic [3:0] ew_fu;
  logic [2:0] ew_row;
  logic       ew_pick;
  logic       ew_pick_ws;
  logic       ew_pick_layer;

  always_comb begin
    ew_pick       = 1'b0;
    ew_pick_ws    = 1'b0;
    ew_pick_layer = 1'b0;
    for (int w = 1; w >= 0; w--) begin
      for (int l = 1; l >= 0; l--) begin
        if (bd_req[w][l]) begin
          ew_pick       = 1'b1;
          ew_pick_ws    = 1'(w);
          ew_pick_layer = 1'(l);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bd_req[0] <= '0;
      bd_req[1] <= '0;
      ew_active <= 1'b0;
      ew_row    <= '0;
    end else begin
      if (!ew_active && ew_pick) begin
        ew_active                      <= 1'b1;
        ew_row                         <= '0;
        bd_req[ew_pick_ws][ew_pick_layer] <= 1'b0;
      end else if (ew_active) begin
        ew_row <= ew_row + 3'd1;
        if (4'(ew_row) == rows - 4'd1) begin
          ew_active <= 1'b0;
        end
      end
      if (norm_end && norm_final) begin
        bd_req[norm_ws][norm_dst == DST_VB] <= 1'b1;
      end
    end
  end

  // A working set may start its next problem before these writes are
  // done, so each request keeps its own point and frequency unit.
  always_ff @(posedge clk) begin
    if (norm_end && norm_final) begin
      bd_req_point[norm_ws][norm_dst == DST_VB] <= ws_point[norm_ws];
      bd_req_fu[norm_ws][norm_dst == DST_VB]    <= ws_fu[norm_ws];
    end
    if (!ew_active && ew_pick) begin
      ew_ws    <= ew_pick_ws;
      ew_layer <= ew_pick_layer;
      ew_point <= bd_req_point[ew_pick_ws][ew_pick_layer];
      ew_fu    <= bd_req_fu[ew_pick_ws][ew_pick_layer];
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      bd_busy[w] = (|bd_req[w]) || (ew_active && ew_ws == 1'(w));
    end
  end

  // Bank write register, so that the vector multiplexer does not reach
  // the macro pins
  logic        ew_wr_valid;
  logic [1:0]  ew_wr_point;
  logic [7:0]  ew_wr_addr;
  logic [31:0] ew_wr_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ew_wr_valid <= 1'b0;
    end else begin
      ew_wr_valid <= ew_active;
    end
  end

  always_ff @(posedge gclk) begin
    if (ew_active) begin
      ew_wr_point <= ew_point;
      ew_wr_addr  <= {ew_fu, ew_layer, ew_row};
      ew_wr_data  <= ew_layer ? vb[ew_ws][ew_row] : va[ew_ws][ew_row];
    end
  end

  // ------------------------------------------------------------------------
  // Beam-domain banks
  // ------------------------------------------------------------------------

  for (genvar n = 0; n < 4; n++) begin : g_bd

    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;

    always_comb begin
      ce    = 1'b0;
      we    = 1'b0;
      addr  = bdq_addr[5];
      wdata = '0;
      if (ew_wr_valid && ew_wr_point == 2'(n)) begin
        ce    = 1'b1;
        we    = 1'b1;
        addr  = ew_wr_addr;
        wdata = ew_wr_data;
      end else if (bdq_valid[5]) begin
        ce = 1'b1;
      end
    end

    csi_sram_256x32 u_bank (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (bd_rdata[n])
    );

  end

  // ------------------------------------------------------------------------
  // Drain
  // ------------------------------------------------------------------------

  logic squaring;

  always_comb begin
    squaring = 1'b0;
    for (int s = 0; s < BEAMS; s++) begin
      squaring = squaring | step_run[s] | yo_valid[s] | ya_valid[s] | sb_valid[s] | sc_valid[s] | sd_valid[s] | se_valid[s];
    end
  end

  assign pipe_idle = !iss_valid && (st_valid == '0) && !norm_busy && !squaring && !ser_run
                     && !pair_take && !srt_valid && !cap_valid && !fdw_run && !fd_wr_valid && !ew_active && !ew_wr_valid
                     && (bd_req[0] == 2'b00) && (bd_req[1] == 2'b00)
                     && !gram_busy && !xw_valid;

endmodule
