// ==========================================================================
// csi_sram_256x32.sv  256 x 32 single-port memory wrapper
// ==========================================================================

module csi_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic macro_clk;

  // An idle macro draws most of its power on clock edges, so its clock
  // runs only in cycles that access it. The read data holds in between,
  // as it does with ce low.
  csi_clock_gate u_cg_macro (
    .clk      (clk),
    .en       (ce),
    .test_en  (1'b0),
    .force_on (1'b0),
    .gclk     (macro_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
