// ==========================================================================
// csi_beam_seq.sv  MAC array pass sequencing and operand scoreboard
// ==========================================================================

module csi_beam_seq #(
  parameter int BEAMS = 2
) (
  input  logic       clk,
  input  logic       rst,

  input  logic       start,
  input  logic       fd_start,
  input  logic [1:0] cfg_np,
  input  logic [3:0] cfg_n3,
  input  logic       cfg_l4,
  input  logic       cfg_rank2,
  input  logic [1:0] cfg_mv,

  input  logic       pipe_idle,
  input  logic       gram_busy,
  input  logic [1:0] bd_busy,
  input  logic [3:0] bases_ready,

  output logic       iss_valid,
  output logic [3:0] iss_kind,
  output logic       iss_ws,
  output logic [1:0] iss_point,
  output logic [3:0] iss_f,
  output logic [5:0] iss_cnt,
  output logic [6:0] iss_round,
  output logic       iss_layer,
  output logic [2:0] iss_row,
  output logic       iss_first,
  output logic       iss_last,
  output logic [1:0] iss_vdst,
  output logic       iss_final,
  output logic       iss_init,
  output logic       iss_rd,
  output logic [7:0] iss_rd_addr,
  output logic       iss_bd,
  output logic [7:0] iss_bd_addr,

  output logic       gram_done,
  output logic       fd_done,
  output logic       busy,
  output logic       run
);

  // ------------------------------------------------------------------------
  // Constants
  // ------------------------------------------------------------------------

  localparam int LANES = 4 * BEAMS;
  localparam int DELAY = 6;

  localparam logic [3:0] K_NONE = 4'd0;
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

  // Program steps of one eigen problem
  localparam logic [3:0] PC_ZP  = 4'd0;
  localparam logic [3:0] PC_RC  = 4'd1;
  localparam logic [3:0] PC_U0  = 4'd2;
  localparam logic [3:0] PC_N1  = 4'd3;
  localparam logic [3:0] PC_U1  = 4'd4;
  localparam logic [3:0] PC_D   = 4'd5;
  localparam logic [3:0] PC_CB  = 4'd6;
  localparam logic [3:0] PC_GE  = 4'd7;
  localparam logic [3:0] PC_END = 4'd8;

  localparam logic [3:0] PH_IDLE   = 4'd0;
  localparam logic [3:0] PH_GRID   = 4'd1;
  localparam logic [3:0] PH_SORT   = 4'd2;
  localparam logic [3:0] PH_EIGEN  = 4'd3;
  localparam logic [3:0] PH_FLUSH  = 4'd4;
  localparam logic [3:0] PH_WAIT   = 4'd5;
  localparam logic [3:0] PH_FD1    = 4'd6;
  localparam logic [3:0] PH_FD2    = 4'd7;
  localparam logic [3:0] PH_FD2END = 4'd8;

  // ------------------------------------------------------------------------
  // Report sizes
  // ------------------------------------------------------------------------

  logic [2:0] points;
  logic [2:0] beams_l;
  logic [3:0] rows;
  logic [2:0] mv;
  logic [2:0] zp_passes;
  logic [5:0] rc_len;
  logic [1:0] row_rounds;
  logic [1:0] ge_rounds;
  logic [2:0] k_half;
  logic [3:0] gram_len;
  logic [4:0] fd1_group;
  logic [4:0] fd2_group;
  logic [5:0] fd1_combos;
  logic [4:0] fd2_combos;
  logic [3:0] fd1_rounds;
  logic [2:0] fd2_rounds;
  logic [4:0] grid_passes;

  assign points      = 3'(cfg_np) + 3'd1;
  assign beams_l     = cfg_l4 ? 3'd4 : 3'd2;
  assign rows        = {beams_l, 1'b0};
  assign mv          = 3'(cfg_mv) + 3'd1;
  assign zp_passes   = 3'((beams_l + 3'(BEAMS) - 3'd1) / 3'(BEAMS));
  assign rc_len      = 6'(((cfg_l4 ? 7'd36 : 7'd10) + 7'(BEAMS) - 7'd1) / 7'(BEAMS));
  assign row_rounds  = (5'(rows) > 5'(LANES)) ? 2'd2 : 2'd1;
  assign ge_rounds   = (cfg_rank2 && BEAMS == 1) ? 2'd2 : 2'd1;
  assign k_half      = (BEAMS == 1 && cfg_l4) ? 3'd2 : 3'd1;
  assign grid_passes = 5'((16 + BEAMS - 1) / BEAMS);

  always_comb begin
    case (cfg_np)
      2'd0:    gram_len = 4'((1 + BEAMS - 1) / BEAMS);
      2'd1:    gram_len = 4'((3 + BEAMS - 1) / BEAMS);
      2'd2:    gram_len = 4'((6 + BEAMS - 1) / BEAMS);
      default: gram_len = 4'((10 + BEAMS - 1) / BEAMS);
    endcase
  end

  // A group lasts at least 4 cycles for the slot squarer in the first
  // pass and at least one cycle per lane for the bank writes in the second.
  assign fd1_group  = (cfg_n3 < 4'd4) ? 5'd4 : 5'(cfg_n3);
  assign fd2_group  = (5'(cfg_n3) < 5'(LANES)) ? 5'(LANES) : 5'(cfg_n3);
  assign fd1_combos = 6'(points) * 6'(cfg_n3);
  assign fd2_combos = 5'(points) * 5'(mv);
  assign fd1_rounds = 4'((7'(fd1_combos) + 7'(LANES) - 7'd1) / 7'(LANES));
  assign fd2_rounds = 3'((6'(fd2_combos) + 6'(LANES) - 6'd1) / 6'(LANES));

  // ------------------------------------------------------------------------
  // Phase
  // ------------------------------------------------------------------------

  logic [3:0] phase;
  logic       grid_end;
  logic       eigen_end;
  logic       fd1_end;
  logic       fd2_end;
  logic       idle_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase     <= PH_IDLE;
      gram_done <= 1'b0;
      fd_done   <= 1'b0;
      idle_seen <= 1'b0;
    end else begin
      gram_done <= 1'b0;
      fd_done   <= 1'b0;
      idle_seen <= pipe_idle;
      case (phase)
        PH_IDLE: begin
          if (start) begin
            phase <= PH_GRID;
          end
        end
        PH_GRID: begin
          if (grid_end) begin
            phase <= PH_SORT;
          end
        end
        PH_SORT: begin
          if (pipe_idle && idle_seen) begin
            phase <= PH_EIGEN;
          end
        end
        PH_EIGEN: begin
          if (eigen_end) begin
            phase <= PH_FLUSH;
          end
        end
        PH_FLUSH: begin
          if (pipe_idle && idle_seen) begin
            phase     <= PH_WAIT;
            gram_done <= 1'b1;
          end
        end
        PH_WAIT: begin
          if (fd_start) begin
            phase <= PH_FD1;
          end
        end
        PH_FD1: begin
          if (fd1_end) begin
            phase <= PH_FD2;
          end
        end
        PH_FD2: begin
          if (fd2_end) begin
            phase <= PH_FD2END;
          end
        end
        PH_FD2END: begin
          if (pipe_idle && idle_seen) begin
            phase   <= PH_IDLE;
            fd_done <= 1'b1;
          end
        end
        default: begin
          phase <= PH_IDLE;
        end
      endcase
    end
  end

  assign busy = (phase != PH_IDLE);
  assign run  = (phase != PH_IDLE) && (phase != PH_WAIT);

  // ------------------------------------------------------------------------
  // Grid passes
  // ------------------------------------------------------------------------

  // Each pass serves one b1 per slot. Per frequency unit and polarization
  // the lanes form three sums of four ports: the i2 = 0 ports, then the
  // i2 = 1 ports twice, the second time with the phase advanced by 2.
  logic [1:0] grid_point;
  logic [4:0] grid_pass;
  logic [3:0] grid_f;
  logic       grid_pol;
  logic [1:0] grid_sum;
  logic [1:0] grid_port;
  logic       grid_sum_end;
  logic       grid_f_end;
  logic       grid_pass_end;

  assign grid_sum_end  = (grid_port == 2'd3);
  assign grid_f_end    = grid_sum_end && (grid_sum == 2'd2) && grid_pol;
  assign grid_pass_end = grid_f_end && (grid_f == cfg_n3 - 4'd1);
  assign grid_end      = grid_pass_end && (grid_pass == grid_passes - 5'd1) && (grid_point == cfg_np);

  always_ff @(posedge clk) begin
    if (rst || phase != PH_GRID) begin
      grid_point <= '0;
      grid_pass  <= '0;
      grid_f     <= '0;
      grid_pol   <= 1'b0;
      grid_sum   <= '0;
      grid_port  <= '0;
    end else begin
      grid_port <= grid_port + 2'd1;
      if (grid_sum_end) begin
        grid_sum <= (grid_sum == 2'd2) ? 2'd0 : grid_sum + 2'd1;
      end
      if (grid_sum_end && grid_sum == 2'd2) begin
        grid_pol <= !grid_pol;
      end
      if (grid_f_end) begin
        grid_f <= grid_pass_end ? 4'd0 : grid_f + 4'd1;
      end
      if (grid_pass_end) begin
        if (grid_pass == grid_passes - 5'd1) begin
          grid_pass  <= '0;
          grid_point <= grid_point + 2'd1;
        end else begin
          grid_pass <= grid_pass + 5'd1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Eigen problems
  // ------------------------------------------------------------------------

  // Problem allocation, frequency unit major
  logic       alloc_more;
  logic [1:0] alloc_point;
  logic [3:0] alloc_fu;
  logic       alloc_go;
  logic       alloc_ws;

  // Working-set state
  logic [1:0] ws_active;
  logic [1:0] ws_point [2];
  logic [3:0] ws_fu    [2];
  logic [3:0] ws_pc    [2];
  logic [1:0] ws_iter  [2];
  logic       ws_old;

  // Timing scoreboard: each count is the number of cycles until a
  // consumer issued now reads the group after its last write.
  logic [6:0] cnt_z     [2];
  logic [6:0] cnt_r     [2];
  logic [6:0] cnt_va    [2];
  logic [6:0] cnt_va_all[2];
  logic [6:0] cnt_vb    [2];
  logic [6:0] cnt_vb_all[2];
  logic [6:0] cnt_d     [2];
  logic [6:0] cnt_n1    [2];
  logic [6:0] cnt_norm;
  logic [6:0] cnt_gbuf;
  logic [6:0] cnt_coll;

  // Gram terms
  logic [3:0] gram_fu;
  logic       gram_layer;
  logic [2:0] ge_count;
  logic       gram_ready;

  // Op being issued
  logic       cur_valid;
  logic [3:0] cur_kind;
  logic       cur_ws;
  logic [1:0] cur_point;
  logic [3:0] cur_fu;
  logic       cur_layer;
  logic [5:0] cur_k_last;
  logic [2:0] cur_round_last;
  logic [5:0] cur_cnt;
  logic [2:0] cur_round;
  logic [1:0] cur_vdst;
  logic       cur_final;
  logic       cur_init;
  logic       cur_end;

  assign cur_end = !cur_valid || ((cur_cnt == cur_k_last) && (cur_round == cur_round_last));

  // Issue thresholds from the report context
  logic [6:0] norm_gap;
  logic [6:0] half_gap;
  logic [2:0] ge_all;

  // Readiness of each working set's next step, for issue in the next cycle
  logic [1:0] ws_ready;
  logic [3:0] ws_kind  [2];
  logic [5:0] ws_k     [2];
  logic [2:0] ws_rounds[2];
  logic [5:0] ws_k_last    [2];
  logic [2:0] ws_round_last[2];

  function automatic logic due(input logic [6:0] count);
    due = (count <= 7'd1);
  endfunction

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      ws_kind[w]   = K_NONE;
      ws_k[w]      = 6'd1;
      ws_rounds[w] = 3'd1;
      ws_ready[w]  = 1'b0;
      case (ws_pc[w])
        PC_ZP: begin
          ws_kind[w]   = K_ZP;
          ws_k[w]      = 6'd16;
          ws_rounds[w] = zp_passes;
          ws_ready[w]  = 1'b1;
        end
        PC_RC: begin
          ws_kind[w]  = K_RC;
          ws_k[w]     = rc_len;
          ws_ready[w] = due(cnt_z[w]);
        end
        PC_U0: begin
          ws_kind[w]   = K_U;
          ws_k[w]      = 6'(rows);
          ws_rounds[w] = 3'(row_rounds);
          ws_ready[w]  = due(cnt_r[w]) && due(cnt_va[w]) && (cnt_norm <= norm_gap) && !bd_busy[w];
        end
        PC_N1: begin
          ws_kind[w]  = K_N1;
          ws_k[w]     = 6'(k_half);
          ws_ready[w] = (cnt_va_all[w] <= half_gap);
        end
        PC_U1: begin
          ws_kind[w]   = K_U;
          ws_k[w]      = 6'(rows);
          ws_rounds[w] = 3'(row_rounds);
          ws_ready[w]  = due(cnt_r[w]) && due(cnt_vb[w]) && (cnt_norm <= norm_gap);
        end
        PC_D: begin
          ws_kind[w]  = K_D;
          ws_k[w]     = 6'(k_half);
          ws_ready[w] = (cnt_vb_all[w] <= half_gap) && due(cnt_va_all[w]);
        end
        PC_CB: begin
          ws_kind[w]   = K_CB;
          ws_k[w]      = 6'd2;
          ws_rounds[w] = 3'(row_rounds);
          ws_ready[w]  = (cnt_d[w] <= 7'd2) && due(cnt_n1[w]) && due(cnt_vb_all[w]) && (cnt_norm <= 7'd3);
        end
        PC_GE: begin
          ws_kind[w]   = K_GE;
          ws_k[w]      = 6'(rows);
          ws_rounds[w] = 3'(ge_rounds);
          ws_ready[w]  = due(cnt_z[w]) && due(cnt_va[w]) && due(cnt_vb[w])
                         && (gram_fu >= ws_fu[w]);
        end
        default: begin
          ws_ready[w] = 1'b0;
        end
      endcase
      ws_ready[w]      = ws_ready[w] && ws_active[w];
      ws_k_last[w]     = ws_k[w] - 6'd1;
      ws_round_last[w] = ws_rounds[w] - 3'd1;
    end
  end

  // Gram terms of one frequency unit and layer
  assign gram_ready = (phase == PH_EIGEN) && (gram_fu != cfg_n3) && (ge_count == ge_all)
                      && due(cnt_gbuf) && due(cnt_coll) && !gram_busy;

  // Issue choice: Gram terms, then a short layer-1 step of the younger
  // problem while the older one has none, then the older, then the younger
  logic [1:0] short_op;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      short_op[w] = ws_ready[w] && (ws_pc[w] == PC_D || ws_pc[w] == PC_CB || ws_pc[w] == PC_N1);
    end
  end

  logic       pick_gram;
  logic       pick_ws_go;
  logic       pick_ws;
  logic       load;

  always_comb begin
    pick_gram  = 1'b0;
    pick_ws_go = 1'b0;
    pick_ws    = ws_old;
    if (gram_ready) begin
      pick_gram = 1'b1;
    end else if (ws_ready[!ws_old] && short_op[!ws_old] && !short_op[ws_old]) begin
      pick_ws_go = 1'b1;
      pick_ws    = !ws_old;
    end else if (ws_ready[ws_old]) begin
      pick_ws_go = 1'b1;
      pick_ws    = ws_old;
    end else if (ws_ready[!ws_old]) begin
      pick_ws_go = 1'b1;
      pick_ws    = !ws_old;
    end
  end

  assign load = (phase == PH_EIGEN) && cur_end && (pick_gram || pick_ws_go);

  // Current op
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cur_cnt   <= '0;
      cur_round <= '0;
    end else if (load) begin
      cur_valid <= 1'b1;
      cur_cnt   <= '0;
      cur_round <= '0;
    end else if (cur_end) begin
      cur_valid <= 1'b0;
    end else if (cur_cnt == cur_k_last) begin
      cur_cnt   <= '0;
      cur_round <= cur_round + 3'd1;
    end else begin
      cur_cnt <= cur_cnt + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (pick_gram) begin
        cur_kind   <= K_GRAM;
        cur_ws     <= 1'b0;
        cur_point  <= '0;
        cur_fu     <= gram_fu;
        cur_layer  <= gram_layer;
        cur_k_last     <= 6'(gram_len) - 6'd1;
        cur_round_last <= 3'd0;
        cur_vdst   <= DST_VA;
        cur_final  <= 1'b0;
        cur_init   <= 1'b0;
      end else begin
        cur_kind   <= ws_kind[pick_ws];
        cur_ws     <= pick_ws;
        cur_point  <= ws_point[pick_ws];
        cur_fu     <= ws_fu[pick_ws];
        cur_layer  <= 1'b0;
        cur_k_last     <= ws_k_last[pick_ws];
        cur_round_last <= ws_round_last[pick_ws];
        cur_final  <= (ws_iter[pick_ws] == 2'd3) && (ws_pc[pick_ws] == PC_U0 || ws_pc[pick_ws] == PC_CB);
        cur_init   <= (ws_iter[pick_ws] == 2'd0) && (ws_pc[pick_ws] == PC_U0 || ws_pc[pick_ws] == PC_U1);
        if (ws_pc[pick_ws] == PC_U1 || ws_pc[pick_ws] == PC_CB) begin
          cur_vdst <= DST_VB;
        end else begin
          cur_vdst <= DST_VA;
        end
      end
    end
  end

  // Step advance of the chosen problem
  logic [3:0] next_pc;

  always_comb begin
    next_pc = ws_pc[pick_ws];
    case (ws_pc[pick_ws])
      PC_ZP: next_pc = PC_RC;
      PC_RC: next_pc = PC_U0;
      PC_U0: next_pc = (ws_iter[pick_ws] != 2'd3) ? PC_U0 : (cfg_rank2 ? PC_N1 : PC_GE);
      PC_N1: next_pc = PC_U1;
      PC_U1: next_pc = PC_D;
      PC_D:  next_pc = PC_CB;
      PC_CB: next_pc = (ws_iter[pick_ws] != 2'd3) ? PC_U1 : PC_GE;
      PC_GE: next_pc = PC_END;
      default: next_pc = PC_END;
    endcase
  end

  // Allocation and release
  logic [1:0] ws_release;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      ws_release[w] = ws_active[w] && (ws_pc[w] == PC_END);
    end
  end

  assign alloc_ws = ws_active[0] ? 1'b1 : 1'b0;
  assign alloc_go = (phase == PH_EIGEN) && alloc_more && !(ws_active[0] && ws_active[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      ws_active   <= '0;
      ws_old      <= 1'b0;
      alloc_more  <= 1'b0;
      alloc_point <= '0;
      alloc_fu    <= '0;
    end else begin
      if (phase != PH_EIGEN) begin
        ws_active   <= '0;
        alloc_more  <= 1'b1;
        alloc_point <= '0;
        alloc_fu    <= '0;
      end else begin
        for (int w = 0; w < 2; w++) begin
          if (ws_release[w]) begin
            ws_active[w] <= 1'b0;
            if (ws_old == 1'(w)) begin
              ws_old <= !ws_old;
            end
          end
        end
        if (alloc_go) begin
          ws_active[alloc_ws] <= 1'b1;
          if (!ws_active[!alloc_ws] || ws_release[!alloc_ws]) begin
            ws_old <= alloc_ws;
          end
          if (alloc_point == cfg_np) begin
            alloc_point <= '0;
            alloc_fu    <= alloc_fu + 4'd1;
            if (alloc_fu == cfg_n3 - 4'd1) begin
              alloc_more <= 1'b0;
            end
          end else begin
            alloc_point <= alloc_point + 2'd1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 2; w++) begin
      if (alloc_go && alloc_ws == 1'(w)) begin
        ws_point[w] <= alloc_point;
        ws_fu[w]    <= alloc_fu;
        ws_pc[w]    <= PC_ZP;
        ws_iter[w]  <= '0;
      end else if (load && !pick_gram && pick_ws == 1'(w)) begin
        ws_pc[w] <= next_pc;
        if (ws_pc[w] == PC_U0 || ws_pc[w] == PC_CB) begin
          ws_iter[w] <= ws_iter[w] + 2'd1;
        end
      end
    end
  end

  // Scoreboard counts
  function automatic logic [6:0] tick(input logic [6:0] count);
    tick = (count == 7'd0) ? 7'd0 : count - 7'd1;
  endfunction

  // Counts loaded by each step, from the report context. They are
  // registered so that the issue choice selects only which count loads.
  logic [6:0] wait_z;
  logic [6:0] wait_r;
  logic [6:0] wait_half;
  logic [6:0] wait_ge;
  logic [6:0] wait_u;
  logic [6:0] wait_u_all;
  logic [6:0] wait_u_norm;
  logic [6:0] wait_cb;
  logic [6:0] wait_cb_all;
  logic [6:0] wait_cb_norm;
  logic [6:0] wait_coll;

  always_ff @(posedge clk) begin
    norm_gap     <= 7'(rows) + 7'd1;
    half_gap     <= 7'(k_half);
    ge_all       <= points;
    wait_z       <= 7'd16 * 7'(zp_passes) + 7'd3;
    wait_r       <= 7'(rc_len) + 7'd4;
    wait_half    <= 7'(k_half) + 7'd4;
    wait_ge      <= 7'(rows) * 7'(ge_rounds) + 7'd3;
    wait_u       <= 7'(rows) * 7'(row_rounds) + 7'd5;
    wait_u_all   <= 7'(rows) * 7'(row_rounds) + 7'(beams_l) + 7'd4;
    wait_u_norm  <= 7'(rows) * 7'(row_rounds) + 7'(beams_l) + 7'd1;
    wait_cb      <= 7'd2 * 7'(row_rounds) + 7'd5;
    wait_cb_all  <= 7'd2 * 7'(row_rounds) + 7'(beams_l) + 7'd4;
    wait_cb_norm <= 7'd2 * 7'(row_rounds) + 7'(beams_l) + 7'd1;
    wait_coll    <= 7'(gram_len) + 7'(DELAY) + 7'd5;
  end

  logic gbuf_longer;

  assign gbuf_longer = (cnt_gbuf <= wait_ge);

  always_ff @(posedge clk) begin
    if (rst || phase != PH_EIGEN) begin
      for (int w = 0; w < 2; w++) begin
        cnt_z[w]      <= '0;
        cnt_r[w]      <= '0;
        cnt_va[w]     <= '0;
        cnt_va_all[w] <= '0;
        cnt_vb[w]     <= '0;
        cnt_vb_all[w] <= '0;
        cnt_d[w]      <= '0;
        cnt_n1[w]     <= '0;
      end
      cnt_norm <= '0;
      cnt_gbuf <= '0;
      cnt_coll <= '0;
    end else begin
      for (int w = 0; w < 2; w++) begin
        cnt_z[w]      <= tick(cnt_z[w]);
        cnt_r[w]      <= tick(cnt_r[w]);
        cnt_va[w]     <= tick(cnt_va[w]);
        cnt_va_all[w] <= tick(cnt_va_all[w]);
        cnt_vb[w]     <= tick(cnt_vb[w]);
        cnt_vb_all[w] <= tick(cnt_vb_all[w]);
        cnt_d[w]      <= tick(cnt_d[w]);
        cnt_n1[w]     <= tick(cnt_n1[w]);
      end
      cnt_norm <= tick(cnt_norm);
      cnt_gbuf <= tick(cnt_gbuf);
      cnt_coll <= tick(cnt_coll);
      if (load && pick_gram) begin
        cnt_coll <= wait_coll;
      end
      if (load && !pick_gram) begin
        case (ws_pc[pick_ws])
          PC_ZP: begin
            cnt_z[pick_ws] <= wait_z;
          end
          PC_RC: begin
            cnt_r[pick_ws] <= wait_r;
          end
          PC_U0: begin
            cnt_va[pick_ws]     <= wait_u;
            cnt_va_all[pick_ws] <= wait_u_all;
            cnt_norm            <= wait_u_norm;
          end
          PC_N1: begin
            cnt_n1[pick_ws] <= wait_half;
          end
          PC_U1: begin
            cnt_vb[pick_ws]     <= wait_u;
            cnt_vb_all[pick_ws] <= wait_u_all;
            cnt_norm            <= wait_u_norm;
          end
          PC_D: begin
            cnt_d[pick_ws] <= wait_half;
          end
          PC_CB: begin
            cnt_vb[pick_ws]     <= wait_cb;
            cnt_vb_all[pick_ws] <= wait_cb_all;
            cnt_norm            <= wait_cb_norm;
          end
          PC_GE: begin
            if (gbuf_longer) begin
              cnt_gbuf <= wait_ge;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Gram progress
  always_ff @(posedge clk) begin
    if (rst || phase != PH_EIGEN) begin
      gram_fu    <= '0;
      gram_layer <= 1'b0;
      ge_count   <= '0;
    end else begin
      if (load && pick_gram) begin
        if (gram_layer == cfg_rank2) begin
          gram_fu    <= gram_fu + 4'd1;
          gram_layer <= 1'b0;
          ge_count   <= '0;
        end else begin
          gram_layer <= 1'b1;
        end
      end else if (load && ws_pc[pick_ws] == PC_GE) begin
        ge_count <= ge_count + 3'd1;
      end
    end
  end

  assign eigen_end = !alloc_more && (ws_active == 2'b00) && (gram_fu == cfg_n3) && cur_end;

  // ------------------------------------------------------------------------
  // Frequency-domain passes
  // ------------------------------------------------------------------------

  logic [3:0] fd_round;
  logic       fd_layer;
  logic [2:0] fd_row;
  logic [4:0] fd_f;
  logic [4:0] fd_group;
  logic       fd_group_end;
  logic       fd_round_end;
  logic       fd_pass_end;
  logic       fd_active;
  logic       fd_hold;
  logic [6:0] fd2_last;
  logic [1:0] fd2_point;
  logic [3:0] fd2_need;

  assign fd_active    = (phase == PH_FD1) || (phase == PH_FD2);

  // A second-pass round waits for the bases of the points it covers
  always_comb begin
    fd2_last = 7'(fd_round) * 7'(LANES) + 7'(LANES - 1);
    if (fd2_last >= 7'(fd2_combos)) begin
      fd2_last = 7'(fd2_combos) - 7'd1;
    end
    fd2_point = '0;
    for (int k = 1; k < 4; k++) begin
      if (fd2_last >= 7'(k) * 7'(mv)) begin
        fd2_point = 2'(k);
      end
    end
    for (int n = 0; n < 4; n++) begin
      fd2_need[n] = (2'(n) <= fd2_point);
    end
  end

  assign fd_hold = (phase == PH_FD2) && (fd_f == 5'd0) && !fd_layer && (fd_row == 3'd0)
                   && ((fd2_need & ~bases_ready) != 4'd0);
  assign fd_group     = (phase == PH_FD2) ? fd2_group : fd1_group;
  assign fd_group_end = (fd_f == fd_group - 5'd1);
  assign fd_round_end = fd_group_end && (fd_layer == cfg_rank2) && (4'(fd_row) == rows - 4'd1);
  assign fd_pass_end  = !fd_hold && fd_round_end
                        && ((phase == PH_FD2) ? (fd_round == 4'(fd2_rounds) - 4'd1)
                                              : (fd_round == fd1_rounds - 4'd1));
  assign fd1_end      = (phase == PH_FD1) && fd_pass_end;
  assign fd2_end      = (phase == PH_FD2) && fd_pass_end;

  always_ff @(posedge clk) begin
    if (rst || !fd_active || fd_pass_end) begin
      fd_round <= '0;
      fd_layer <= 1'b0;
      fd_row   <= '0;
      fd_f     <= '0;
    end else if (fd_hold) begin
      fd_round <= fd_round;
    end else if (fd_round_end) begin
      fd_round <= fd_round + 4'd1;
      fd_layer <= 1'b0;
      fd_row   <= '0;
      fd_f     <= '0;
    end else if (fd_group_end) begin
      fd_f <= '0;
      if (4'(fd_row) == rows - 4'd1) begin
        fd_row   <= '0;
        fd_layer <= 1'b1;
      end else begin
        fd_row <= fd_row + 3'd1;
      end
    end else begin
      fd_f <= fd_f + 5'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Issue descriptor
  // ------------------------------------------------------------------------

  always_comb begin
    iss_valid   = 1'b0;
    iss_kind    = K_NONE;
    iss_ws      = 1'b0;
    iss_point   = '0;
    iss_f       = '0;
    iss_cnt     = '0;
    iss_round   = '0;
    iss_layer   = 1'b0;
    iss_row     = '0;
    iss_first   = 1'b0;
    iss_last    = 1'b0;
    iss_vdst    = DST_VA;
    iss_final   = 1'b0;
    iss_init    = 1'b0;
    iss_rd      = 1'b0;
    iss_rd_addr = '0;
    iss_bd      = 1'b0;
    iss_bd_addr = '0;
    if (phase == PH_GRID) begin
      iss_valid   = 1'b1;
      iss_kind    = K_GRID;
      iss_point   = grid_point;
      iss_f       = grid_f;
      iss_cnt     = {1'b0, grid_pol, grid_sum, grid_port};
      iss_round   = 7'(grid_pass);
      iss_first   = (grid_port == 2'd0);
      iss_last    = grid_sum_end;
      iss_rd      = 1'b1;
      iss_rd_addr = {grid_f, grid_pol, grid_sum != 2'd0, grid_port};
    end else if (phase == PH_EIGEN && cur_valid) begin
      iss_valid = 1'b1;
      iss_kind  = cur_kind;
      iss_ws    = cur_ws;
      iss_point = cur_point;
      iss_f     = cur_fu;
      iss_cnt   = cur_cnt;
      iss_round = 7'(cur_round);
      iss_layer = cur_layer;
      iss_first = (cur_cnt == 6'd0);
      iss_last  = (cur_cnt == cur_k_last);
      iss_vdst  = cur_vdst;
      iss_final = cur_final;
      iss_init  = cur_init;
      if (cur_kind == K_ZP) begin
        iss_rd      = 1'b1;
        iss_rd_addr = {cur_fu, cur_cnt[3:0]};
      end
    end else if (fd_active && !fd_hold) begin
      iss_valid   = 1'b1;
      iss_kind    = (phase == PH_FD2) ? K_FD2 : K_FD1;
      iss_f       = fd_f[3:0];
      iss_cnt     = 6'(fd_f);
      iss_round   = 7'(fd_round);
      iss_layer   = fd_layer;
      iss_row     = fd_row;
      iss_first   = (fd_f == 5'd0);
      iss_last    = (fd_f == 5'(cfg_n3) - 5'd1);
      iss_bd      = (fd_f < 5'(cfg_n3));
      iss_bd_addr = {fd_f[3:0], fd_layer, fd_row};
    end
  end

endmodule
