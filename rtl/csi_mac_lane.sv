// ==========================================================================
// csi_mac_lane.sv  Complex multiply-accumulate lane
// ==========================================================================

module csi_mac_lane (
  input  logic               clk,
  input  logic               rst,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic               in_conj_a,
  input  logic               in_conj_b,
  input  logic               in_neg,
  input  logic signed [15:0] a_i,
  input  logic signed [15:0] a_q,
  input  logic signed [17:0] b_i,
  input  logic signed [17:0] b_q,

  output logic               res_valid,
  output logic signed [35:0] res_i,
  output logic signed [35:0] res_q
);

  // ------------------------------------------------------------------------
  // Operand stage
  // ------------------------------------------------------------------------

  logic               op_valid;
  logic               op_first;
  logic               op_last;
  logic               op_conj_a;
  logic               op_conj_b;
  logic               op_neg;
  logic signed [15:0] op_a_i;
  logic signed [15:0] op_a_q;
  logic signed [17:0] op_b_i;
  logic signed [17:0] op_b_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_first  <= in_first;
    op_last   <= in_last;
    op_conj_a <= in_conj_a;
    op_conj_b <= in_conj_b;
    op_neg    <= in_neg;
    op_a_i    <= a_i;
    op_a_q    <= a_q;
    op_b_i    <= b_i;
    op_b_q    <= b_q;
  end

  // ------------------------------------------------------------------------
  // Partial products
  // ------------------------------------------------------------------------

  // Each product is taken as two halves on the upper and lower nine bits of
  // the 18-bit operand, because a whole 16 x 18 multiply does not fit one
  // cycle. The halves are added in the accumulator stage.
  logic signed [8:0]  b_i_hi;
  logic signed [9:0]  b_i_lo;
  logic signed [8:0]  b_q_hi;
  logic signed [9:0]  b_q_lo;

  assign b_i_hi = op_b_i[17:9];
  assign b_i_lo = {1'b0, op_b_i[8:0]};
  assign b_q_hi = op_b_q[17:9];
  assign b_q_lo = {1'b0, op_b_q[8:0]};

  // The accumulate sign is folded into the term signs here. A negated half
  // is its complement plus one, and the ones enter the accumulator add as
  // a carry, so the loop is one multi-input add.
  logic               neg_ii;
  logic               neg_qq;
  logic               neg_iq;
  logic               neg_qi;

  assign neg_ii = op_neg;
  assign neg_qq = op_neg ^ ~(op_conj_a ^ op_conj_b);
  assign neg_iq = op_neg ^ op_conj_b;
  assign neg_qi = op_neg ^ op_conj_a;

  logic signed [24:0] mul_ii_hi;
  logic signed [25:0] mul_ii_lo;
  logic signed [24:0] mul_qq_hi;
  logic signed [25:0] mul_qq_lo;
  logic signed [24:0] mul_iq_hi;
  logic signed [25:0] mul_iq_lo;
  logic signed [24:0] mul_qi_hi;
  logic signed [25:0] mul_qi_lo;

  assign mul_ii_hi = op_a_i * b_i_hi;
  assign mul_ii_lo = op_a_i * b_i_lo;
  assign mul_qq_hi = op_a_q * b_q_hi;
  assign mul_qq_lo = op_a_q * b_q_lo;
  assign mul_iq_hi = op_a_i * b_q_hi;
  assign mul_iq_lo = op_a_i * b_q_lo;
  assign mul_qi_hi = op_a_q * b_i_hi;
  assign mul_qi_lo = op_a_q * b_i_lo;

  logic               pp_valid;
  logic               pp_first;
  logic               pp_last;
  logic        [2:0]  pp_carry_i;
  logic        [2:0]  pp_carry_q;
  logic        [1:0]  pp_fill_i;
  logic        [1:0]  pp_fill_q;
  logic signed [24:0] pp_ii_hi;
  logic signed [25:0] pp_ii_lo;
  logic signed [24:0] pp_qq_hi;
  logic signed [25:0] pp_qq_lo;
  logic signed [24:0] pp_iq_hi;
  logic signed [25:0] pp_iq_lo;
  logic signed [24:0] pp_qi_hi;
  logic signed [25:0] pp_qi_lo;

  always_ff @(posedge clk) begin
    if (rst) begin
      pp_valid <= 1'b0;
    end else begin
      pp_valid <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    pp_first   <= op_first;
    pp_last    <= op_last;
    pp_carry_i <= {neg_ii & neg_qq, neg_ii ^ neg_qq, 1'b0};
    pp_carry_q <= {neg_iq & neg_qi, neg_iq ^ neg_qi, 1'b0};
    pp_fill_i  <= {neg_ii, neg_qq};
    pp_fill_q  <= {neg_iq, neg_qi};
    pp_ii_hi   <= mul_ii_hi ^ {25{neg_ii}};
    pp_ii_lo   <= mul_ii_lo ^ {26{neg_ii}};
    pp_qq_hi   <= mul_qq_hi ^ {25{neg_qq}};
    pp_qq_lo   <= mul_qq_lo ^ {26{neg_qq}};
    pp_iq_hi   <= mul_iq_hi ^ {25{neg_iq}};
    pp_iq_lo   <= mul_iq_lo ^ {26{neg_iq}};
    pp_qi_hi   <= mul_qi_hi ^ {25{neg_qi}};
    pp_qi_lo   <= mul_qi_lo ^ {26{neg_qi}};
  end

  // ------------------------------------------------------------------------
  // Combine and accumulate
  // ------------------------------------------------------------------------

  // Upper half at bit 9, its low bits filled with the complement's ones
  function automatic logic [35:0] upper(input logic signed [24:0] half, input logic fill);
    upper = {27'(half), {9{fill}}};
  endfunction

  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;

  assign sum_i = (pp_first ? 36'sd0 : acc_i)
                 + upper(pp_ii_hi, pp_fill_i[1]) + 36'(pp_ii_lo)
                 + upper(pp_qq_hi, pp_fill_i[0]) + 36'(pp_qq_lo)
                 + 36'(pp_carry_i);
  assign sum_q = (pp_first ? 36'sd0 : acc_q)
                 + upper(pp_iq_hi, pp_fill_q[1]) + 36'(pp_iq_lo)
                 + upper(pp_qi_hi, pp_fill_q[0]) + 36'(pp_qi_lo)
                 + 36'(pp_carry_q);

  always_ff @(posedge clk) begin
    if (pp_valid) begin
      acc_i <= sum_i;
      acc_q <= sum_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= pp_valid & pp_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pp_valid & pp_last) begin
      res_i <= sum_i;
      res_q <= sum_q;
    end
  end

endmodule
