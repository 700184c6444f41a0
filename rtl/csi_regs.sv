// ==========================================================================
// csi_regs.sv  Staging registers and event counters
// ==========================================================================

module csi_regs (
  input  logic        clk,
  input  logic        rst,

  input  logic        wr_valid,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  input  logic        error_event,
  input  logic [3:0]  drop_count,
  input  logic        report_event,
  input  logic [3:0]  report_cut,

  output logic [9:0]  cfg
);

  localparam logic [7:0]  ADDR_CONFIG  = 8'h00;
  localparam logic [7:0]  ADDR_SCRATCH = 8'h01;
  localparam logic [7:0]  ADDR_ERRORS  = 8'h04;
  localparam logic [7:0]  ADDR_DROPS   = 8'h05;
  localparam logic [7:0]  ADDR_REPORTS = 8'h06;
  localparam logic [7:0]  ADDR_ID      = 8'h07;

  localparam logic [9:0]  CONFIG_RESET = 10'h3F7;
  localparam logic [31:0] BLOCK_ID     = 32'h7C51_0001;

  logic [31:0] scratch;
  logic [15:0] errors;
  logic [15:0] drops;
  logic [15:0] reports;

  // ------------------------------------------------------------------------
  // CONFIG write check
  // ------------------------------------------------------------------------

  logic [3:0] new_n3;
  logic [2:0] new_mv;
  logic       config_write;
  logic       config_bad;

  assign new_n3       = wr_data[5:2];
  assign new_mv       = {1'b0, wr_data[9:8]} + 3'd1;
  assign config_write = wr_valid && wr_addr == ADDR_CONFIG;
  assign config_bad   = new_n3 == 4'd0 || new_n3 > 4'd13 || {1'b0, new_mv} > new_n3;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------

  logic [16:0] errors_sum;
  logic [16:0] drops_sum;

  assign errors_sum = {1'b0, errors} + 17'(error_event) + 17'(config_write && config_bad);
  assign drops_sum  = {1'b0, drops} + 17'(drop_count);

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg     <= CONFIG_RESET;
      scratch <= '0;
      errors  <= '0;
      drops   <= '0;
      reports <= '0;
    end else begin
      if (config_write && !config_bad) begin
        cfg <= wr_data[9:0];
      end
      if (wr_valid && wr_addr == ADDR_SCRATCH) begin
        scratch <= wr_data;
      end
      errors  <= errors_sum[16] ? 16'hFFFF : errors_sum[15:0];
      drops   <= drops_sum[16] ? 16'hFFFF : drops_sum[15:0];
      reports <= reports + 16'(report_event) - 16'(report_cut);
    end
  end

  // ------------------------------------------------------------------------
  // Read
  // ------------------------------------------------------------------------

  always_comb begin
    case (rd_addr)
      ADDR_CONFIG:  rd_data = {22'd0, cfg};
      ADDR_SCRATCH: rd_data = scratch;
      ADDR_ERRORS:  rd_data = {16'd0, errors};
      ADDR_DROPS:   rd_data = {16'd0, drops};
      ADDR_REPORTS: rd_data = {16'd0, reports};
      ADDR_ID:      rd_data = BLOCK_ID;
      default:      rd_data = '0;
    endcase
  end

endmodule
