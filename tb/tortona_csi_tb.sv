// ============================================================================
// tortona_csi_tb.sv  Self-checking Tortona-CSI top-level testbench
// ============================================================================

`timescale 1ns/1ps

// Runs (+test=NAME, optional +seed=N)
//   workload    full reports alone, then paced at the minimum interval and
//               at first chance, FIGURE report_interval, report_cycles and
//               report_cycles_first_chance (+interval=N, +beams=N)
//   stalls      valid gaps and rpt_ready backpressure, nine small cases
//   config      r5_config with SCRATCH traffic against reports
//   malformed   malformed and overwrite cases, ERRORS to its limit, sb_status[7],
//               sb_slot drops
//   shapes      r6_single_basis, four_points and regs
//   reset_core  rst_n during a report, abort word, beat at release, rst_n
//               at points of the grid phase at N3 = 13 and 1
//   reset_rpt   rst_rpt_n during a report, reads around its release
//   reset_min   minimum resets, resets across a word crossing
//   rpt_stall   rpt_ready low for 60,000 core cycles, then a full FIFO
//   discard     unrequested reports, DROPS
//   first_edge  beat offered on the falling edge of each reset
//   test_mode   reports with test_mode high and scan_en low

module tortona_csi_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int IN_DEPTH     = 8192;
  localparam int OUT_DEPTH    = 4096;
  localparam int RD_DEPTH     = 1024;
  localparam int REPORT_MAX   = 512;
  localparam int ERROR_PRINTS = 60;

  localparam longint LATENCY_LIMIT = 65000;
  localparam longint MIN_INTERVAL  = 26000;

  localparam logic [3:0] PKT_CHANNEL = 4'd1;
  localparam logic [3:0] PKT_WRITE   = 4'd2;
  localparam logic [3:0] PKT_READ    = 4'd3;

  localparam logic [3:0] WORD_REPORT = 4'd1;
  localparam logic [3:0] WORD_REPLY  = 4'd2;
  localparam logic [3:0] WORD_ABORT  = 4'd15;

  localparam logic [7:0] REG_CONFIG  = 8'h00;
  localparam logic [7:0] REG_SCRATCH = 8'h01;
  localparam logic [7:0] REG_ERRORS  = 8'h04;
  localparam logic [7:0] REG_DROPS   = 8'h05;
  localparam logic [7:0] REG_REPORTS = 8'h06;
  localparam logic [7:0] REG_ID      = 8'h07;

  localparam logic [31:0] CONFIG_RESET = 32'h0000_03F7;
  localparam logic [31:0] ID_VALUE     = 32'h7C51_0001;

  // ==========================================================================
  // Design under test
  // ==========================================================================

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

  // ==========================================================================
  // Run state, messages and random numbers
  // ==========================================================================

  string       test_name;
  int          seed;
  int          errors;
  longint      core_cycle;
  longint      watchdog_cycles;
  int unsigned rng;

  real period_ns;
  real rpt_period_ns;
  real reset_min_ns;
  real rpt_phase_ns;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR cycle %0d: %s", core_cycle, message);
  endtask

  // Monitors that fire every cycle print a few times each
  int monitor_prints [16];

  task automatic monitor_fail(input int monitor, input string message);
    monitor_prints[monitor]++;
    if (monitor_prints[monitor] <= 3)
      fail(message);
    else
      errors++;
  endtask

  task automatic note(input string message);
    $display("NOTE cycle %0d: %s", core_cycle, message);
  endtask

  function automatic string pick(input bit condition, input string yes, input string no);
    return condition ? yes : no;
  endfunction

  function automatic int unsigned random32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic bit chance(input int percent);
    return (random32() % 100) < percent;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ==========================================================================
  // Test vectors
  // ==========================================================================

  logic [131:0] in_mem  [IN_DEPTH];
  logic [67:0]  out_mem [OUT_DEPTH];
  logic [67:0]  rd_mem  [RD_DEPTH];

  string case_name = "";
  int    in_count;
  int    report_count;
  int    rd_count;
  bit    tracker_ok;
  int    report_start  [REPORT_MAX];
  int    report_length [REPORT_MAX];
  int    segment_end   [REPORT_MAX];
  int    beat_report   [IN_DEPTH];
  int    beat_read     [IN_DEPTH];
  bit    case_reads_scratch;

  function automatic bit config_accepted(input logic [31:0] value);
    int n3;
    int mv;
    n3 = int'(value[5:2]);
    mv = int'(value[9:8]) + 1;
    return n3 >= 1 && n3 <= 13 && mv <= n3;
  endfunction

  // Find the beat that completes each report and the beats that ask for a
  // reply, so that expectations can follow accepted beats after a reset or
  // a dropped ingest.
  task automatic scan_case();
    logic [31:0]  staging;
    logic [127:0] data;
    logic [3:0]   kind;
    bit           last;
    bit           in_packet;
    bit           half_open;
    int           half_np;
    int           half_n3;
    int           mask;
    int           point;
    int           length;
    int           beats;
    int           reports;
    int           reads;

    staging            = CONFIG_RESET;
    in_packet          = 0;
    half_open          = 0;
    half_np            = 1;
    half_n3            = 1;
    mask               = 0;
    kind               = '0;
    point              = 0;
    length             = 0;
    beats              = 0;
    reports            = 0;
    reads              = 0;
    case_reads_scratch = 0;

    for (int i = 0; i < in_count; i++) begin
      data           = in_mem[i][127:0];
      last           = in_mem[i][128];
      beat_report[i] = -1;
      beat_read[i]   = -1;

      if (!in_packet) begin
        kind   = data[3:0];
        point  = int'(data[7:4]);
        length = int'(data[23:16]);
        beats  = 0;
        if (kind == PKT_CHANNEL && !half_open) begin
          half_open = 1;
          half_np   = int'(staging[1:0]) + 1;
          half_n3   = int'(staging[5:2]);
        end
        // A good channel header clears its point until the packet ends well
        if (kind == PKT_CHANNEL && !last && point < half_np && length == 16 * half_n3)
          mask &= ~(1 << point);
        if (kind == PKT_READ && last) begin
          beat_read[i] = reads;
          reads++;
          if (data[31:24] == REG_SCRATCH)
            case_reads_scratch = 1;
        end
        if (kind == PKT_WRITE && last && data[31:24] == REG_CONFIG && config_accepted(data[63:32]))
          staging = data[63:32];
      end else begin
        beats++;
      end

      if (last && kind == PKT_CHANNEL && point < half_np && length == 16 * half_n3 && beats == length) begin
        mask |= 1 << point;
        if (mask == (1 << half_np) - 1) begin
          beat_report[i] = reports;
          if (reports < REPORT_MAX)
            segment_end[reports] = i + 1;
          reports++;
          half_open = 0;
          mask      = 0;
        end
      end
      in_packet = !last;
    end

    tracker_ok = reports == report_count && reads == rd_count;
    if (!tracker_ok)
      note($sformatf("%s: ingest tracker finds %0d reports and %0d reads, vectors hold %0d and %0d",
                     case_name, reports, reads, report_count, rd_count));
  endtask

  task automatic load_case(input string name);
    string path;
    int    start;
    bit    ended;

    path = {"tests/cases/", name};
    for (int i = 0; i < IN_DEPTH; i++)
      in_mem[i] = '0;
    for (int i = 0; i < OUT_DEPTH; i++)
      out_mem[i] = '0;
    for (int i = 0; i < RD_DEPTH; i++)
      rd_mem[i] = '0;
    $readmemh({path, ".in.hex"}, in_mem);
    $readmemh({path, ".out.hex"}, out_mem);
    $readmemh({path, ".rd.hex"}, rd_mem);
    case_name = name;

    // input beats
    in_count = -1;
    for (int i = 0; i < IN_DEPTH && in_count < 0; i++)
      if (in_mem[i][131] === 1'b1)
        in_count = i;
    if (in_count < 0) begin
      fail($sformatf("%s.in.hex has no end marker", name));
      in_count = 0;
    end

    // report words, split by rpt_last
    report_count = 0;
    start        = 0;
    ended        = 0;
    for (int i = 0; i < OUT_DEPTH && !ended; i++) begin
      if (out_mem[i][67] === 1'b1) begin
        ended = 1;
        if (start != i)
          fail($sformatf("%s.out.hex ends inside a report", name));
      end else if (out_mem[i][64] === 1'b1 && report_count < REPORT_MAX) begin
        report_start[report_count]  = start;
        report_length[report_count] = i - start + 1;
        report_count++;
        start = i + 1;
      end
    end
    if (!ended)
      fail($sformatf("%s.out.hex has no end marker", name));

    // read replies
    rd_count = -1;
    for (int i = 0; i < RD_DEPTH && rd_count < 0; i++)
      if (rd_mem[i][67] === 1'b1)
        rd_count = i;
    if (rd_count < 0) begin
      fail($sformatf("%s.rd.hex has no end marker", name));
      rd_count = 0;
    end

    scan_case();
    $display("CASE %s: %0d beats, %0d reports, %0d replies", name, in_count, report_count, rd_count);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  int clk_high_ps;
  int clk_low_ps;
  int rpt_high_ps;
  int rpt_low_ps;

  task automatic start_clocks();
    int period_ps;
    int rpt_ps;

    period_ps   = int'(period_ns * 1000.0);
    rpt_ps      = int'(rpt_period_ns * 1000.0);
    clk_high_ps = period_ps / 2;
    clk_low_ps  = period_ps - clk_high_ps;
    rpt_high_ps = rpt_ps / 2;
    rpt_low_ps  = rpt_ps - rpt_high_ps;

    // The report clock starts at a seed-dependent phase so that runs with
    // other seeds meet the crossings at other alignments.
    rpt_phase_ns = real'(random32() % rpt_ps) / 1000.0;

    // Minimum reset length, rounded up to 0.1 ns
    reset_min_ns = period_ns * 8.0;
    if (rpt_period_ns * 4.0 > reset_min_ns)
      reset_min_ns = rpt_period_ns * 4.0;
    reset_min_ns = real'(int'($ceil(reset_min_ns * 10.0 - 0.001))) / 10.0;

    fork
      forever begin
        #(real'(clk_high_ps) / 1000.0) clk = 1'b1;
        #(real'(clk_low_ps) / 1000.0) clk = 1'b0;
      end
      begin
        #(rpt_phase_ns);
        forever begin
          #(real'(rpt_low_ps) / 1000.0) clk_rpt = 1'b1;
          #(real'(rpt_high_ps) / 1000.0) clk_rpt = 1'b0;
        end
      end
    join_none
  endtask

  // Test steps run just after falling clk edges, once the driver has set
  // the pins for the next rising edge, so that their order is fixed.
  task automatic after_negedge();
    @(negedge clk);
    #(0.02);
  endtask

  task automatic wait_clk(input int cycles);
    repeat (cycles)
      after_negedge();
  endtask

  task automatic wait_rpt_clk(input int cycles);
    repeat (cycles) @(negedge clk_rpt);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  real    rst_change_ns;
  real    rst_rpt_change_ns;
  bit     rst_rpt_seen;
  int     core_low_edges;
  int     core_high_edges;
  int     rpt_low_edges;
  int     rpt_high_edges;
  bit     core_started;
  bit     rpt_started;
  int     core_resets;

  task automatic drive_resets(input bit core, input bit rpt, input logic core_value, input logic rpt_value);
    if (core && rst_n !== core_value) begin
      rst_n         = core_value;
      rst_change_ns = $realtime;
      if (core_value == 1'b0)
        core_resets++;
    end
    if (rpt && rst_rpt_n !== rpt_value) begin
      rst_rpt_n         = rpt_value;
      rst_rpt_change_ns = $realtime;
      if (rpt_value == 1'b0)
        rst_rpt_seen = 1;
    end
  endtask

  // Pulse one or both resets from the present time for the given length
  task automatic pulse_resets(input bit core, input bit rpt, input real length_ns);
    drive_resets(core, rpt, 1'b0, 1'b0);
    #(length_ns);
    drive_resets(core, rpt, 1'b1, 1'b1);
  endtask

  always @(posedge clk) begin
    core_cycle++;
    if (rst_n !== 1'b1) begin
      if (core_high_edges != 0)
        core_low_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else if (core_high_edges < 1000000) begin
      core_high_edges++;
    end
    if (core_low_edges >= 5)
      core_started = 1;
    if (core_cycle == watchdog_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d core cycles", test_name, watchdog_cycles));
      finish_run();
    end
  end

  always @(posedge clk_rpt) begin
    if (rst_rpt_n !== 1'b1) begin
      if (rpt_high_edges != 0)
        rpt_low_edges = 0;
      rpt_low_edges++;
      rpt_high_edges = 0;
    end else if (rpt_high_edges < 1000000) begin
      rpt_high_edges++;
    end
    if (rpt_low_edges >= 4)
      rpt_started = 1;
  end

  // ==========================================================================
  // Expectations and checker state
  // ==========================================================================

  typedef struct {
    int          file_reads;
    bit          check;
    logic [63:0] word;
    int          tag;
  } reply_t;

  int          expected_reports [$];
  reply_t      expected_injected [$];
  int          replies_expected;
  int          replies_done;

  bit          packet_open;
  int          packet_report;
  int          packet_words;
  int          packet_mismatches;

  bit          abort_allowed;
  int          aborts;
  int          cuts;
  int          reports_complete;
  int          reports_seen;
  int          replies_seen;
  longint      last_header_cycle;
  longint      worst_latency;
  longint      report_latency [REPORT_MAX];
  bit          show_latency;

  int          rpt_ready_percent;
  bit          rpt_ready_hold_low;
  bit          rpt_fires;
  logic [64:0] rpt_word;

  bit          hold_valid;
  bit          hold_ready;
  logic [64:0] hold_word;

  typedef struct {
    longint cycle;
    int     kind;
    int     generation;
  } status_check_t;

  status_check_t status_q [$];
  bit            status_checks;
  bit            malformed_allowed;

  // ==========================================================================
  // Channel driver
  // ==========================================================================

  typedef struct {
    logic [127:0] data;
    bit           read;
    bit           check;
    bit           restore;
    bit           more;
    logic [31:0]  value;
    int           tag;
  } inject_t;

  inject_t      inject_q [$];
  int           inject_issued;
  int           inject_taken;

  int           feed_next;
  int           feed_stop;
  bit           feed_push;
  int           gap_percent;
  bit           pace_last_beats;
  longint       interval;
  bit           paced;

  bit           offered;
  bit           offer_fires;
  int           offer_index;
  bit           offer_push;
  inject_t      offer_inject;
  bit           offer_mid_packet;
  bit           inject_open;

  bit           accept_in_packet;
  logic [3:0]   accept_kind;
  int           accept_beats;
  longint       accept_cycle;
  longint       beats_taken;
  int           file_reads_taken;
  int           completions;
  longint       last_completion_cycle;
  longint       complete_cycle [REPORT_MAX];
  logic [31:0]  scratch_shadow;

  bit           slot_with_completion;
  int           slot_after_beat;

  // Array work, one run a report, as sb_status[3] shows it
  bit           array_busy_seen;
  int           array_runs;
  longint       array_rise [REPORT_MAX];
  longint       array_fall [REPORT_MAX];
  longint       array_work [REPORT_MAX];

  task automatic driver_flush();
    offered          = 0;
    offer_fires      = 0;
    offer_mid_packet = 0;
    inject_open      = 0;
    accept_in_packet = 0;
    feed_stop        = feed_next;
    inject_q.delete();
    inject_taken     = inject_issued;
    chn_valid        = 1'b0;
    chn_last         = random32() >= 32'h8000_0000;
    chn_data         = {random32(), random32(), random32(), random32()};
  endtask

  task automatic feed(input int first, input int stop, input bit push);
    feed_next = first;
    feed_stop = stop;
    feed_push = push;
  endtask

  // Paced last beats: the beat that completes report k is taken when
  // report k - 1 has exactly `interval` cycles of array work left. The end
  // is predicted from the start seen on sb_status[3] and the length that
  // report k - 1 took alone, and the workload checks it afterwards. A beat
  // offered after a falling edge is taken at the next rising one.
  task automatic completing_beat_may_go(output bit may_go);
    int report;
    may_go = 1;
    report = beat_report[feed_next];
    if (!pace_last_beats || report == 0)
      return;
    may_go = array_runs >= report &&
             core_cycle + 1 >= array_rise[report - 1] + array_work[report - 1] - interval;
  endtask

  // Choose the beat for the next rising edge. Register beats pushed by a
  // test go between packets, and a chosen beat stays until it is taken.
  task automatic select_beat();
    logic [131:0] beat;
    bit           may_go;

    if (inject_q.size() != 0 && (inject_open || !offer_mid_packet)) begin
      offer_inject = inject_q.pop_front();
      if (offer_inject.restore)
        offer_inject.data = register_beat(PKT_WRITE, REG_SCRATCH, scratch_shadow);
      offer_index      = -1;
      offered          = 1;
      chn_data         = offer_inject.data;
      chn_last         = !offer_inject.more;
      inject_open      = offer_inject.more;
      offer_mid_packet = 0;
    end else if (!inject_open && feed_next < feed_stop && !chance(gap_percent)) begin
      may_go = 1;
      if (beat_report[feed_next] >= 0)
        completing_beat_may_go(may_go);
      if (!may_go)
        return;
      beat             = in_mem[feed_next];
      offer_index      = feed_next;
      offer_push       = feed_push;
      offered          = 1;
      chn_data         = beat[127:0];
      chn_last         = beat[128];
      offer_mid_packet = !beat[128];
      feed_next++;
    end
  endtask

  task automatic take_beat();
    logic [127:0] data;
    bit           last;
    int           index;

    beats_taken++;
    accept_cycle = core_cycle;
    data         = chn_data;
    last         = chn_last;

    if (!accept_in_packet) begin
      accept_kind  = data[3:0];
      accept_beats = 0;
    end else begin
      accept_beats++;
    end

    if (offer_index < 0) begin
      inject_taken++;
      if (offer_inject.read)
        push_injected_reply(offer_inject);
    end else begin
      index = offer_index;
      if (!accept_in_packet && accept_kind == PKT_WRITE && last && data[31:24] == REG_SCRATCH)
        scratch_shadow = data[63:32];
      if (beat_read[index] >= 0) begin
        file_reads_taken++;
        if (offer_push)
          replies_expected++;
      end
      if (beat_report[index] >= 0) begin
        completions++;
        last_completion_cycle = core_cycle;
        if (beat_report[index] < REPORT_MAX)
          complete_cycle[beat_report[index]] = core_cycle;
        if (offer_push)
          expected_reports.push_back(beat_report[index]);
        if (show_latency)
          $display("INPUT %s report %0d: last beat at cycle %0d", case_name, beat_report[index], core_cycle);
        schedule_status(core_cycle + 200, 1);
        if (completions == 1)
          schedule_status(core_cycle + 200, 2);
      end
      if (accept_in_packet && accept_kind == PKT_CHANNEL && accept_beats == 12 && status_checks &&
          rst_n === 1'b1 && core_high_edges > 16)
        check_filling();
      if (slot_after_beat == index) begin
        sb_slot         = 1'b1;
        slot_after_beat = -1;
      end
    end
    accept_in_packet = !last;
  endtask

  task automatic track_array();
    if (sb_status[3] === 1'b1 && !array_busy_seen && array_runs < REPORT_MAX) begin
      array_rise[array_runs] = core_cycle;
      array_fall[array_runs] = -1;
      array_runs++;
    end
    if (sb_status[3] !== 1'b1 && array_busy_seen && array_runs > 0)
      array_fall[array_runs - 1] = core_cycle;
    array_busy_seen = sb_status[3] === 1'b1;
  endtask

  always @(negedge clk) begin
    track_array();
    sb_slot = 1'b0;
    if (offer_fires) begin
      take_beat();
      offered     = 0;
      offer_fires = 0;
    end
    if (!offered)
      select_beat();
    if (offered) begin
      chn_valid = 1'b1;
      if (slot_with_completion && offer_index >= 0 && beat_report[offer_index] >= 0 && chn_ready === 1'b1) begin
        sb_slot              = 1'b1;
        slot_with_completion = 0;
      end
    end else begin
      chn_valid = 1'b0;
      chn_last  = random32() >= 32'h8000_0000;
      chn_data  = {random32(), random32(), random32(), random32()};
    end
    offer_fires = offered && chn_ready === 1'b1;
  end

  // Offer a beat now, from a test step just after a falling edge
  task automatic driver_offer_now();
    if (!offered)
      select_beat();
    if (offered)
      chn_valid = 1'b1;
    offer_fires = offered && chn_ready === 1'b1;
  endtask

  // ==========================================================================
  // Register access through the channel port
  // ==========================================================================

  int          capture_tag;
  logic [31:0] capture_value;

  function automatic logic [127:0] register_beat(input logic [3:0] kind, input logic [7:0] address,
                                                 input logic [31:0] value);
    return {64'h0, value, address, 20'h0, kind};
  endfunction

  function automatic logic [63:0] reply_word(input logic [7:0] address, input logic [31:0] value);
    return {value, 20'h0, address, WORD_REPLY};
  endfunction

  task automatic queue_write(input logic [7:0] address, input logic [31:0] value);
    inject_t item;
    item         = '{default: '0};
    item.data    = register_beat(PKT_WRITE, address, value);
    item.tag     = ++inject_issued;
    inject_q.push_back(item);
  endtask

  task automatic queue_restore();
    inject_t item;
    item         = '{default: '0};
    item.restore = 1;
    item.tag     = ++inject_issued;
    inject_q.push_back(item);
  endtask

  task automatic queue_read(input logic [7:0] address, input bit check, input logic [31:0] value);
    inject_t item;
    item       = '{default: '0};
    item.data  = register_beat(PKT_READ, address, 32'h0);
    item.read  = 1;
    item.check = check;
    item.value = value;
    item.tag   = ++inject_issued;
    inject_q.push_back(item);
  endtask

  // A read of two beats is malformed and gets no reply
  task automatic queue_long_read(input logic [7:0] address);
    inject_t item;
    item      = '{default: '0};
    item.data = register_beat(PKT_READ, address, 32'h0);
    item.more = 1;
    item.tag  = ++inject_issued;
    inject_q.push_back(item);
    item      = '{default: '0};
    item.data = {random32(), random32(), random32(), random32()};
    item.tag  = ++inject_issued;
    inject_q.push_back(item);
  endtask

  // Single beats of types 0 and 4 to 15
  task automatic queue_bad_beats(input int count);
    inject_t    item;
    logic [3:0] kind;
    for (int k = 0; k < count; k++) begin
      kind      = 4'(random32() % 13);
      item      = '{default: '0};
      item.data = {random32(), random32(), random32(), random32()};
      item.data[3:0] = kind == 4'd0 ? 4'd0 : kind + 4'd3;
      item.tag  = ++inject_issued;
      inject_q.push_back(item);
    end
  endtask

  task automatic wait_injected(input longint limit);
    longint start;
    start = core_cycle;
    while (inject_taken < inject_issued && core_cycle - start < limit)
      after_negedge();
    if (inject_taken < inject_issued)
      fail($sformatf("register beat not taken within %0d cycles (chn_ready %b)", limit, chn_ready));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] value);
    queue_write(address, value);
    wait_injected(5000);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    int     tag;
    longint start;
    queue_read(address, 0, 32'h0);
    tag   = inject_issued;
    start = core_cycle;
    while (capture_tag != tag && core_cycle - start < 20000)
      after_negedge();
    if (capture_tag != tag)
      fail($sformatf("no reply to the read of register 0x%02h", address));
    value = capture_value;
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] value);
    queue_read(address, 1, value);
    wait_injected(5000);
  endtask

  // ==========================================================================
  // Report checker
  // ==========================================================================

  task automatic push_injected_reply(input inject_t item);
    reply_t reply;
    reply.file_reads = file_reads_taken;
    reply.check  = item.check;
    reply.word   = reply_word(item.data[31:24], item.value);
    reply.tag    = item.tag;
    expected_injected.push_back(reply);
  endtask

  function automatic string word_text(input logic [64:0] word);
    return $sformatf("%0b_%016h", word[64], word[63:0]);
  endfunction

  task automatic receive_reply(input logic [64:0] word);
    reply_t      reply;
    logic [64:0] expected;

    replies_seen++;
    if (expected_injected.size() != 0 && expected_injected[0].file_reads <= replies_done) begin
      reply = expected_injected.pop_front();
      if (reply.check) begin
        expected = {1'b1, reply.word};
        if (word !== expected)
          fail($sformatf("%s: reply to bench read tag %0d: expected %s got %s",
                         test_name, reply.tag, word_text(expected), word_text(word)));
      end else begin
        if (word[31:0] !== reply.word[31:0] || word[64] !== 1'b1)
          fail($sformatf("%s: reply to bench read tag %0d: expected address field %s got %s",
                         test_name, reply.tag, word_text({1'b1, reply.word}), word_text(word)));
        capture_value = word[63:32];
        capture_tag   = reply.tag;
      end
    end else if (replies_done < replies_expected) begin
      expected = rd_mem[replies_done][64:0];
      if (word !== expected)
        fail($sformatf("%s %s: reply %0d: expected %s got %s",
                       test_name, case_name, replies_done, word_text(expected), word_text(word)));
      replies_done++;
    end else begin
      fail($sformatf("%s: unexpected reply %s", test_name, word_text(word)));
    end
  endtask

  task automatic receive_word(input logic [64:0] word);
    logic [64:0] expected;
    longint      latency;
    string       hint;


    if (!packet_open) begin
      case (word[3:0])
        WORD_REPORT: begin
          packet_open        = 1;
          packet_words       = 0;
          packet_mismatches  = 0;
          last_header_cycle  = core_cycle;
          reports_seen++;
          if (expected_reports.size() != 0) begin
            packet_report = expected_reports.pop_front();
          end else begin
            packet_report = -1;
            fail($sformatf("%s: unexpected report, header %s", test_name, word_text(word)));
          end
        end
        WORD_REPLY: begin
          if (word[64] !== 1'b1)
            fail($sformatf("%s: reply word without rpt_last: %s", test_name, word_text(word)));
          receive_reply(word);
          return;
        end
        WORD_ABORT: begin
          fail($sformatf("%s: abort word with no report open: %s", test_name, word_text(word)));
          return;
        end
        default: begin
          fail($sformatf("%s: word of unknown type outside a report: %s", test_name, word_text(word)));
          return;
        end
      endcase
    end

    if (packet_words != 0 && word === {1'b1, 60'h0, WORD_ABORT} && abort_allowed) begin
      aborts++;
      note($sformatf("%s: report %0d aborted after %0d words", case_name, packet_report, packet_words));
      packet_open = 0;
      return;
    end

    if (packet_report >= 0) begin
      if (packet_words >= report_length[packet_report]) begin
        fail($sformatf("%s %s: report %0d: extra word %0d: %s",
                       test_name, case_name, packet_report, packet_words, word_text(word)));
      end else begin
        expected = out_mem[report_start[packet_report] + packet_words][64:0];
        if (word !== expected) begin
          packet_mismatches++;
          hint = pick(word[3:0] == WORD_REPLY && word[64], " (a reply inside the report)", "");
          if (packet_mismatches <= 6)
            fail($sformatf("%s %s: report %0d word %0d: expected %s got %s%s",
                           test_name, case_name, packet_report, packet_words, word_text(expected), word_text(word), hint));
        end
      end
    end
    packet_words++;

    if (word[64] === 1'b1) begin
      if (packet_report >= 0 && packet_words < report_length[packet_report])
        fail($sformatf("%s %s: report %0d ends after %0d of %0d words",
                       test_name, case_name, packet_report, packet_words, report_length[packet_report]));
      if (packet_report >= 0 && packet_report < REPORT_MAX) begin
        reports_complete++;
        latency = core_cycle - complete_cycle[packet_report];
        report_latency[packet_report] = latency;
        if (latency > worst_latency)
          worst_latency = latency;
        if (show_latency)
          $display("LATENCY %s report %0d: %0d cycles", case_name, packet_report, latency);
      end
      packet_open = 0;
    end
  endtask

  // Close a report cut by a report reset, after the reset has ended
  task automatic close_cut();
    if (packet_open) begin
      cuts++;
      note($sformatf("%s: report %0d cut after %0d words", case_name, packet_report, packet_words));
      packet_open = 0;
    end
  endtask

  always @(negedge clk_rpt) begin
    // hold while stalled
    if (rpt_started && rpt_high_edges >= 4 && hold_valid && !hold_ready) begin
      if (rpt_valid !== 1'b1)
        monitor_fail(8, "rpt_valid fell while rpt_ready was low");
      else if ({rpt_last, rpt_data} !== hold_word)
        monitor_fail(9, $sformatf("rpt_data or rpt_last changed while stalled: %s then %s",
                       word_text(hold_word), word_text({rpt_last, rpt_data})));
    end

    // Nothing is taken before the report side has been reset once
    if (rpt_ready_hold_low || !rpt_started)
      rpt_ready = 1'b0;
    else
      rpt_ready = chance(rpt_ready_percent);

    hold_valid = rpt_valid === 1'b1;
    hold_ready = rpt_ready;
    hold_word  = {rpt_last, rpt_data};
    rpt_fires  = rpt_valid === 1'b1 && rpt_ready;
    rpt_word   = {rpt_last, rpt_data};
  end

  always @(posedge clk_rpt) begin
    if (rpt_fires) begin
      rpt_fires = 0;
      receive_word(rpt_word);
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  task automatic schedule_status(input longint cycle, input int kind);
    status_check_t item;
    if (!status_checks)
      return;
    item.cycle      = cycle;
    item.kind       = kind;
    item.generation = core_resets;
    status_q.push_back(item);
  endtask

  task automatic check_filling();
    if (sb_status[0] !== 1'b1 || sb_status[2:1] == 2'b00)
      fail($sformatf("sb_status %08b during a channel packet: bit 0 and bit 1 or 2 must be set", sb_status));
  endtask

  task automatic run_status_checks();
    while (status_q.size() != 0 && status_q[0].cycle <= core_cycle) begin
      if (status_q[0].generation == core_resets && rst_n === 1'b1) begin
        if (status_q[0].kind == 1 && sb_status[2:1] == 2'b00)
          fail($sformatf("sb_status %08b 200 cycles after a report's last beat: no half holds a report", sb_status));
        if (status_q[0].kind == 2 && sb_status[3] !== 1'b1)
          fail($sformatf("sb_status %08b 200 cycles after the first report's last beat: array not busy", sb_status));
      end
      void'(status_q.pop_front());
    end
  endtask

  always @(negedge clk) begin
    real settle_ns;
    settle_ns = 5.0 * rpt_period_ns + 5.0 * period_ns;

    // chn_ready low from the third edge in reset to the second edge after
    // In test mode the reset comes straight from the pin, so the port may
    // take its first beat at the first edge after the release.
    if (core_low_edges >= 3 && core_high_edges <= (test_mode === 1'b1 ? 0 : 2) && chn_ready !== 1'b0)
      monitor_fail(0, $sformatf("chn_ready is %b with the core in reset (%0d edges low, %0d high)",
                     chn_ready, core_low_edges, core_high_edges));

    if (core_started) begin
      if ($isunknown({chn_ready, sb_status}))
        monitor_fail(1, $sformatf("X or Z on core outputs: chn_ready %b sb_status %b", chn_ready, sb_status));
      if (rpt_started && test_mode !== 1'b1 && scan_out !== 8'h00)
        monitor_fail(2, $sformatf("scan_out is %b in function mode", scan_out));
    end

    // core view of the report reset
    if (core_started && rst_n === 1'b1 && core_high_edges >= 8 && rst_rpt_seen &&
        $realtime - rst_rpt_change_ns >= settle_ns && $realtime - rst_change_ns >= settle_ns) begin
      if (rst_rpt_n === 1'b0 && sb_status[6] !== 1'b1)
        monitor_fail(3, $sformatf("sb_status[6] is %b with the report side held in reset", sb_status[6]));
      if (rst_rpt_n === 1'b1 && sb_status[6] !== 1'b0)
        monitor_fail(4, $sformatf("sb_status[6] is %b with the report side out of reset", sb_status[6]));
    end

    if (core_started && rst_n === 1'b1 && core_high_edges >= 4 && !malformed_allowed && sb_status[7] !== 1'b0)
      monitor_fail(5, $sformatf("sb_status[7] is set with no malformed packet sent: %08b", sb_status));

    run_status_checks();
  end

  always @(negedge clk_rpt) begin
    if (rpt_low_edges >= 3 && rpt_high_edges <= (test_mode === 1'b1 ? 0 : 2) && rpt_valid !== 1'b0)
      monitor_fail(6, $sformatf("rpt_valid is %b with the report side in reset (%0d edges low, %0d high)",
                     rpt_valid, rpt_low_edges, rpt_high_edges));
    if (rpt_started && $isunknown({rpt_valid, rpt_last, rpt_data}))
      monitor_fail(7, $sformatf("X or Z on report outputs: rpt_valid %b rpt_last %b rpt_data %h", rpt_valid, rpt_last, rpt_data));
  end

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================

  task automatic clear_expectations();
    expected_reports.delete();
    expected_injected.delete();
    replies_expected = replies_done;
    status_q.delete();
  endtask

  // Both resets from a falling clk edge, released together
  task automatic reset_both(input int cycles);
    after_negedge();
    driver_flush();
    drive_resets(1, 1, 1'b0, 1'b0);
    wait_clk(cycles);
    drive_resets(1, 1, 1'b1, 1'b1);
    wait_clk(6);
    close_cut();
    clear_expectations();
    wait_clk(10);
  endtask

  // Expect every report and reply of the loaded case, in order
  task automatic start_case(input string name);
    load_case(name);
    expected_reports.delete();
    for (int k = 0; k < report_count; k++)
      expected_reports.push_back(k);
    replies_done     = 0;
    replies_expected = rd_count;
    file_reads_taken = 0;
    completions      = 0;
    feed(0, in_count, 0);
  endtask

  // Use the loaded case beat by beat; expectations follow the accepted beats
  task automatic use_case(input string name);
    if (case_name != name)
      load_case(name);
    if (!tracker_ok)
      fail($sformatf("%s: the ingest tracker disagrees with the vectors, segments cannot be used", name));
    expected_reports.delete();
    replies_done     = 0;
    replies_expected = 0;
    file_reads_taken = 0;
    completions      = 0;
  endtask

  function automatic int segment_first(input int report);
    return report == 0 ? 0 : segment_end[report - 1];
  endfunction

  task automatic feed_segment(input int report, input bit push);
    feed(segment_first(report), segment_end[report], push);
  endtask

  function automatic bit quiet();
    return feed_next >= feed_stop && !offered && inject_q.size() == 0 && expected_reports.size() == 0 &&
           expected_injected.size() == 0 && replies_done >= replies_expected && !packet_open;
  endfunction

  task automatic wait_quiet(input longint limit, input string what);
    longint start;
    start = core_cycle;
    while (!quiet() && core_cycle - start < limit)
      after_negedge();
    if (!quiet())
      fail($sformatf("%s: timeout after %0d cycles: %0d beats left, %0d reports and %0d replies outstanding%s",
                     what, limit, feed_stop - feed_next, expected_reports.size() + packet_open,
                     replies_expected - replies_done + expected_injected.size(),
                     packet_open ? $sformatf(", report %0d open at word %0d", packet_report, packet_words) : ""));
    // Start the next step clean, so that its own errors are the ones shown
    if (!quiet()) begin
      driver_flush();
      clear_expectations();
      packet_open = 0;
    end
  endtask

  task automatic wait_completion(input int count, input longint limit);
    longint start;
    start = core_cycle;
    while (completions < count && core_cycle - start < limit)
      after_negedge();
    if (completions < count)
      fail($sformatf("report input not taken within %0d cycles", limit));
  endtask

  task automatic wait_report_words(input int words, input longint limit);
    longint start;
    start = core_cycle;
    while (!(packet_open && packet_words >= words) && core_cycle - start < limit)
      after_negedge();
    if (!(packet_open && packet_words >= words))
      fail($sformatf("no report reached word %0d within %0d cycles", words, limit));
  endtask

  task automatic check_counters(input int reports, input int drops);
    wait_clk(100);
    reg_expect(REG_REPORTS, reports);
    reg_expect(REG_DROPS, drops);
    wait_quiet(5000, "counter reads");
  endtask

  task automatic check_idle(input string what);
    wait_clk(200);
    if (sb_status[5:0] !== 6'b0)
      fail($sformatf("%s: sb_status %08b with nothing in flight", what, sb_status));
  endtask

  task automatic check_dropped(input string what);
    wait_clk(20);
    if (sb_status[3:0] !== 4'b0)
      fail($sformatf("%s: sb_status %08b, the half should have been dropped", what, sb_status));
  endtask

  task automatic check_reset_values();
    reg_expect(REG_CONFIG, CONFIG_RESET);
    reg_expect(REG_SCRATCH, 32'h0);
    reg_expect(REG_ERRORS, 32'h0);
    reg_expect(REG_DROPS, 32'h0);
    reg_expect(REG_REPORTS, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    wait_quiet(5000, "reset values");
  endtask

  // One small report from the loaded case, which must match
  task automatic small_report(input string what);
    feed_segment(0, 1);
    wait_quiet(40000, what);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic start_array_runs();
    array_runs      = 0;
    array_busy_seen = 0;
  endtask

  // The workload back to back after a reset, with or without pacing
  task automatic workload_pass(input bit pace, input string what);
    reset_both(20);
    use_case("workload");
    start_array_runs();
    worst_latency   = 0;
    pace_last_beats = pace;
    feed(0, in_count, 1);
    wait_quiet(2000000, $sformatf("workload %s", what));
    pace_last_beats = 0;
    check_counters(report_count, 0);
  endtask

  // The block is reset before each part, so that every report fills the
  // same half in all of them and its array work can be compared cycle for
  // cycle.
  task automatic test_workload();
    longint left;
    longint work_alone [REPORT_MAX];
    longint interval_worst;
    longint first_worst;
    int     beams;

    watchdog_cycles = 2500000;
    show_latency    = 1;

    // The bench may not look inside the design, so a build at another
    // BEAMS states it with +beams=N. Without it the built setting holds.
    if (!$value$plusargs("beams=%d", beams))
      beams = 1;

    // each report alone
    reset_both(20);
    use_case("workload");
    start_array_runs();
    for (int k = 0; k < report_count; k++) begin
      feed_segment(k, 1);
      wait_quiet(400000, $sformatf("workload report %0d alone", k));
      if (array_runs != k + 1 || array_fall[k] < 0) begin
        fail($sformatf("report %0d alone: %0d array runs seen on sb_status[3], expected %0d",
                       k, array_runs, k + 1));
        return;
      end
      array_work[k] = array_fall[k] - array_rise[k];
      work_alone[k] = array_fall[k] - complete_cycle[k];
      $display("ALONE workload report %0d: last beat at cycle %0d, array from %0d to %0d, array work %0d after the last beat, latency %0d",
               k, complete_cycle[k], array_rise[k], array_fall[k], work_alone[k], report_latency[k]);
    end

    // minimum interval
    if (!$value$plusargs("interval=%d", interval))
      interval = MIN_INTERVAL;
    $display("FIGURE report_interval %0d", interval);

    // An interval longer than a report's whole array work holds for any
    // release, so the last beats then go in as early as they are accepted.
    paced = 1;
    for (int k = 0; k < report_count; k++)
      if (interval >= array_work[k])
        paced = 0;
    if (!paced)
      note($sformatf("the interval of %0d cycles exceeds a report's array work, so the last beats are not held",
                     interval));

    // back to back, each last beat paced by the interval
    workload_pass(paced, "at the interval");
    for (int k = 1; k < report_count; k++) begin
      if (array_runs < k || array_fall[k - 1] < 0) begin
        fail($sformatf("report %0d: the array work of report %0d was not seen", k, k - 1));
        continue;
      end
      left = array_fall[k - 1] - complete_cycle[k];
      $display("RELEASE workload report %0d: last beat at cycle %0d with %0d cycles of report %0d's array work left",
               k, complete_cycle[k], left, k - 1);
      if (array_fall[k - 1] - array_rise[k - 1] != array_work[k - 1])
        fail($sformatf("report %0d: array work took %0d cycles back to back and %0d alone",
                       k - 1, array_fall[k - 1] - array_rise[k - 1], array_work[k - 1]));
      if (paced ? left != interval : left > interval)
        fail($sformatf("report %0d: last beat taken with %0d cycles of array work left, not the interval %0d",
                       k, left, interval));
    end
    interval_worst = worst_latency;
    $display("FIGURE report_cycles %0d", interval_worst);
    if (interval_worst > LATENCY_LIMIT)
      fail($sformatf("report latency %0d cycles at an interval of %0d, over the limit of %0d",
                     interval_worst, interval, LATENCY_LIMIT));

    // back to back, each last beat at its first chance
    if (paced) begin
      workload_pass(0, "at first chance");
      first_worst = worst_latency;
      for (int k = 1; k < report_count && k <= array_runs; k++)
        if (array_fall[k - 1] >= 0)
          $display("FIRST workload report %0d: last beat at cycle %0d with %0d cycles of report %0d's array work left",
                   k, complete_cycle[k], array_fall[k - 1] - complete_cycle[k], k - 1);
    end else begin
      first_worst = interval_worst;
    end
    $display("FIGURE report_cycles_first_chance %0d", first_worst);
    if (beams >= 2 && first_worst > LATENCY_LIMIT)
      fail($sformatf("report latency %0d cycles at first chance at BEAMS %0d, over the limit of %0d",
                     first_worst, beams, LATENCY_LIMIT));
    check_idle("workload");
  endtask

  task automatic test_stalls();
    string names [9];
    names = '{"smallest", "r3_two_points", "r4_bases", "n3_one", "beam_edges", "beam_ties",
              "full_scale", "three_points", "zero_strength"};
    watchdog_cycles   = 400000;
    gap_percent       = 30;
    rpt_ready_percent = 40;
    foreach (names[k]) begin
      reset_both(20);
      start_case(names[k]);
      wait_quiet(200000, names[k]);
      check_counters(report_count, 0);
      check_idle(names[k]);
    end
  endtask

  task automatic test_config();
    bit          traffic;
    int          headers;
    logic [31:0] value;

    watchdog_cycles   = 900000;
    gap_percent       = 10;
    rpt_ready_percent = 50;
    reset_both(20);
    start_case("r5_config");
    traffic = 1;
    headers = 0;
    fork
      begin
        wait_quiet(900000, "r5_config");
        traffic = 0;
      end
      while (traffic) begin
        // SCRATCH write and read, either soon after a report header or at random
        if (reports_seen != headers) begin
          headers = reports_seen;
          wait_rpt_clk(random_range(0, 3));
        end else begin
          wait_clk(random_range(20, 300));
        end
        if (traffic && inject_q.size() == 0) begin
          value = random32();
          queue_write(REG_SCRATCH, value);
          queue_read(REG_SCRATCH, 1, value);
          if (case_reads_scratch)
            queue_restore();
        end
      end
    join
    wait_quiet(20000, "r5_config SCRATCH traffic");
    check_counters(report_count, 0);
    check_idle("r5_config");
  endtask

  // Feeds report k of the overwrite case in two steps. Before its last
  // packet (16 N3 + 1 beats at N3 = 1) the half must still be filling,
  // with the array idle.
  task automatic overwrite_part(input int report, input logic [3:0] status);
    longint start;

    feed(segment_first(report), segment_end[report] - 17, 0);
    start = core_cycle;
    while ((feed_next < feed_stop || offered) && core_cycle - start < 5000)
      after_negedge();
    wait_clk(200);
    if (sb_status[3:0] !== status)
      fail($sformatf("overwrite report %0d: sb_status %08b before the last packet, expected %04b",
                     report, sb_status, status));

    feed(segment_end[report] - 17, report + 1 < report_count ? segment_end[report] : in_count, 0);
    wait_completion(report + 1, 5000);
  endtask

  task automatic wait_reports_left(input int left, input longint limit, input string what);
    longint start;
    start = core_cycle;
    while ((expected_reports.size() > left || packet_open) && core_cycle - start < limit)
      after_negedge();
    if (expected_reports.size() > left || packet_open)
      fail($sformatf("%s: not sent within %0d cycles", what, limit));
  endtask

  // The report waits unsent until one request pulse
  task automatic check_held_report(input string what);
    longint start;
    int     seen;
    int     whole;

    seen  = reports_seen;
    whole = reports_complete;
    start = core_cycle;
    while (sb_status[4] !== 1'b1 && core_cycle - start < 20000)
      after_negedge();
    if (sb_status[4] !== 1'b1)
      fail($sformatf("%s: sb_status %08b, no report waits for a request", what, sb_status));
    wait_clk(200);
    if (reports_seen != seen || packet_open)
      fail($sformatf("%s: a report was sent without a request", what));
    after_negedge();
    sb_report_req = 1'b1;
    after_negedge();
    sb_report_req = 1'b0;
    start = core_cycle;
    while (reports_complete == whole && core_cycle - start < 20000)
      after_negedge();
    if (reports_complete == whole)
      fail($sformatf("%s: no report after the request", what));
  endtask

  task automatic test_malformed();
    logic [31:0] count;
    longint      start;

    watchdog_cycles   = 400000;
    gap_percent       = 10;
    rpt_ready_percent = 70;

    // malformed packets
    status_checks     = 0;
    malformed_allowed = 1;
    reset_both(20);
    start_case("malformed");
    wait_quiet(200000, "malformed");
    wait_clk(20);
    if (sb_status[7] !== 1'b1)
      fail($sformatf("sb_status[7] is %b after the malformed case", sb_status[7]));
    check_idle("malformed");

    // Bad packets over an arrived point. Report 0 is held for a request
    // pulse and the others go out on the held request.
    sb_report_req = 1'b0;
    reset_both(20);
    start_case("overwrite");
    status_checks = 1;
    overwrite_part(0, 4'b0011);
    check_held_report("overwrite report 0");
    sb_report_req = 1'b1;
    overwrite_part(1, 4'b0101);
    wait_reports_left(report_count - 2, 20000, "overwrite report 1");
    overwrite_part(2, 4'b0011);
    wait_reports_left(report_count - 3, 20000, "overwrite report 2");
    overwrite_part(3, 4'b0101);
    wait_quiet(40000, "overwrite");
    check_counters(report_count, 0);
    check_idle("overwrite");
    status_checks = 0;

    // sb_slot inside a channel packet drops the half
    reset_both(20);
    malformed_allowed = 0;
    use_case("r3_two_points");
    status_checks   = 0;
    slot_after_beat = segment_end[0] - 10;
    feed_segment(0, 0);
    wait_quiet(5000, "sb_slot inside a packet");
    check_dropped("sb_slot inside a packet");
    status_checks = 1;
    small_report("report after sb_slot inside a packet");

    // sb_slot between the two packets of one report
    status_checks = 0;
    feed(segment_first(0), segment_end[0] - 17, 0);
    wait_quiet(5000, "first packet before sb_slot");
    after_negedge();
    sb_slot = 1'b1;
    check_dropped("sb_slot between packets");
    status_checks = 1;
    small_report("report after sb_slot between packets");

    // sb_slot with the last beat of a report, then while a report is processed
    slot_with_completion = 1;
    small_report("sb_slot with the last beat");
    if (slot_with_completion)
      fail("the completing beat never met sb_slot");
    slot_with_completion = 0;
    feed_segment(0, 1);
    wait_completion(completions + 1, 5000);
    wait_clk(300);
    after_negedge();
    sb_slot = 1'b1;
    wait_quiet(40000, "sb_slot during processing");
    check_idle("sb_slot");

    // sb_slot while a third report's header waits for a half in the skid
    // buffer. The beats taken before it are parsed first, so the drop
    // takes the half as soon as point 0 starts to fill it, and point 1's
    // packet then fills it again until a second sb_slot.
    feed(segment_first(0), segment_end[1], 1);
    wait_completion(completions + 2, 10000);
    status_checks = 0;
    feed_segment(0, 0);
    start = core_cycle;
    while (!(offered && offer_index >= segment_first(0) + 2 && chn_ready === 1'b0) && core_cycle - start < 20000)
      after_negedge();
    if (chn_ready !== 1'b0)
      fail("the third header never waited for a half");
    wait_clk(3);
    after_negedge();
    sb_slot = 1'b1;
    wait_quiet(40000, "sb_slot behind a waiting header");
    wait_clk(20);
    if (sb_status[0] !== 1'b1)
      fail($sformatf("sb_status %08b: point 1 of the dropped report is not filling a half", sb_status));
    after_negedge();
    sb_slot = 1'b1;
    check_dropped("sb_slot behind a waiting header");
    status_checks = 1;
    small_report("report after sb_slot behind a waiting header");

    // a read of two beats counts once and gets no reply
    malformed_allowed = 1;
    reg_read(REG_ERRORS, count);
    queue_long_read(REG_SCRATCH);
    reg_expect(REG_ERRORS, count + 1);
    wait_quiet(5000, "read of two beats");

    // ERRORS stops at 0xFFFF
    queue_bad_beats(32'hFFFE - (count + 1));
    wait_injected(80000);
    reg_expect(REG_ERRORS, 32'hFFFE);
    queue_bad_beats(3);
    reg_expect(REG_ERRORS, 32'hFFFF);
    wait_quiet(5000, "ERRORS at its limit");
    if (sb_status[7] !== 1'b1)
      fail($sformatf("sb_status[7] is %b after the malformed beats", sb_status[7]));
  endtask

  task automatic test_shapes();
    watchdog_cycles = 900000;
    reset_both(20);
    start_case("r6_single_basis");
    wait_quiet(900000, "r6_single_basis");
    check_counters(report_count, 0);
    check_idle("r6_single_basis");

    reset_both(20);
    start_case("four_points");
    wait_quiet(900000, "four_points");
    check_counters(report_count, 0);
    check_idle("four_points");

    gap_percent       = 20;
    rpt_ready_percent = 70;
    reset_both(20);
    start_case("regs");
    wait_quiet(200000, "regs");
    check_idle("regs");
  endtask

  // Grid phase at the built setting (BEAMS = 1), counted from the cycle
  // that takes a report's last beat: the first pass starts 3 cycles later,
  // and every point takes 16 passes of 24 cycles for each frequency unit.
  localparam int GRID_START  = 3;
  localparam int GRID_PASSES = 16;

  // The reset reaches the logic 3 cycles after rst_n falls. A pass loads
  // the serializer 17 cycles after its last issue, a delay that the
  // specification does not give and that was measured, so SERIAL_WAIT
  // lands the reset 4 cycles into the serializer's 8.
  localparam int RESET_WAIT  = 3;
  localparam int SERIAL_WAIT = 17 + 4 - RESET_WAIT;

  function automatic int grid_cycle(input int n3, input int point, input int pass);
    return GRID_START + (point * GRID_PASSES + pass) * 24 * n3;
  endfunction

  // A strong report of grid_reset is cut by rst_n the given number of
  // cycles after its last beat, and the weaker report after it must match.
  task automatic reset_in_grid(input int report, input int offset, input string where);
    longint start;

    feed_segment(report, 0);
    wait_completion(completions + 1, 20000);
    start = last_completion_cycle;
    while (core_cycle < start + longint'(offset))
      after_negedge();
    if (sb_status[3] !== 1'b1 || sb_status[5:4] !== 2'b00)
      fail($sformatf("sb_status %08b at a reset %s: the array is not in its first phase", sb_status, where));
    drive_resets(1, 0, 1'b0, 1'b1);
    wait_clk(int'($ceil(reset_min_ns / period_ns)));
    drive_resets(1, 0, 1'b1, 1'b1);
    wait_clk(20);
    clear_expectations();
    $display("TRIAL rst_n report %0d offset %0d: %s", report, offset, where);
    feed_segment(report + 1, 1);
    wait_quiet(60000, $sformatf("report %0d after a reset %s", report + 1, where));
  endtask

  task automatic test_reset_core();
    watchdog_cycles   = 100000;
    rpt_ready_percent = 40;
    reset_both(20);
    use_case("r3_two_points");
    feed(0, in_count, 1);
    wait_report_words(4, 40000);

    // Stall first so that the FIFO holds the rest of the report, which
    // the core reset must drop after the held word.
    rpt_ready_hold_low = 1;
    wait_rpt_clk(40);

    // core reset alone while the first report is on rpt_*
    abort_allowed = 1;
    fork
      begin
        wait_rpt_clk(8);
        rpt_ready_hold_low = 0;
      end
    join_none
    after_negedge();
    driver_flush();
    drive_resets(1, 0, 1'b0, 1'b1);
    wait_clk(int'($ceil(reset_min_ns / period_ns)));
    expected_reports.delete();
    status_q.delete();
    drive_resets(1, 0, 1'b1, 1'b1);

    // first beat of the next report offered in the first cycle after release
    feed_segment(0, 1);
    driver_offer_now();
    if (chn_valid !== 1'b1)
      fail("no beat offered at the release of rst_n");
    wait_clk(300);
    if (aborts != 1)
      fail($sformatf("%0d abort words after a core reset during a report, expected 1", aborts));
    abort_allowed = 0;
    wait_quiet(40000, "report after the core reset");
    if (reports_complete != 1)
      fail($sformatf("%0d complete reports after the core reset, expected 1", reports_complete));
    reg_expect(REG_ERRORS, 32'h0);
    small_report("second report after the core reset");
    check_idle("reset_core");

    // rst_n in the grid phase, report 0 at N3 = 13 and report 2 at N3 = 1
    watchdog_cycles   = 600000;
    rpt_ready_percent = 100;
    use_case("grid_reset");
    for (int k = 0; k < 2; k++) begin
      int n3;
      int points;
      n3     = k == 0 ? 13 : 1;
      points = k == 0 ? 2 : 4;
      reset_in_grid(2 * k, grid_cycle(n3, 0, 5) + 12 * n3, "inside pass 5 of point 0");
      reset_in_grid(2 * k, grid_cycle(n3, 0, 8) + SERIAL_WAIT, "while the serializer sends pass 7");
      reset_in_grid(2 * k, grid_cycle(n3, 1, 0) - RESET_WAIT, "at the first issue of point 1");
      reset_in_grid(2 * k, grid_cycle(n3, 1, 0) + SERIAL_WAIT, "while the last metrics of point 0 are sorted");
      reset_in_grid(2 * k, grid_cycle(n3, points, 0) + SERIAL_WAIT, "while the last metrics of the last point are sorted");
    end

    // every second cycle across the change from point 1 to point 2 at N3 = 1
    for (int offset = grid_cycle(1, 2, 0) - 12; offset <= grid_cycle(1, 2, 0) + 28; offset += 2)
      reset_in_grid(2, offset, "around the change to point 2");

    // every report of the case whole
    feed(0, in_count, 1);
    wait_quiet(200000, "grid_reset after the grid resets");
    check_idle("reset_core");
  endtask

  // One read accepted at a planned edge around a report reset. The reset
  // is driven from falling clk edges, so it is asynchronous to clk_rpt.
  task automatic read_across_rpt_reset(input int offset, input bit from_fall, input int trial);
    logic [31:0] value;
    int          reset_edges;
    int          read_edge;
    longint      start;
    int          seen;

    value = 32'h5A00_0000 | (trial << 8) | (offset & 32'hFF);
    reg_write(REG_SCRATCH, value);
    wait_clk(random_range(2, 9));

    reset_edges = int'($ceil(reset_min_ns / period_ns));
    read_edge   = from_fall ? offset : reset_edges + offset;
    seen        = replies_seen;

    after_negedge();
    start = core_cycle;
    fork
      begin
        if (read_edge < 0) begin
          queue_read(REG_SCRATCH, 1, value);
          driver_offer_now();
          wait_clk(-read_edge);
        end
        drive_resets(0, 1, 1'b1, 1'b0);
        wait_clk(reset_edges);
        drive_resets(0, 1, 1'b1, 1'b1);
      end
      if (read_edge >= 0) begin
        wait_clk(read_edge);
        #(0.01);
        queue_read(REG_SCRATCH, 1, value);
        driver_offer_now();
      end
    join
    wait_clk(2);
    if (accept_cycle != start + 1 + (read_edge < 0 ? 64'sd0 : longint'(read_edge)))
      note($sformatf("trial %0d: read taken at edge %0d, planned %0d", trial, accept_cycle - start - 1, read_edge));
    close_cut();
    wait_quiet(3000, $sformatf("reply across a report reset, trial %0d", trial));
    wait_clk(150);
    if (replies_seen - seen != 1)
      fail($sformatf("trial %0d (%s offset %0d): %0d replies to one read", trial, pick(from_fall, "fall", "rise"),
                     offset, replies_seen - seen));
  endtask

  task automatic test_reset_rpt();
    logic [31:0] drops;
    logic [31:0] reports;
    int          trial;

    watchdog_cycles   = 200000;
    rpt_ready_percent = 100;
    reset_both(20);
    use_case("r3_two_points");
    reg_read(REG_DROPS, drops);
    reg_read(REG_REPORTS, reports);

    // report reset alone during the first report, held long enough for sb_status[6]
    feed(0, in_count, 1);
    wait_report_words(3, 40000);
    @(negedge clk_rpt);
    drive_resets(0, 1, 1'b1, 1'b0);
    wait_rpt_clk(30);
    drive_resets(0, 1, 1'b1, 1'b1);
    wait_rpt_clk(4);
    close_cut();
    if (cuts != 1)
      fail($sformatf("%0d reports cut by the report reset, expected 1", cuts));
    wait_quiet(40000, "second report after the report reset");
    if (reports_complete != 1)
      fail($sformatf("%0d complete reports after the report reset, expected 1", reports_complete));
    wait_clk(100);
    reg_expect(REG_DROPS, drops + 1);
    reg_expect(REG_REPORTS, reports + 1);
    wait_quiet(5000, "counters after the report reset");

    // reads in each core cycle from 4 before to 16 after the release
    trial = 0;
    for (int offset = -4; offset <= 16; offset++)
      read_across_rpt_reset(offset, 0, trial++);

    // reads just before the fall, so that the reset meets the reply crossing
    for (int offset = -14; offset <= 0; offset++)
      read_across_rpt_reset(offset, 1, trial++);

    // a reply held on rpt_* when the reset comes
    for (int k = 0; k < 3; k++) begin
      int seen;
      seen = replies_seen;
      rpt_ready_hold_low = 1;
      queue_read(REG_SCRATCH, 0, 32'h0);
      wait_injected(5000);
      for (int wait_count = 0; wait_count < 1000 && rpt_valid !== 1'b1; wait_count++)
        @(negedge clk_rpt);
      if (rpt_valid !== 1'b1)
        fail("no reply presented on rpt_* while rpt_ready was low");
      wait_rpt_clk(k);
      drive_resets(0, 1, 1'b1, 1'b0);
      #(reset_min_ns);
      drive_resets(0, 1, 1'b1, 1'b1);
      wait_rpt_clk(6);
      rpt_ready_hold_low = 0;
      wait_quiet(3000, "reply held through a report reset");
      wait_clk(150);
      if (replies_seen - seen != 1)
        fail($sformatf("held reply %0d: %0d replies to one read", k, replies_seen - seen));
    end

    // both resets, released in one cycle
    reset_both(int'($ceil(reset_min_ns / period_ns)));
    check_reset_values();
    small_report("report after both resets");
    check_idle("reset_rpt");
  endtask

  // A small report is sent and one reset is asserted in a chosen core cycle
  // of its header's crossing. The report may come whole, cut, aborted or not
  // at all, and the next small report must match.
  task automatic reset_in_crossing(input bit core, input int offset);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint      start;
    int          whole;
    int          cut;
    int          aborted;
    string       outcome;

    if (!core)
      reg_read(REG_DROPS, drops_before);
    whole   = reports_complete;
    cut     = cuts;
    aborted = aborts;

    abort_allowed = core;
    completions   = 0;
    feed_segment(0, 1);
    wait_completion(1, 5000);
    start = last_completion_cycle;
    while (core_cycle < start + longint'(offset))
      after_negedge();
    pulse_resets(core, !core, reset_min_ns);
    wait_clk(300);
    close_cut();
    abort_allowed = 0;
    expected_reports.delete();
    if (core)
      clear_expectations();

    if (!core) begin
      reg_read(REG_DROPS, drops_after);
      if (reports_complete != whole && drops_after != drops_before)
        fail($sformatf("offset %0d: the report came complete, but DROPS moved from %0d to %0d",
                       offset, drops_before, drops_after));
      if (reports_complete == whole && drops_after != drops_before + 1)
        fail($sformatf("offset %0d: the report was %s, but DROPS moved from %0d to %0d",
                       offset, pick(cuts != cut, "cut", "dropped"), drops_before, drops_after));
    end
    if (reports_complete != whole)
      outcome = "complete";
    else if (cuts != cut)
      outcome = "cut";
    else if (aborts != aborted)
      outcome = "aborted";
    else
      outcome = "not sent";
    $display("TRIAL %s offset %0d: %s", pick(core, "rst_n", "rst_rpt_n"), offset, outcome);

    small_report($sformatf("report after %s at offset %0d", pick(core, "rst_n", "rst_rpt_n"), offset));
  endtask

  task automatic test_reset_min();
    int span;
    int errors_before;

    watchdog_cycles   = 400000;
    rpt_ready_percent = 100;

    // both at minimum length from the start state
    drive_resets(1, 1, 1'b1, 1'b1);
    wait_clk(10);
    after_negedge();
    pulse_resets(1, 1, reset_min_ns);
    wait_clk(20);
    errors_before = errors;
    check_reset_values();
    use_case("smallest");
    small_report("report after the first minimum reset");

    // A failure here leaves the block stuck, so a long reset lets the
    // later steps give their own verdicts.
    if (errors != errors_before) begin
      note("first minimum reset failed, continuing after a long reset of both");
      reset_both(40);
    end

    // each alone, then both together again
    after_negedge();
    pulse_resets(1, 0, reset_min_ns);
    wait_clk(20);
    clear_expectations();
    small_report("report after a minimum core reset");

    @(negedge clk_rpt);
    pulse_resets(0, 1, reset_min_ns);
    wait_clk(20);
    small_report("report after a minimum report reset");

    @(negedge clk_rpt);
    #(0.3);
    pulse_resets(1, 1, reset_min_ns);
    wait_clk(20);
    clear_expectations();
    small_report("report after both minimum resets");

    // reset in each core cycle of the header's crossing
    span = int'(last_header_cycle - last_completion_cycle);
    $display("CROSSING header %0d cycles after the last beat", span);
    if (span <= 12 || span > 40000) begin
      fail("no small report to time the crossing trials against");
      return;
    end
    for (int offset = span - 12; offset <= span + 1; offset++)
      reset_in_crossing(0, offset);
    for (int offset = span - 12; offset <= span + 1; offset++)
      reset_in_crossing(1, offset);
    check_idle("reset_min");
  endtask

  task automatic test_rpt_stall();
    logic [31:0] drops;
    int          seen;

    watchdog_cycles   = 150000;
    rpt_ready_percent = 100;
    reset_both(20);
    start_case("smallest");
    reg_read(REG_DROPS, drops);
    wait_report_words(1, 40000);
    rpt_ready_hold_low = 1;
    wait_clk(60000);
    if (reports_complete != 0 || expected_reports.size() != report_count - 1)
      fail("reports moved while rpt_ready was low");
    rpt_ready_hold_low = 0;
    wait_quiet(40000, "reports after the stall");
    reg_expect(REG_DROPS, drops);
    check_counters(report_count, 0);

    // With rpt_ready low from the start, a reply and two reports fill the
    // output register and the FIFO, so the third header waits for space
    use_case("smallest");
    seen = reports_seen;
    rpt_ready_hold_low = 1;
    queue_read(REG_SCRATCH, 1, 32'h0);
    feed(0, in_count, 1);
    wait_completion(report_count, 20000);
    wait_clk(12000);
    if (reports_seen != seen)
      fail("a report moved while rpt_ready was low from its first word");
    rpt_ready_hold_low = 0;
    wait_quiet(40000, "reports after a stall from the first word");
    check_counters(2 * report_count, 0);
    check_idle("rpt_stall");
  endtask

  task automatic test_discard();
    logic [31:0] drops;
    longint      start;
    int          seen;
    int          stable;

    watchdog_cycles   = 120000;
    rpt_ready_percent = 100;

    // No request from reset on, since a request is kept for the next report
    sb_report_req = 1'b0;
    reset_both(20);
    use_case("smallest");
    reg_read(REG_DROPS, drops);

    // two reports without a request, then the array idle with one waiting
    feed(segment_first(0), segment_end[1], 1);
    wait_completion(2, 10000);
    start  = core_cycle;
    stable = 0;
    while (stable < 300 && core_cycle - start < 40000) begin
      after_negedge();
      stable = sb_status[3] === 1'b0 && sb_status[4] === 1'b1 ? stable + 1 : 0;
    end
    if (stable < 300)
      fail($sformatf("sb_status %08b: the second report never waited for a request", sb_status));
    if (reports_seen != 0)
      fail("a report was sent without a request");

    // one request sends only the newer report
    void'(expected_reports.pop_front());
    seen = reports_seen;
    after_negedge();
    sb_report_req = 1'b1;
    after_negedge();
    sb_report_req = 1'b0;
    wait_quiet(10000, "newer report after the request");
    wait_clk(3000);
    if (reports_seen - seen != 1)
      fail($sformatf("%0d reports after one request, expected 1", reports_seen - seen));
    if (sb_status[4] !== 1'b0)
      fail($sformatf("sb_status[4] still set after the report was sent: %08b", sb_status));
    reg_expect(REG_DROPS, drops + 1);
    wait_quiet(5000, "DROPS after the discard");

    // a request with nothing ready stays pending
    after_negedge();
    sb_report_req = 1'b1;
    after_negedge();
    sb_report_req = 1'b0;
    wait_clk(50);
    feed_segment(2, 1);
    wait_quiet(40000, "report on a pending request");
    sb_report_req = 1'b1;
    check_idle("discard");
  endtask

  // A reset falls while chn_valid is high, at a chosen beat of a report's
  // input, with the beats still offered until the release.
  task automatic reset_on_beat(input int beat, input bit both);
    logic [31:0] errors_read;

    feed_segment(0, 1);
    while (!(offered && offer_index == beat))
      after_negedge();
    if (chn_valid !== 1'b1)
      fail("chn_valid low at the reset fall");
    drive_resets(1, both, 1'b0, 1'b0);
    wait_clk(int'($ceil(reset_min_ns / period_ns)));
    driver_flush();
    drive_resets(1, both, 1'b1, 1'b1);
    wait_clk(20);
    close_cut();
    clear_expectations();
    small_report($sformatf("report after a reset at beat %0d", beat));
    reg_read(REG_ERRORS, errors_read);
    if (errors_read != 0)
      fail($sformatf("ERRORS reads %0d after a reset at beat %0d", errors_read, beat));
  endtask

  task automatic test_first_edge();
    int beats [6];

    watchdog_cycles   = 150000;
    rpt_ready_percent = 100;
    reset_both(20);
    use_case("smallest");
    beats = '{0, segment_end[0] - 17, segment_end[0] - 16, segment_end[0] - 9, segment_end[0] - 1, 1};
    foreach (beats[k])
      reset_on_beat(beats[k] < 0 ? 0 : beats[k], k % 2 == 1);
    check_idle("first_edge");
  endtask

  // Capture in test mode, where both resets come straight from the pins
  task automatic test_test_mode();
    watchdog_cycles   = 60000;
    rpt_ready_percent = 100;
    test_mode         = 1'b1;
    reset_both(20);
    check_reset_values();
    use_case("smallest");
    small_report("report in test mode");

    after_negedge();
    pulse_resets(1, 0, reset_min_ns);
    wait_clk(20);
    clear_expectations();
    small_report("report after a core reset in test mode");

    @(negedge clk_rpt);
    pulse_resets(0, 1, reset_min_ns);
    wait_clk(20);
    small_report("report after a report reset in test mode");
    check_idle("test_mode");
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in %s", errors, test_name);
    $finish;
  endtask

  initial begin
    clk           = 1'b0;
    clk_rpt       = 1'b0;
    chn_valid     = 1'b0;
    chn_data      = '0;
    chn_last      = 1'b0;
    rpt_ready     = 1'b0;
    sb_slot       = 1'b0;
    sb_report_req = 1'b1;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 8'h00;

    test_name       = "workload";
    seed            = 1;
    errors          = 0;
    core_cycle      = 0;
    watchdog_cycles = 100000;
    period_ns       = 0.667;
    rpt_period_ns   = 2.034;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rng = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (rng == 0)
      rng = 1;
    repeat (8)
      void'(random32());

    // Every run but reset_min starts in reset
    if (test_name == "reset_min") begin
      rst_n     = 1'b1;
      rst_rpt_n = 1'b1;
    end else begin
      rst_n     = 1'b0;
      rst_rpt_n = 1'b0;
      rst_rpt_seen = 1;
    end

    inject_issued         = 0;
    inject_taken          = 0;
    feed_next             = 0;
    feed_stop             = 0;
    feed_push             = 0;
    gap_percent           = 0;
    pace_last_beats       = 0;
    interval              = 0;
    array_busy_seen       = 0;
    array_runs            = 0;
    offered               = 0;
    offer_fires           = 0;
    offer_index           = -1;
    offer_push            = 0;
    offer_mid_packet      = 0;
    inject_open           = 0;
    accept_in_packet      = 0;
    accept_cycle          = 0;
    beats_taken           = 0;
    file_reads_taken      = 0;
    completions           = 0;
    last_completion_cycle = 0;
    scratch_shadow        = 32'h0;
    slot_with_completion  = 0;
    slot_after_beat       = -1;
    capture_tag           = -1;
    capture_value         = 32'h0;
    replies_expected      = 0;
    replies_done          = 0;
    packet_open           = 0;
    packet_report         = -1;
    packet_words          = 0;
    abort_allowed         = 0;
    aborts                = 0;
    cuts                  = 0;
    reports_complete         = 0;
    reports_seen          = 0;
    replies_seen          = 0;
    last_header_cycle     = 0;
    worst_latency         = 0;
    show_latency          = 0;
    rpt_ready_percent     = 100;
    rpt_ready_hold_low    = 0;
    rpt_fires             = 0;
    hold_valid            = 0;
    hold_ready            = 0;
    status_checks         = 1;
    malformed_allowed     = 0;
    core_low_edges        = 0;
    core_high_edges       = 0;
    rpt_low_edges         = 0;
    rpt_high_edges        = 0;
    core_started          = 0;
    rpt_started           = 0;
    core_resets           = 0;
    rst_change_ns         = 0.0;
    rst_rpt_change_ns     = 0.0;
    for (int k = 0; k < REPORT_MAX; k++) begin
      complete_cycle[k] = 0;
      report_latency[k] = 0;
    end
    foreach (monitor_prints[k])
      monitor_prints[k] = 0;

    start_clocks();
    $display("RUN test=%s seed=%0d period_ns=%0.3f rpt_period_ns=%0.3f rpt_phase_ns=%0.3f reset_min_ns=%0.1f",
             test_name, seed, period_ns, rpt_period_ns, rpt_phase_ns, reset_min_ns);

    case (test_name)
      "workload":   test_workload();
      "stalls":     test_stalls();
      "config":     test_config();
      "malformed":  test_malformed();
      "shapes":     test_shapes();
      "reset_core": test_reset_core();
      "reset_rpt":  test_reset_rpt();
      "reset_min":  test_reset_min();
      "rpt_stall":  test_rpt_stall();
      "discard":    test_discard();
      "first_edge": test_first_edge();
      "test_mode":  test_test_mode();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    if (!quiet())
      fail($sformatf("%0d reports and %0d replies still expected at the end",
                     expected_reports.size() + packet_open, replies_expected - replies_done + expected_injected.size()));
    $display("DONE %0d core cycles, %0d beats, %0d reports complete, %0d replies, %0d aborts, %0d cuts",
             core_cycle, beats_taken, reports_complete, replies_seen, aborts, cuts);
    finish_run();
  end

endmodule
