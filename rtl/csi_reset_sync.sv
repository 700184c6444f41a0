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

  // Synchronous assertion and release
  always_ff @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Scan takes the reset straight from the pin
  assign rst_port = test_mode ? ~rst_n : stage2;
  assign rst      = test_mode ? ~rst_n : stage3;

endmodule
