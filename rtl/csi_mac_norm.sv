// ==========================================================================
// csi_mac_norm.sv  Block normalization of one eigen vector
// ==========================================================================

module csi_mac_norm #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,

  input  logic [3:0]         rows,

  input  logic               load_valid,
  input  logic               load_first,
  input  logic               load_last,
  input  logic [3:0]         load_base,
  input  logic [3:0]         load_tag,
  input  logic signed [35:0] load_i [LANES],
  input  logic signed [35:0] load_q [LANES],

  output logic               out_valid,
  output logic [1:0]         out_pair,
  output logic [3:0]         out_tag,
  output logic               out_end,
  output logic [31:0]        out_even,
  output logic [31:0]        out_odd,
  output logic               busy
);

  localparam int USED = (LANES < 8) ? LANES : 8;

  logic signed [35:0] buf_i [8];
  logic signed [35:0] buf_q [8];
  logic        [35:0] mask;
  logic        [35:0] load_mask;
  logic        [35:0] full_mask;
  logic        [5:0]  exponent;
  logic        [5:0]  mask_exponent;
  logic               armed;
  logic               drain;
  logic        [1:0]  pair;
  logic        [3:0]  tag;

  // Magnitude bits of the rows being loaded
  function automatic logic [35:0] magnitude(input logic signed [35:0] value);
    magnitude = value[35] ? 36'(-value) : 36'(value);
  endfunction

  always_comb begin
    load_mask = '0;
    for (int j = 0; j < USED; j++) begin
      if (4'(j) + load_base < rows) begin
        load_mask = load_mask | magnitude(load_i[j]) | magnitude(load_q[j]);
      end
    end
  end

  assign full_mask = load_first ? load_mask : (mask | load_mask);

  // Leading one of every row, found in the cycle after the last load
  always_comb begin
    mask_exponent = 6'd13;
    for (int b = 0; b < 36; b++) begin
      if (mask[b]) begin
        mask_exponent = 6'(b);
      end
    end
  end

  // Row buffer, mask and exponent
  always_ff @(posedge clk) begin
    if (load_valid) begin
      for (int j = 0; j < USED; j++) begin
        if (4'(j) + load_base < 4'd8) begin
          buf_i[3'(4'(j) + load_base)] <= load_i[j];
          buf_q[3'(4'(j) + load_base)] <= load_q[j];
        end
      end
      mask <= full_mask;
      tag  <= load_tag;
    end
  end

  // Drain two rows per cycle from the second cycle after the last load
  always_ff @(posedge clk) begin
    if (armed) begin
      exponent <= mask_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
      drain <= 1'b0;
      pair  <= '0;
    end else if (armed) begin
      armed <= 1'b0;
      drain <= 1'b1;
      pair  <= '0;
    end else if (load_valid && load_last) begin
      armed <= 1'b1;
    end else if (drain) begin
      if (out_end) begin
        drain <= 1'b0;
      end
      pair <= pair + 2'd1;
    end
  end

  // Window of 16 bits at the exponent, left or right of the binary point
  logic signed [48:0] wide [4];
  logic signed [48:0] norm [4];

  assign wide[0] = {buf_i[{pair, 1'b0}], 13'd0};
  assign wide[1] = {buf_q[{pair, 1'b0}], 13'd0};
  assign wide[2] = {buf_i[{pair, 1'b1}], 13'd0};
  assign wide[3] = {buf_q[{pair, 1'b1}], 13'd0};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      norm[k] = wide[k] >>> exponent;
    end
  end

  assign out_valid = drain;
  assign out_pair  = pair;
  assign out_tag   = tag;
  assign out_end   = drain && ({pair, 1'b1} == 3'(rows - 4'd1));
  assign out_even  = {norm[0][15:0], norm[1][15:0]};
  assign out_odd   = {norm[2][15:0], norm[3][15:0]};
  assign busy      = armed | drain;

endmodule
