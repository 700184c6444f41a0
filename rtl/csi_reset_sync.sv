// ==========================================================================
// csi_reset_sync.sv  Reset synchronizer with port and logic stages
// ==========================================================================

module csi_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_port,
  output logic rst
);

  logic stage1;
  logic stage2;
  logic stage3;
  logic rst_pin;
  logic test_mode_n;

  // Synchronous assertion and release
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // ------------------------------------------------------------------------
  // Scan bypass
  // ------------------------------------------------------------------------

  // Scan takes the reset straight from the pin. The bypass muxes are kit
  // cells, because synthesis built an inferred mux with a redundant term
  // from the pin that function mode's case analysis on test_mode does not
  // cut, so the raw reset reached the logic in the timing graph.
  assign rst_pin     = ~rst_n;
  assign test_mode_n = ~test_mode;

  AO22x1_ASAP7_75t_L u_port_bypass (
    .A1 (test_mode),
    .A2 (rst_pin),
    .B1 (test_mode_n),
    .B2 (stage2),
    .Y  (rst_port)
  );

  AO22x1_ASAP7_75t_L u_logic_bypass (
    .A1 (test_mode),
    .A2 (rst_pin),
    .B1 (test_mode_n),
    .B2 (stage3),
    .Y  (rst)
  );

endmodule
