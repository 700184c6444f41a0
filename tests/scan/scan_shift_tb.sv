// ============================================================================
// scan_shift_tb.sv  Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int   CHAINS    = 8;
  localparam real  PERIOD_NS = 5.0;
  localparam int   MARGIN    = 16;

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
  // Pattern sources
  // --------------------------------------------------------------------------

  // One xorshift source for each chain, so that two chains swapped or
  // joined never show the same stream.
  logic [31:0] source [CHAINS];

  function automatic logic next_bit(input int chain);
    logic [31:0] value;
    value = source[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    source[chain] = value;
    return value[0];
  endfunction

  function automatic string bits_text(input logic [7:0] value);
    string text;
    text = "";
    for (int chain = CHAINS - 1; chain >= 0; chain--)
      text = {text, value[chain] === 1'b1 ? "1" : value[chain] === 1'b0 ? "0" : "x"};
    return text;
  endfunction

  // --------------------------------------------------------------------------
  // Shift clocks
  // --------------------------------------------------------------------------

  task automatic pulse_core();
    #(PERIOD_NS / 5.0) clk = 1'b1;
    #(PERIOD_NS / 5.0) clk = 1'b0;
  endtask

  task automatic pulse_report();
    #(PERIOD_NS / 5.0) clk_rpt = 1'b1;
    #(PERIOD_NS / 5.0) clk_rpt = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Shift
  // --------------------------------------------------------------------------

  int limit;
  int give_up;
  int length  [CHAINS];
  int stop_at;
  bit done;

  initial begin
    clk           = 1'b0;
    clk_rpt       = 1'b0;
    rst_n         = 1'b1;
    rst_rpt_n     = 1'b1;
    chn_valid     = 1'b0;
    chn_data      = '0;
    chn_last      = 1'b0;
    rpt_ready     = 1'b0;
    sb_slot       = 1'b0;
    sb_report_req = 1'b0;
    scan_en       = 1'b1;
    test_mode     = 1'b1;
    scan_in       = '0;

    limit   = 20000;
    give_up = 10000;
    void'($value$plusargs("limit=%d", limit));
    void'($value$plusargs("give_up=%d", give_up));
    for (int chain = 0; chain < CHAINS; chain++) begin
      source[chain] = 32'h1234_5678 + 32'h0101_0101 * chain;
      length[chain] = -1;
    end

    // The two shift clocks pulse one after the other, in turns. A flop of
    // the other domain on a chain then takes its neighbour's new bit on
    // every second shift, which corrupts the stream whatever its position.
    // Inputs change and outputs are read while both clocks are low.
    #(PERIOD_NS);
    done = 0;
    for (int shift = 0; shift <= limit && !done; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        if (length[chain] < 0 && !$isunknown(scan_out[chain]))
          length[chain] = shift;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = next_bit(chain);
      $display("S %0d %s %s", shift, bits_text(scan_in), bits_text(scan_out));

      // Stop once each chain has shown its whole loaded pattern, or has
      // stayed unknown for longer than any chain can be
      stop_at = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] < 0 && give_up > stop_at)
          stop_at = give_up;
        if (length[chain] >= 0 && 2 * length[chain] + MARGIN > stop_at)
          stop_at = 2 * length[chain] + MARGIN;
      end
      done = shift >= stop_at || shift >= limit;

      if (shift % 2 == 0) begin
        pulse_core();
        pulse_report();
      end else begin
        pulse_report();
        pulse_core();
      end
      #(PERIOD_NS / 5.0);
    end

    // Function mode holds scan_out low
    scan_en   = 1'b0;
    test_mode = 1'b0;
    #(PERIOD_NS);
    $display("F %s", bits_text(scan_out));
    $display("END");
    $finish;
  end

endmodule
