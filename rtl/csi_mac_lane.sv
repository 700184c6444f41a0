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

  // Each of the four real products takes its own copy of the A part,
  // complemented where the product enters the sum negated. The complement
  // gives -a b - b, so b is added back in the accumulator stage and no
  // sign logic sits behind the multipliers.
  logic               neg_ii;
  logic               neg_qq;
  logic               neg_iq;
  logic               neg_qi;

  assign neg_ii = in_neg;
  assign neg_qq = in_neg ^ ~(in_conj_a ^ in_conj_b);
  assign neg_iq = in_neg ^ in_conj_b;
  assign neg_qi = in_neg ^ in_conj_a;

  logic               op_valid;
  logic               op_first;
  logic               op_last;
  logic        [3:0]  op_neg;
  logic signed [15:0] op_a_ii;
  logic signed [15:0] op_a_qq;
  logic signed [15:0] op_a_iq;
  logic signed [15:0] op_a_qi;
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
    op_first <= in_first;
    op_last  <= in_last;
    op_neg   <= {neg_ii, neg_qq, neg_iq, neg_qi};
    op_a_ii  <= a_i ^ {16{neg_ii}};
    op_a_qq  <= a_q ^ {16{neg_qq}};
    op_a_iq  <= a_i ^ {16{neg_iq}};
    op_a_qi  <= a_q ^ {16{neg_qi}};
    op_b_i   <= b_i;
    op_b_q   <= b_q;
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

  logic               pp_valid;
  logic               pp_first;
  logic               pp_last;
  logic signed [18:0] pp_fix_i;
  logic signed [18:0] pp_fix_q;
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
    pp_first <= op_first;
    pp_last  <= op_last;
    pp_fix_i <= (op_neg[3] ? 19'(op_b_i) : 19'sd0) + (op_neg[2] ? 19'(op_b_q) : 19'sd0);
    pp_fix_q <= (op_neg[1] ? 19'(op_b_q) : 19'sd0) + (op_neg[0] ? 19'(op_b_i) : 19'sd0);
    pp_ii_hi <= op_a_ii * b_i_hi;
    pp_ii_lo <= op_a_ii * b_i_lo;
    pp_qq_hi <= op_a_qq * b_q_hi;
    pp_qq_lo <= op_a_qq * b_q_lo;
    pp_iq_hi <= op_a_iq * b_q_hi;
    pp_iq_lo <= op_a_iq * b_q_lo;
    pp_qi_hi <= op_a_qi * b_i_hi;
    pp_qi_lo <= op_a_qi * b_i_lo;
  end

  // ------------------------------------------------------------------------
  // Combine and accumulate
  // ------------------------------------------------------------------------

  logic signed [35:0] acc_i;
  logic signed [35:0] acc_q;
  logic signed [35:0] sum_i;
  logic signed [35:0] sum_q;

  assign sum_i = (pp_first ? 36'sd0 : acc_i)
                 + {27'(pp_ii_hi), 9'd0} + 36'(pp_ii_lo)
                 + {27'(pp_qq_hi), 9'd0} + 36'(pp_qq_lo)
                 + 36'(pp_fix_i);
  assign sum_q = (pp_first ? 36'sd0 : acc_q)
                 + {27'(pp_iq_hi), 9'd0} + 36'(pp_iq_lo)
                 + {27'(pp_qi_hi), 9'd0} + 36'(pp_qi_lo)
                 + 36'(pp_fix_q);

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
