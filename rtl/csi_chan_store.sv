// ==========================================================================
// csi_chan_store.sv  Ping-pong field of 32 channel banks
// ==========================================================================

module csi_chan_store (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         wr_valid,
  input  logic         wr_half,
  input  logic [1:0]   wr_point,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,

  input  logic         rd_valid,
  input  logic         rd_half,
  input  logic [1:0]   rd_point,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data,

  input  logic         xw_valid,
  input  logic         xw_half,
  input  logic [1:0]   xw_point,
  input  logic [3:0]   xw_ant,
  input  logic [7:0]   xw_addr,
  input  logic [127:0] xw_data,

  input  logic         sr_valid,
  input  logic         sr_half,
  input  logic [7:0]   sr_addr,
  output logic [511:0] sr_data
);

  // ------------------------------------------------------------------------
  // Write distribution
  // ------------------------------------------------------------------------

  logic         dist_valid;
  logic         dist_half;
  logic [1:0]   dist_point;
  logic [7:0]   dist_addr;
  logic [127:0] dist_data;
  logic         dist_gclk;

  logic         xdist_valid;
  logic         xdist_half;
  logic [1:0]   xdist_point;
  logic [3:0]   xdist_ant;
  logic [7:0]   xdist_addr;
  logic [127:0] xdist_data;
  logic         xdist_gclk;

  always_ff @(posedge clk) begin
    if (rst) begin
      dist_valid  <= 1'b0;
      xdist_valid <= 1'b0;
    end else begin
      dist_valid  <= wr_valid;
      xdist_valid <= xw_valid;
    end
  end

  csi_clock_gate u_cg_dist (
    .clk      (clk),
    .en       (wr_valid),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (dist_gclk)
  );

  always_ff @(posedge dist_gclk) begin
    dist_half  <= wr_half;
    dist_point <= wr_point;
    dist_addr  <= wr_addr;
    dist_data  <= wr_data;
  end

  csi_clock_gate u_cg_xdist (
    .clk      (clk),
    .en       (xw_valid),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (xdist_gclk)
  );

  always_ff @(posedge xdist_gclk) begin
    xdist_half  <= xw_half;
    xdist_point <= xw_point;
    xdist_ant   <= xw_ant;
    xdist_addr  <= xw_addr;
    xdist_data  <= xw_data;
  end

  // ------------------------------------------------------------------------
  // Read request tracking
  // ------------------------------------------------------------------------

  // Stage k holds the request presented k cycles earlier
  logic [3:1]   rd_pipe_valid;
  logic [3:1]   rd_pipe_half;
  logic [1:0]   rd_pipe_point [3:1];
  logic [3:1]   sr_pipe_valid;
  logic [3:1]   sr_pipe_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_pipe_valid <= '0;
      sr_pipe_valid <= '0;
    end else begin
      rd_pipe_valid <= {rd_pipe_valid[2:1], rd_valid};
      sr_pipe_valid <= {sr_pipe_valid[2:1], sr_valid};
    end
  end

  always_ff @(posedge clk) begin
    rd_pipe_half     <= {rd_pipe_half[2:1], rd_half};
    rd_pipe_point[1] <= rd_point;
    rd_pipe_point[2] <= rd_pipe_point[1];
    rd_pipe_point[3] <= rd_pipe_point[2];
    sr_pipe_half     <= {sr_pipe_half[2:1], sr_half};
  end

  // ------------------------------------------------------------------------
  // Banks
  // ------------------------------------------------------------------------

  // Output word of bank (h, n, a) in bits 32(16h + 4n + a) + 31 : 32(16h + 4n + a)
  logic [1023:0] bank_out;

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar n = 0; n < 4; n++) begin : g_point
      for (genvar a = 0; a < 4; a++) begin : g_ant

        logic        wr_hit;
        logic        xw_hit;
        logic        rd_hit;
        logic        sr_hit;
        logic        access;
        logic        bank_ce;
        logic        bank_we;
        logic [7:0]  bank_addr;
        logic [31:0] bank_wdata;
        logic        bank_gclk;
        logic        read_done;
        logic        out_gclk;
        logic [31:0] macro_rdata;
        logic [31:0] out_word;

        assign wr_hit = dist_valid && dist_half == h && dist_point == n;
        assign xw_hit = xdist_valid && xdist_half == h && xdist_point == n && xdist_ant[a];
        assign rd_hit = rd_valid && rd_half == h && rd_point == n;
        assign sr_hit = sr_valid && sr_half == h;
        assign access = wr_hit || xw_hit || rd_hit || sr_hit;

        // Bank register
        always_ff @(posedge clk) begin
          if (rst) begin
            bank_ce   <= 1'b0;
            bank_we   <= 1'b0;
            read_done <= 1'b0;
          end else begin
            bank_ce   <= access;
            bank_we   <= wr_hit || xw_hit;
            read_done <= bank_ce && !bank_we;
          end
        end

        csi_clock_gate u_cg_bank (
          .clk      (clk),
          .en       (access),
          .test_en  (scan_en),
          .force_on (rst),
          .gclk     (bank_gclk)
        );

        always_ff @(posedge bank_gclk) begin
          if (wr_hit) begin
            bank_addr  <= dist_addr;
            bank_wdata <= dist_data[32*a +: 32];
          end else if (xw_hit) begin
            bank_addr  <= xdist_addr;
            bank_wdata <= xdist_data[32*a +: 32];
          end else if (rd_hit) begin
            bank_addr  <= rd_addr;
          end else begin
            bank_addr  <= sr_addr;
          end
        end

        csi_sram_256x32 u_bank (
          .clk   (clk),
          .ce    (bank_ce),
          .we    (bank_we),
          .addr  (bank_addr),
          .wdata (bank_wdata),
          .rdata (macro_rdata)
        );

        // Output register
        csi_clock_gate u_cg_out (
          .clk      (clk),
          .en       (read_done),
          .test_en  (scan_en),
          .force_on (rst),
          .gclk     (out_gclk)
        );

        always_ff @(posedge out_gclk) begin
          out_word <= macro_rdata;
        end

        assign bank_out[32*(16*h + 4*n + a) +: 32] = out_word;

      end
    end
  end

  // ------------------------------------------------------------------------
  // Read multiplexers
  // ------------------------------------------------------------------------

  logic rd_mux_gclk;
  logic sr_mux_gclk;

  csi_clock_gate u_cg_rd_mux (
    .clk      (clk),
    .en       (rd_pipe_valid[3]),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (rd_mux_gclk)
  );

  always_ff @(posedge rd_mux_gclk) begin
    for (int a = 0; a < 4; a++) begin
      rd_data[32*a +: 32] <= bank_out[32*(16*rd_pipe_half[3] + 4*rd_pipe_point[3] + a) +: 32];
    end
  end

  csi_clock_gate u_cg_sr_mux (
    .clk      (clk),
    .en       (sr_pipe_valid[3]),
    .test_en  (scan_en),
    .force_on (rst),
    .gclk     (sr_mux_gclk)
  );

  always_ff @(posedge sr_mux_gclk) begin
    for (int n = 0; n < 4; n++) begin
      for (int a = 0; a < 4; a++) begin
        sr_data[32*(4*n + a) +: 32] <= bank_out[32*(16*sr_pipe_half[3] + 4*n + a) +: 32];
      end
    end
  end

endmodule
