// ============================================================================
// reset_x_tb.sv  Minimum resets of the netlist from an unknown start
// ============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam real CLK_NS = 0.667;
  localparam real RPT_NS = 2.034;

  logic         clk;
  logic         clk_rpt;
  logic         rst_n;
  logic         rst_rpt_n;
  logic         chn_valid;
  wire          chn_ready;
  logic [127:0] chn_data;
  logic         chn_last;
  wire          rpt_valid;
  logic         rpt_ready;
  wire  [63:0]  rpt_data;
  wire          rpt_last;
  logic         sb_slot;
  logic         sb_report_req;
  wire  [7:0]   sb_status;
  logic         scan_en;
  logic         test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  tortona_csi dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .clk_rpt       (clk_rpt),
    .rst_rpt_n     (rst_rpt_n),
    .chn_valid     (chn_valid),
    .chn_ready     (chn_ready),
    .chn_data      (chn_data),
    .chn_last      (chn_last),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last),
    .sb_slot       (sb_slot),
    .sb_report_req (sb_report_req),
    .sb_status     (sb_status),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real rpt_phase_ns;
  real reset_ns;
  real release_ns;
  bit  released;
  int  core_samples;
  int  rpt_samples;

  initial begin
    clk = 1'b0;
    forever begin
      #(CLK_NS / 2.0) clk = 1'b1;
      #(CLK_NS / 2.0) clk = 1'b0;
    end
  end

  initial begin
    clk_rpt      = 1'b0;
    rpt_phase_ns = 0.0;
    void'($value$plusargs("rpt_phase_ns=%f", rpt_phase_ns));
    #(rpt_phase_ns);
    forever begin
      #(RPT_NS / 2.0) clk_rpt = 1'b1;
      #(RPT_NS / 2.0) clk_rpt = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Samples after the release
  // --------------------------------------------------------------------------

  always @(negedge clk)
    if (released) begin
      core_samples++;
      if ($isunknown({chn_ready, sb_status}))
        $display("X %0.3f clk chn_ready=%b sb_status=%b", $realtime, chn_ready, sb_status);
    end

  always @(negedge clk_rpt)
    if (released) begin
      rpt_samples++;
      if ($isunknown({rpt_valid, rpt_last}))
        $display("X %0.3f clk_rpt rpt_valid=%b rpt_last=%b", $realtime, rpt_valid, rpt_last);
    end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    real start_ns;

    rst_n         = 1'b1;
    rst_rpt_n     = 1'b1;
    chn_valid     = 1'b0;
    chn_data      = '0;
    chn_last      = 1'b0;
    rpt_ready     = 1'b1;
    sb_slot       = 1'b0;
    sb_report_req = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;
    released      = 0;
    core_samples  = 0;
    rpt_samples   = 0;

    // 8 clk or 4 clk_rpt cycles, whichever is longer, up to the next 0.1 ns
    reset_ns = CLK_NS * 8.0 > RPT_NS * 4.0 ? CLK_NS * 8.0 : RPT_NS * 4.0;
    reset_ns = $ceil(reset_ns * 10.0 - 0.001) / 10.0;
    start_ns = 5.0;
    void'($value$plusargs("start_ns=%f", start_ns));

    #(start_ns);
    $display("BEFORE %0.3f chn_ready=%b sb_status=%b rpt_valid=%b rpt_last=%b",
             $realtime, chn_ready, sb_status, rpt_valid, rpt_last);
    rst_n     = 1'b0;
    rst_rpt_n = 1'b0;
    #(reset_ns);
    rst_n      = 1'b1;
    rst_rpt_n  = 1'b1;
    release_ns = $realtime;
    released   = 1;
    $display("RELEASE %0.3f after %0.1f ns chn_ready=%b sb_status=%b rpt_valid=%b rpt_last=%b",
             release_ns, reset_ns, chn_ready, sb_status, rpt_valid, rpt_last);

    #(300 * CLK_NS);
    $display("AFTER %0.3f chn_ready=%b sb_status=%b rpt_valid=%b rpt_last=%b",
             $realtime, chn_ready, sb_status, rpt_valid, rpt_last);
    $display("SAMPLES %0d %0d", core_samples, rpt_samples);
    $display("END");
    $finish;
  end

endmodule
