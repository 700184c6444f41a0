// ==========================================================================
// csi_clock_gate.sv  Integrated clock gate around the ASAP7 ICG cell
// ==========================================================================

module csi_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  input  logic force_on,
  output logic gclk
);

  logic enable;

  assign enable = en | force_on;

  // The cell is instantiated rather than inferred so that simulation sees
  // the same latch timing as the netlist.
  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_en),
    .GCLK (gclk)
  );

endmodule
