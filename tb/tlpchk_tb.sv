// ============================================================================
// tlpchk_tb.sv
// Self-checking top-level testbench of tlpchk
// ============================================================================

`timescale 1ns/1ps

module tlpchk_tb;

  // ==========================================================================
  // Limits, register map and run settings
  // ==========================================================================

  localparam int MAX_BEATS      = 4096;
  localparam int MAX_FLITS      = MAX_BEATS / 2;
  localparam int MAX_STIM       = 6144;
  localparam int MAX_ERRORS     = 2048;
  localparam int LOG_ENTRIES    = 256;
  localparam int LANES          = tlpchk_pkg::LANES;
  localparam int LATENCY_LIMIT  = 14;
  localparam int LATENCY_CYCLES = 12;
  localparam int LIMIT_STARTS   = 4;
  localparam int STALL_BEATS    = 96;
  localparam int BEAT_CREDITS   = 106;
  localparam int HEADER_CREDITS = 128;
  localparam int HOLD_FLITS     = 64;
  localparam int PASSED_FLITS   = 4;
  localparam int CREDIT_FLITS   = BEAT_CREDITS / 2;
  localparam int DRAIN_CYCLES   = 4000;
  localparam int PRINT_LIMIT    = 25;
  localparam int ISOLATION_GAP  = 40;
  localparam int LINE_FLITS     = 560;
  localparam int LINE_STEPS     = 24;
  localparam int RESET_HCLK     = 4;
  localparam int RESET_LINK     = 4;
  localparam int DROP_FLITS     = 13;
  localparam int RATE_MARGIN    = 50;
  localparam real HCLK_NS       = 2.5;

  localparam logic [31:0] ADDR_ID              = 32'h000;
  localparam logic [31:0] ADDR_CTRL            = 32'h004;
  localparam logic [31:0] ADDR_TC_MAP          = 32'h008;
  localparam logic [31:0] ADDR_STATUS          = 32'h00C;
  localparam logic [31:0] ADDR_TLP_COUNT       = 32'h010;
  localparam logic [31:0] ADDR_DROP_COUNT      = 32'h014;
  localparam logic [31:0] ADDR_LOST_COUNT      = 32'h018;
  localparam logic [31:0] ADDR_FRAME_ERR_COUNT = 32'h01C;
  localparam logic [31:0] ADDR_OVERFLOW_COUNT  = 32'h020;
  localparam logic [31:0] ADDR_LOG_WR          = 32'h024;
  localparam logic [31:0] ADDR_LOG_RD          = 32'h028;
  localparam logic [31:0] ADDR_TIMESTAMP       = 32'h02C;
  localparam logic [31:0] ADDR_BACKLOG         = 32'h030;
  localparam logic [31:0] ADDR_LOG             = 32'h2000;

  localparam logic [31:0] ID_VALUE   = 32'h544C5043;
  localparam logic [31:0] CTRL_RESET = 32'h0000001F;
  localparam logic [31:0] CTRL_BITS  = 32'h0000071F;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] BUSY   = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ    = 2'b11;

  localparam int STATUS_LOG_FULL     = 0;
  localparam int STATUS_LOG_NONEMPTY = 1;
  localparam int STATUS_OVERFLOW     = 2;
  localparam int STATUS_FRAME_ERR    = 3;
  localparam int STATUS_LOST         = 4;

  localparam int READY_HIGH     = 0;
  localparam int READY_LOW      = 1;
  localparam int READY_RANDOM   = 2;
  localparam int READY_SCHEDULE = 3;

  localparam int GAPS_NONE     = 0;
  localparam int GAPS_RANDOM   = 1;
  localparam int GAPS_LINE     = 2;
  localparam int GAPS_ISOLATED = 3;
  localparam int GAPS_SPLIT    = 4;

  // Start slots of beat 0 for flits of four and five reads in two runs at
  // spacing 3 or 4, each leaving its own split of the earlier starts among the
  // halves, quarters and eighths of the beat below a start
  localparam int PATTERNS = 28;
  localparam logic [31:0] START_PATTERNS [PATTERNS] = '{
    32'h00090448, 32'h00120920, 32'h00241240, 32'h00024124, 32'h00048248, 32'h08100490,
    32'h81004900, 32'h02411200, 32'h09044800, 32'h12092000, 32'h24124000, 32'h48248000,
    32'h02000112, 32'h10089000, 32'h20112000, 32'h40224000, 32'h80490000, 32'h08000449,
    32'h10000924, 32'h20001248, 32'h04000249, 32'h00904900, 32'h01208900, 32'h40002490,
    32'h00482480, 32'h04824800, 32'h09248000, 32'h12490000
  };

  localparam logic [127:0] MASK_BEAT0 = {128{1'b1}};
  localparam logic [127:0] MASK_BEAT1 = {20'h0, {108{1'b1}}};

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic          link_clk      = 1'b0;
  logic          hclk          = 1'b0;
  logic          link_rst_n    = 1'b0;
  logic          hresetn       = 1'b0;
  logic          in_valid      = 1'b0;
  logic          in_flit_start = 1'b0;
  logic [1023:0] in_data       = '0;
  logic [127:0]  in_tlp_mask   = '0;
  logic          eg_ready      = 1'b0;
  logic          ahb_hsel      = 1'b0;
  logic [31:0]   ahb_haddr     = '0;
  logic [1:0]    ahb_htrans    = IDLE;
  logic          ahb_hwrite    = 1'b0;
  logic [2:0]    ahb_hsize     = 3'd2;
  logic [2:0]    ahb_hburst    = 3'd0;
  logic [3:0]    ahb_hprot     = 4'b0011;
  logic          ahb_hmastlock = 1'b0;
  logic [31:0]   ahb_hwdata    = '0;
  logic          hready_low    = 1'b0;
  logic          scan_en       = 1'b0;
  logic [15:0]   scan_in       = '0;

  logic          eg_valid;
  logic [1023:0] eg_data;
  logic [31:0]   eg_dw_valid;
  logic [31:0]   eg_sop;
  logic [31:0]   eg_eop;
  logic [31:0]   eg_drop;
  logic          err_valid;
  logic [4:0]    err_code;
  logic [2:0]    err_lane;
  logic [7:0]    err_index;
  logic          err_lost;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;
  logic [15:0]   scan_out;

  // Single slave on the bus, so its own HREADYOUT closes the loop
  assign ahb_hready = ahb_hreadyout && !hready_low;

  tlpchk dut (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .in_valid      (in_valid),
    .in_flit_start (in_flit_start),
    .in_data       (in_data),
    .in_tlp_mask   (in_tlp_mask),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_dw_valid   (eg_dw_valid),
    .eg_sop        (eg_sop),
    .eg_eop        (eg_eop),
    .eg_drop       (eg_drop),
    .err_valid     (err_valid),
    .err_code      (err_code),
    .err_lane      (err_lane),
    .err_index     (err_index),
    .err_lost      (err_lost),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real link_period_ns = 0.941176;

  initial begin
    if ($value$plusargs("period_ns=%f", link_period_ns)) begin
      if (link_period_ns <= 0.1) link_period_ns = 0.941176;
    end
    forever begin
      #(link_period_ns / 2.0);
      link_clk = ~link_clk;
    end
  end

  always #1.25 hclk = ~hclk;

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string       test_name   = "";
  string       case_root   = "tests/cases";
  int          fail_count  = 0;
  int unsigned rng_state   = 32'h1234_5678;

  // Case files
  logic [1159:0] case_ingress [MAX_BEATS];
  logic [1151:0] case_egress  [MAX_BEATS];
  logic [24:0]   case_errors  [MAX_ERRORS];
  logic [159:0]  case_log     [LOG_ENTRIES];
  logic [31:0]   case_meta    [16];
  string         case_name    = "";

  // Stimulus, one entry a presented beat
  logic [1152:0] stim_beat    [MAX_STIM];
  int            stim_index   [MAX_STIM];
  int            stim_gap     [MAX_STIM];
  int            stim_headers [MAX_STIM];
  int            stim_count   = 0;
  int            stim_pos     = 0;
  int            stim_limit   = 0;
  int            gap_done     = 0;

  // Expected egress, one entry an accepted beat
  logic [1151:0] exp_beat      [MAX_BEATS];
  int            pres_cycle    [MAX_BEATS];
  int            out_cycle     [MAX_BEATS];
  bit            in_tlp_after  [MAX_BEATS];
  int            flit_starts   [MAX_FLITS];
  int            beat_starts   [MAX_BEATS];
  int            rule_out      [MAX_BEATS];
  bit            flit_late     [MAX_FLITS];
  bit            flit_wait     [MAX_FLITS];
  bit            flit_isolated [MAX_FLITS];
  int            exp_count     = 0;
  int            out_count     = 0;
  bit            stream_in_tlp = 1'b0;

  // Expected error reports and log entries
  logic [16:0]   exp_error        [MAX_ERRORS];
  int            exp_error_count  = 0;
  int            err_count        = 0;
  logic [159:0]  exp_log          [LOG_ENTRIES];
  bit            exp_log_valid    [LOG_ENTRIES];
  int            log_report_cycle [LOG_ENTRIES];
  bit            errors_loose     = 1'b0;
  logic [16:0]   loose_report     [64];
  int            loose_count      = 0;

  // Register model
  int unsigned   model_tlps      = 0;
  int unsigned   model_drops     = 0;
  int unsigned   model_lost      = 0;
  int unsigned   model_frame     = 0;
  int unsigned   model_overflow  = 0;
  bit            sticky_overflow = 1'b0;
  bit            sticky_frame    = 1'b0;
  bit            sticky_lost     = 1'b0;
  int            log_wr          = 0;
  int            log_rd          = 0;
  logic [31:0]   cfg_ctrl        = CTRL_RESET;
  logic [31:0]   cfg_tc_map      = 32'h1;

  // Port process controls
  int            cycle               = -1;
  int            link_reset_edges    = 0;
  int            link_release_cycle  = -1;
  int            link_reset_length   = 0;
  bit            link_checks_on      = 1'b0;
  int            reset_left          = 24;
  bit            reset_request       = 1'b0;
  int            reset_delay         = 0;
  int            reset_request_len   = 40;
  int            reset_cycle         = -1;
  bit            reset_garbage       = 1'b1;
  int            in_index            = -1;
  int            real_presented      = 0;
  int            headers_in          = 0;
  int            headers_out         = 0;
  int            last_real_index     = -1;
  int            last_present_cycle  = -1;
  bit            credit_off          = 1'b0;
  int            input_pct           = 100;
  bit            stall_full_rate     = 1'b0;
  bit            stall_rule          = 1'b1;
  int            max_outstanding     = 0;
  int            flits_presented     = 0;
  int            stall_arrivals      = 0;
  int            max_stall_arrivals  = 0;
  int            ready_mode          = READY_HIGH;
  int            ready_pct           = 100;
  int            burst_permille      = 0;
  int            burst_left          = 0;
  bit            sched_level [128];
  int            sched_length [128];
  int            sched_count         = 0;
  int            sched_pos           = 0;
  int            sched_used          = 0;

  // Monitor state
  logic [1151:0] egress_last     = '0;
  bit            egress_held     = 1'b0;
  int            stall_length    = 0;
  bit            stall_on_beat   = 1'b0;
  int            stall_position  = 0;
  bit            stall_seen [3][2];
  bit            line_stalls     = 1'b0;
  bit            line_seen [2][2];
  int            line_gaps       = 0;
  int            line_checked    = 0;
  int            line_short      = 0;
  int            after_left      = 0;
  int            after_length    = 0;
  int            after_position  = 0;
  int            after_first     = 0;
  int            after_cycles    = 0;
  bit            latency_on      = 1'b0;
  bit            latency_checked = 1'b0;
  bit            r5_on           = 1'b0;
  int            max_latency     = 0;
  int            max_r5_latency  = 0;
  int            exact_checked   = 0;
  int            early_beats     = 0;
  int            late_beats      = 0;
  bit            group_latency   = 1'b0;

  // Drop records estimated to wait for the log, one leaving a cycle
  int            queue_left      = 0;
  int            queue_cycle     = 0;
  bit            queue_crowded   = 1'b0;
  bit            beat_crowded [MAX_BEATS];
  int            crowded_beats   = 0;

  // hclk monitor state
  int            hreset_edges  = 0;
  int            hreset_length = 0;
  bit            ahb_checks_on = 1'b0;
  bit            data_phase    = 1'b0;
  bit            error_first   = 1'b0;

  // Built flit, DW k of the flit at flit_dw[k]
  logic [31:0]   flit_dw [64];
  logic [63:0]   flit_sop  = '0;
  logic [63:0]   flit_eop  = '0;
  logic [63:0]   flit_drop = '0;
  int            nop_serial = 0;

  // Built stream, put into flit_dw one DW at a time
  int            stream_fill   = 0;
  int            stream_starts = 0;
  int            stream_serial = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic void fail(string reason);
    fail_count = fail_count + 1;
    if (fail_count <= PRINT_LIMIT) begin
      $display("BENCH FAIL %s (at %0.3f ns, link cycle %0d)", reason, $realtime, cycle);
    end
  endfunction

  // xorshift32, seeded by +seed so that runs repeat
  function automatic int unsigned random_word();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'($unsigned(limit)));
  endfunction

  function automatic int ones(logic [31:0] value);
    int count = 0;
    for (int bit_index = 0; bit_index < 32; bit_index++) count += int'(value[bit_index]);
    return count;
  endfunction

  // Shortest legal resets, four cycles of each clock, in cycles of their own clock
  function automatic int link_reset_minimum();
    int length = int'($ceil(RESET_HCLK * HCLK_NS / link_period_ns));
    return (length > RESET_LINK) ? length : RESET_LINK;
  endfunction

  function automatic int hclk_reset_minimum();
    int length = int'($ceil(RESET_LINK * link_period_ns / HCLK_NS));
    return (length > RESET_HCLK) ? length : RESET_HCLK;
  endfunction

  function automatic logic [31:0] status_model();
    logic [31:0] value = '0;
    int          held  = (log_wr - log_rd) & 9'h1FF;
    value[STATUS_LOG_FULL]     = (held == 256);
    value[STATUS_LOG_NONEMPTY] = (held != 0);
    value[STATUS_OVERFLOW]     = sticky_overflow;
    value[STATUS_FRAME_ERR]    = sticky_frame;
    value[STATUS_LOST]         = sticky_lost;
    return value;
  endfunction

  // ==========================================================================
  // Port process: link_clk monitors and drivers
  // ==========================================================================

  // Expected ready for the next cycle, from the mode set by the run
  function automatic logic next_ready();
    if (ready_mode == READY_HIGH) return 1'b1;
    if (ready_mode == READY_LOW) return 1'b0;
    if (ready_mode == READY_SCHEDULE) begin
      while (sched_pos < sched_count && sched_used >= sched_length[sched_pos]) begin
        sched_pos  = sched_pos + 1;
        sched_used = 0;
      end
      if (sched_pos < sched_count) begin
        sched_used = sched_used + 1;
        return sched_level[sched_pos];
      end
      ready_mode = READY_RANDOM;
    end
    if (burst_left > 0) begin
      burst_left = burst_left - 1;
      return 1'b0;
    end
    if (burst_permille > 0 && random_below(1000) < burst_permille) begin
      burst_left = 19 + random_below(121);
      return 1'b0;
    end
    return random_below(100) < ready_pct;
  endfunction

  // Credit rules of the port, then the input rate of the run
  function automatic bit may_present(logic ready);
    if (!credit_off) begin
      if (stim_index[stim_pos] >= 0) begin
        // Flits from their first ingress beat to their last egress transfer
        if (stim_beat[stim_pos][1152] && flits_presented - out_count / 2 >= CREDIT_FLITS) return 1'b0;
        if (headers_in + stim_headers[stim_pos] - headers_out > HEADER_CREDITS) return 1'b0;
      end
      if (stall_rule && !ready && stall_arrivals >= STALL_BEATS) return 1'b0;
    end
    if (!ready && stall_full_rate) return 1'b1;
    if (input_pct >= 100) return 1'b1;
    return random_below(100) < input_pct;
  endfunction

  function automatic string describe_beat(logic [1151:0] actual, logic [1151:0] expected);
    if (actual[1151:1120] !== expected[1151:1120])
      return $sformatf("eg_dw_valid %h, expected %h", actual[1151:1120], expected[1151:1120]);
    if (actual[1119:1088] !== expected[1119:1088])
      return $sformatf("eg_sop %h, expected %h", actual[1119:1088], expected[1119:1088]);
    if (actual[1087:1056] !== expected[1087:1056])
      return $sformatf("eg_eop %h, expected %h", actual[1087:1056], expected[1087:1056]);
    if (actual[1055:1024] !== expected[1055:1024])
      return $sformatf("eg_drop %h, expected %h", actual[1055:1024], expected[1055:1024]);
    for (int dw = 0; dw < 32; dw++) begin
      if (actual[32*dw +: 32] !== expected[32*dw +: 32])
        return $sformatf("eg_data DW %0d %h, expected %h", dw, actual[32*dw +: 32], expected[32*dw +: 32]);
    end
    return "no difference";
  endfunction

  // The latency rule of section 6.3 holds in a stream in which no beat
  // carries more than one dropped TLP. A beat is taken outside it from a beat
  // with more than one until the records counted from presentation, one
  // leaving a cycle, would all have left the drop queue.
  function automatic void note_presented(int k);
    int drops = ones(exp_beat[k][1119:1088] & exp_beat[k][1055:1024]);
    int empty = queue_cycle + queue_left;
    if (empty <= cycle) begin
      queue_left    = 0;
      queue_crowded = 1'b0;
    end else begin
      queue_left = empty - cycle;
    end
    queue_left  = queue_left + drops;
    queue_cycle = cycle;
    if (drops > 1) queue_crowded = 1'b1;
    beat_crowded[k] = queue_crowded;
  endfunction

  function automatic bit flit_crowded(int flit);
    return beat_crowded[2 * flit] || beat_crowded[2 * flit + 1];
  endfunction

  // Judging cycles of a beat, one for each group of LANES starts
  function automatic int beat_groups(int beat);
    return (beat_starts[beat] > LANES) ? (beat_starts[beat] + LANES - 1) / LANES : 1;
  endfunction

  // Egress cycles that the latency rule gives to the flits first to last,
  // presented back to back behind an idle block with eg_ready high. Each
  // beat takes one judging cycle for each group of LANES starts, not before
  // the cycle in which it is presented, after every group of the beats ahead
  // of it, and a beat 0 not before the cycle before its beat 1. A flit leaves
  // LATENCY_CYCLES after the cycle before its last group, one beat a cycle.
  function automatic void rule_egress(int first, int last);
    int judged = -1000;
    int sent   = -1000;
    int start;
    for (int flit = first; flit <= last; flit++) begin
      for (int beat = 2 * flit; beat <= 2 * flit + 1; beat++) begin
        start = pres_cycle[beat];
        if (beat % 2 == 0 && pres_cycle[beat + 1] - 1 > start) start = pres_cycle[beat + 1] - 1;
        if (judged + 1 > start) start = judged + 1;
        judged = start + beat_groups(beat) - 1;
      end
      rule_out[2 * flit] = judged - 1 + LATENCY_CYCLES;
      if (rule_out[2 * flit] <= sent) rule_out[2 * flit] = sent + 1;
      rule_out[2 * flit + 1] = rule_out[2 * flit] + 1;
      sent = rule_out[2 * flit + 1];
    end
  endfunction

  // Leaving earlier than the rule is counted but harmless
  function automatic void check_rule_egress(int first, int last, string what);
    rule_egress(first, last);
    for (int beat = 2 * first; beat <= 2 * last + 1; beat++) begin
      if (flit_crowded(beat / 2)) continue;
      if (out_cycle[beat] >= 0 && out_cycle[beat] < rule_out[beat]) early_beats = early_beats + 1;
      if (out_cycle[beat] < 0 || out_cycle[beat] > rule_out[beat]) begin
        fail($sformatf("%s: flit %0d beat %0d with %0d and %0d starts in its beats left %0d cycles after it was presented, expected %0d (section 6.3)",
                       what, beat / 2, beat % 2, beat_starts[beat - beat % 2], beat_starts[beat - beat % 2 + 1],
                       out_cycle[beat] - pres_cycle[beat], rule_out[beat] - pres_cycle[beat]));
      end
    end
  endfunction

  // A beat is there to send once it would have left under the 12-cycle
  // rule, counted for a beat 0 from one cycle before its beat 1. A beat
  // outside the rule is never due.
  function automatic bit beat_due(int k);
    int first;
    if (k >= exp_count || pres_cycle[k] < 0) return 1'b0;
    if (flit_crowded(k / 2)) return 1'b0;
    first = pres_cycle[k];
    if (k % 2 == 0) begin
      if (pres_cycle[k + 1] < 0) return 1'b0;
      if (pres_cycle[k + 1] - 1 > first) first = pres_cycle[k + 1] - 1;
    end
    return cycle - first >= LATENCY_CYCLES;
  endfunction

  function automatic void take_egress(logic [1151:0] actual);
    int k = out_count;
    int raw;
    int effective;
    int first;
    out_count = out_count + 1;
    headers_out = headers_out + ones(actual[1119:1088]);
    if (k >= exp_count) begin
      fail($sformatf("egress beat %0d is beyond the %0d expected", k, exp_count));
      return;
    end
    out_cycle[k] = cycle;
    if (actual !== exp_beat[k]) begin
      fail($sformatf("egress beat %0d (flit %0d beat %0d) of %s: %s", k, k / 2, k % 2, case_name,
                     describe_beat(actual, exp_beat[k])));
    end
    if (pres_cycle[k] < 0) begin
      fail($sformatf("egress beat %0d left before it was presented", k));
      return;
    end

    // Latency, raw and from flit completion
    raw = cycle - pres_cycle[k];
    if (latency_on && raw > max_latency) max_latency = raw;
    if (flit_crowded(k / 2)) crowded_beats = crowded_beats + 1;
    if (latency_checked && raw > LATENCY_LIMIT && !flit_crowded(k / 2)) begin
      fail($sformatf("egress beat %0d took %0d cycles, above %0d", k, raw, LATENCY_LIMIT));
    end
    // An isolated flit with back-to-back beats that waits for no later flit,
    // behind no held flit and with eg_ready high, leaves 12 cycles after each
    // beat, and one cycle later for each further group of LANES starts in
    // each of its beats. Leaving earlier is counted but harmless.
    first = 2 * (k / 2);
    if (flit_isolated[k / 2] && ready_mode == READY_HIGH && !flit_wait[k / 2] && (k < 2 || !flit_wait[k / 2 - 1])
        && !flit_crowded(k / 2)
        && pres_cycle[first + 1] == pres_cycle[first] + 1
        && (group_latency || (beat_starts[first] <= LANES && beat_starts[first + 1] <= LANES))) begin
      effective = LATENCY_CYCLES + beat_groups(first) - 1 + beat_groups(first + 1) - 1;
      exact_checked = exact_checked + 1;
      if (raw < effective) early_beats = early_beats + 1;
      if (raw > effective) begin
        late_beats = late_beats + 1;
        fail($sformatf("isolated flit %0d beat %0d with %0d and %0d starts in its beats left %0d cycles after it was presented, expected %0d",
                       k / 2, k % 2, beat_starts[first], beat_starts[first + 1], raw, effective));
      end
    end
    if (r5_on && !flit_late[k / 2] && !flit_crowded(k / 2)) begin
      first = pres_cycle[k];
      if (k % 2 == 0 && k + 1 < exp_count && pres_cycle[k + 1] - 1 > first) first = pres_cycle[k + 1] - 1;
      effective = cycle - first;
      if (effective > max_r5_latency) max_r5_latency = effective;
      if (effective > LATENCY_LIMIT) begin
        fail($sformatf("flit %0d beat %0d left %0d cycles after the flit was complete, above %0d",
                       k / 2, k % 2, effective, LATENCY_LIMIT));
      end
    end
  endfunction

  function automatic void take_error();
    logic [16:0] actual = {err_lost, err_index, err_lane, err_code};
    logic [16:0] expected;
    if (!err_lost) log_report_cycle[err_index] = cycle;
    if (errors_loose) begin
      if (loose_count < 64) loose_report[loose_count] = actual;
      loose_count = loose_count + 1;
      return;
    end
    if (err_count >= exp_error_count) begin
      fail($sformatf("error report %0d (code %h lane %0d index %0d lost %0d) is beyond the %0d expected",
                     err_count, err_code, err_lane, err_index, err_lost, exp_error_count));
    end else begin
      expected = exp_error[err_count];
      if (actual !== expected) begin
        fail($sformatf("error report %0d of %s: code %h lane %0d index %0d lost %0d, expected code %h lane %0d index %0d lost %0d",
                       err_count, case_name, err_code, err_lane, err_index, err_lost,
                       expected[4:0], expected[7:5], expected[15:8], expected[16]));
      end
    end
    err_count = err_count + 1;
  endfunction

  always @(posedge link_clk) begin : port_process
    logic [1151:0] egress_now;
    logic          ready;
    cycle = cycle + 1;
    egress_now = {eg_dw_valid, eg_sop, eg_eop, eg_drop, eg_data};

    // Monitors, on the values sampled at this edge
    if (!link_rst_n) begin
      if (link_reset_edges > 0 && eg_valid) fail("eg_valid is high during link reset");
      if (link_reset_edges > 0 && err_valid) fail("err_valid is high during link reset");
      link_reset_edges = link_reset_edges + 1;
      link_checks_on   = 1'b1;
      egress_held      = 1'b0;
      stall_length     = 0;
    end else begin
      if (link_reset_edges > 0) begin
        link_release_cycle = cycle;
        link_reset_length  = link_reset_edges;
      end
      link_reset_edges = 0;
      if (in_valid && in_index >= 0) begin
        pres_cycle[in_index] = cycle;
        note_presented(in_index);
      end
      if (link_checks_on) begin
        if (egress_held) begin
          if (!eg_valid) begin
            fail($sformatf("eg_valid fell without a transfer at egress beat %0d", out_count));
          end else if (egress_now !== egress_last) begin
            fail($sformatf("egress beat %0d changed while eg_ready was low: %s", out_count,
                           describe_beat(egress_now, egress_last)));
          end
        end
        if (eg_valid && eg_ready) take_egress(egress_now);
        if (err_valid) take_error();

        // Stall coverage by length and by the beat held. At the line rate,
        // with no backlog ahead of the stall, a stall of one or two cycles
        // must be followed by a beat a cycle.
        if (!eg_ready) begin
          if (stall_length == 0) begin
            stall_on_beat  = eg_valid;
            stall_position = out_count % 2;
            after_left     = 0;
          end
          stall_length = stall_length + 1;
        end else begin
          if (stall_length > 0 && stall_on_beat) begin
            stall_seen[(stall_length > 2) ? 2 : stall_length - 1][stall_position] = 1'b1;
            if (line_stalls && stall_length <= 2) begin
              after_left     = 4;
              after_length   = stall_length;
              after_position = stall_position;
              after_first    = out_count - int'(eg_valid);
              after_cycles   = 0;
            end
          end
          stall_length = 0;
          if (after_left > 0) begin
            after_cycles = after_cycles + 1;
            after_left   = after_left - 1;
            if (out_count - after_first < after_cycles && !beat_due(out_count)) begin
              line_short = line_short + 1;
              after_left = 0;
            end else if (out_count - after_first < after_cycles) begin
              fail($sformatf("%0d egress beats in %0d cycles of eg_ready high after a %0d-cycle stall on beat %0d at the line rate, expected %0d (beat %0d held, beat %0d presented at cycle %0d)",
                             out_count - after_first, after_cycles, after_length, after_position, after_cycles,
                             after_first, out_count, pres_cycle[out_count]));
              line_gaps  = line_gaps + 1;
              after_left = 0;
            end else if (after_left == 0) begin
              line_seen[after_length - 1][after_position] = 1'b1;
              line_checked = line_checked + 1;
            end
          end
        end
        egress_held = eg_valid && !eg_ready;
        egress_last = egress_now;
      end
    end

    // Drivers for the next cycle
    ready = next_ready();
    eg_ready <= ready;
    if (ready) stall_arrivals = 0;

    if (reset_delay > 0) begin
      reset_delay = reset_delay - 1;
      if (reset_delay == 0) reset_request = 1'b1;
    end

    if (reset_request) begin
      reset_request = 1'b0;
      reset_left    = reset_request_len;
      reset_cycle   = cycle;
      stim_limit    = stim_pos;
    end

    if (reset_left > 0) begin
      reset_left = reset_left - 1;
      link_rst_n    <= 1'b0;
      in_valid      <= reset_garbage;
      in_flit_start <= ~in_flit_start;
      in_data       <= ~in_data;
      in_tlp_mask   <= ~in_tlp_mask;
      in_index      <= -1;
    end else begin
      link_rst_n <= 1'b1;
      if (stim_pos < stim_limit && gap_done >= stim_gap[stim_pos] && may_present(ready)) begin
        in_valid      <= 1'b1;
        in_flit_start <= stim_beat[stim_pos][1152];
        in_tlp_mask   <= stim_beat[stim_pos][1151:1024];
        in_data       <= stim_beat[stim_pos][1023:0];
        in_index      <= stim_index[stim_pos];
        if (stim_index[stim_pos] >= 0) begin
          real_presented     = real_presented + 1;
          if (stim_beat[stim_pos][1152]) flits_presented = flits_presented + 1;
          if (flits_presented - out_count / 2 > max_outstanding) max_outstanding = flits_presented - out_count / 2;
          headers_in         = headers_in + stim_headers[stim_pos];
          last_real_index    = stim_index[stim_pos];
          last_present_cycle = cycle + 1;
        end
        if (!ready) begin
          stall_arrivals = stall_arrivals + 1;
          if (stall_arrivals > max_stall_arrivals) max_stall_arrivals = stall_arrivals;
        end
        stim_pos = stim_pos + 1;
        gap_done = 0;
      end else begin
        if (stim_pos < stim_limit) gap_done = gap_done + 1;
        // Idle cycles carry changing data, which the block must not take
        in_valid      <= 1'b0;
        in_flit_start <= ~in_flit_start;
        in_data       <= ~in_data;
        in_index      <= -1;
      end
    end
  end

  // ==========================================================================
  // hclk monitor: AHB-Lite response rules
  // ==========================================================================

  always @(posedge hclk) begin : ahb_monitor
    if (!hresetn) begin
      if (hreset_edges > 0 && (!ahb_hreadyout || ahb_hresp)) begin
        fail($sformatf("during hresetn low: ahb_hreadyout %0d ahb_hresp %0d, expected 1 and 0",
                       ahb_hreadyout, ahb_hresp));
      end
      hreset_edges  = hreset_edges + 1;
      ahb_checks_on = 1'b1;
      data_phase    = 1'b0;
      error_first   = 1'b0;
    end else begin
      if (hreset_edges > 0) hreset_length = hreset_edges;
      hreset_edges = 0;
      if (ahb_checks_on) begin
        if (!data_phase && (!ahb_hreadyout || ahb_hresp)) begin
          fail($sformatf("AHB wait state or ERROR without a transfer taken (hreadyout %0d hresp %0d)",
                         ahb_hreadyout, ahb_hresp));
        end
        if (error_first && !(ahb_hresp && ahb_hreadyout)) begin
          fail("AHB ERROR response did not complete in its second cycle with hresp high");
        end
        if (!error_first && ahb_hresp && ahb_hreadyout) begin
          fail("AHB ERROR response without its first cycle (hresp high, hreadyout low)");
        end
        error_first = ahb_hresp && !ahb_hreadyout;
        if (ahb_hreadyout) data_phase = ahb_hsel && ahb_hready && ahb_htrans[1];
      end
    end
  end

  // Reset widths as driven
  real link_fall_ns = 0.0;
  real link_low_ns  = 0.0;
  real hclk_fall_ns = 0.0;
  real hclk_low_ns  = 0.0;

  always @(negedge link_rst_n) link_fall_ns = $realtime;
  always @(posedge link_rst_n) link_low_ns = $realtime - link_fall_ns;
  always @(negedge hresetn) hclk_fall_ns = $realtime;
  always @(posedge hresetn) hclk_low_ns = $realtime - hclk_fall_ns;

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // The master works on falling hclk edges, so that Verilator never races a
  // bench process against the design at the rising edge.
  task automatic align_hclk();
    longint unsigned now = longint'($realtime * 1000.0 + 0.5);
    if (now % 2500 != 0 || hclk) @(negedge hclk);
  endtask

  task automatic ahb_address(bit write, logic [31:0] address, logic [2:0] size, logic [1:0] trans = NONSEQ);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= trans;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= size;
  endtask

  // Address phase taken at the next rising edge, then the data phase until HREADYOUT
  task automatic ahb_complete(logic [31:0] wdata, output logic [31:0] rdata, output bit error);
    int waits = 0;
    @(negedge hclk);
    ahb_hsel    <= 1'b0;
    ahb_htrans  <= IDLE;
    ahb_hwrite  <= 1'b0;
    ahb_hwdata  <= wdata;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
      waits = waits + 1;
      if (waits > 400) begin
        fail($sformatf("AHB transfer to %h never completed", ahb_haddr));
        break;
      end
    end
    rdata = ahb_hrdata;
    error = ahb_hresp;
  endtask

  task automatic serve_read(logic [31:0] address, output logic [31:0] data, output bit error, input logic [2:0] size = 3'd2);
    align_hclk();
    ahb_address(1'b0, address, size);
    ahb_complete(32'h0, data, error);
  endtask

  task automatic serve_write(logic [31:0] address, logic [31:0] data, output bit error, input logic [2:0] size = 3'd2);
    logic [31:0] unused;
    align_hclk();
    ahb_address(1'b1, address, size);
    ahb_complete(data, unused, error);
    model_write(address, data, size, error);
  endtask

  // Register model updates of a completed write
  function automatic void model_write(logic [31:0] address, logic [31:0] data, logic [2:0] size, bit error);
    int value;
    if (error || size != 3'd2) return;
    case (address[13:0])
      ADDR_CTRL[13:0]:            cfg_ctrl = data & CTRL_BITS;
      ADDR_TC_MAP[13:0]:          cfg_tc_map = data & 32'hFF;
      ADDR_STATUS[13:0]: begin
        if (data[STATUS_OVERFLOW])  sticky_overflow = 1'b0;
        if (data[STATUS_FRAME_ERR]) sticky_frame = 1'b0;
        if (data[STATUS_LOST])      sticky_lost = 1'b0;
      end
      ADDR_TLP_COUNT[13:0]:       model_tlps = 0;
      ADDR_DROP_COUNT[13:0]:      model_drops = 0;
      ADDR_LOST_COUNT[13:0]:      model_lost = 0;
      ADDR_FRAME_ERR_COUNT[13:0]: model_frame = 0;
      ADDR_OVERFLOW_COUNT[13:0]:  model_overflow = 0;
      ADDR_LOG_RD[13:0]: begin
        value = int'(data[8:0]);
        if (((log_wr - value) & 9'h1FF) <= 256) log_rd = value;
      end
      default: ;
    endcase
  endfunction

  task automatic serve_check_read(logic [31:0] address, logic [31:0] expected, string what, input logic [31:0] mask = '1,
                            input logic [2:0] size = 3'd2);
    logic [31:0] data;
    bit          error;
    serve_read(address, data, error, size);
    if (error) fail($sformatf("%s: read of %h answered ERROR", what, address));
    else if ((data & mask) !== (expected & mask)) fail($sformatf("%s: read of %h gave %h, expected %h", what, address, data, expected));
  endtask

  task automatic serve_check_write(logic [31:0] address, logic [31:0] data, string what);
    bit error;
    serve_write(address, data, error);
    if (error) fail($sformatf("%s: write of %h to %h answered ERROR", what, data, address));
  endtask

  task automatic serve_error_write(logic [31:0] address, logic [31:0] data, logic [2:0] size, string what);
    bit error;
    serve_write(address, data, error, size);
    if (!error) fail($sformatf("%s: write of size %0d to %h answered OKAY, expected ERROR", what, size, address));
  endtask

  // TIMESTAMP counts link_clk cycles from the end of the last link reset
  task automatic serve_timestamp(string what);
    logic [31:0] data;
    bit          error;
    int          low;
    int          high;
    int          value;
    low = cycle - link_release_cycle;
    serve_read(ADDR_TIMESTAMP, data, error);
    high = cycle - link_release_cycle;
    value = int'(data[15:0]);
    if (error) fail($sformatf("%s: TIMESTAMP read answered ERROR", what));
    else if (data[31:16] != 0) fail($sformatf("%s: TIMESTAMP %h has unused bits set", what, data));
    else if (((value - low + 2) & 16'hFFFF) > ((high - low + 4) & 16'hFFFF)) begin
      fail($sformatf("%s: TIMESTAMP %0d outside link cycles %0d to %0d since the reset", what, value, low, high));
    end
  endtask

  // ==========================================================================
  // Expectations and stimulus
  // ==========================================================================

  function automatic void clear_traffic();
    stim_count      = 0;
    stim_pos        = 0;
    stim_limit      = 0;
    gap_done        = 0;
    exp_count       = 0;
    out_count       = 0;
    exp_error_count = 0;
    err_count       = 0;
    real_presented  = 0;
    flits_presented = 0;
    headers_in      = 0;
    headers_out     = 0;
    last_real_index = -1;
    stream_in_tlp   = 1'b0;
    for (int k = 0; k < MAX_BEATS; k++) begin
      pres_cycle[k] = -1;
      out_cycle[k]  = -1;
      beat_crowded[k] = 1'b0;
    end
  endfunction

  // State of the link_clk domain after its reset
  function automatic void clear_link_model();
    model_tlps      = 0;
    model_drops     = 0;
    model_lost      = 0;
    model_frame     = 0;
    model_overflow  = 0;
    sticky_overflow = 1'b0;
    sticky_frame    = 1'b0;
    sticky_lost     = 1'b0;
    log_wr          = 0;
    log_rd          = 0;
    cfg_ctrl        = CTRL_RESET;
    cfg_tc_map      = 32'h1;
    for (int e = 0; e < LOG_ENTRIES; e++) begin
      exp_log_valid[e]    = 1'b0;
      log_report_cycle[e] = -1;
    end
  endfunction

  function automatic void add_stim(logic [1152:0] beat, int index, int gap);
    if (stim_count >= MAX_STIM) begin
      fail("stimulus array full");
      return;
    end
    stim_beat[stim_count]    = beat;
    stim_index[stim_count]   = index;
    stim_gap[stim_count]     = gap;
    stim_headers[stim_count] = (index >= 0) ? ones(exp_beat[index][1119:1088]) : 0;
    if (index >= 0 && index % 2 == 0) flit_isolated[index / 2] = (gap >= ISOLATION_GAP);
    stim_count = stim_count + 1;
  endfunction

  function automatic bit header_dw0(logic [31:0] dw);
    return dw[7:0] != 8'h00 && dw[7:5] != 3'b100;
  endfunction

  // A start waits for the next flit when the DWs that it is judged on run
  // past DW 58: up to the end of the OHC, or eight DWs when P exceeds 4
  function automatic bit start_waits(logic [2047:0] flit, int start);
    int          prefix = -1;
    int          last;
    logic [31:0] header;
    for (int offset = 0; offset < 5 && prefix < 0; offset++) begin
      if (start + offset > 58) return 1'b1;
      if (header_dw0(flit[32*(start + offset) +: 32])) prefix = offset;
    end
    if (prefix < 0) return start + 7 > 58;
    header = flit[32*(start + prefix) +: 32];
    last = start + prefix + (header[5] ? 4 : 3) + int'(header[8]) + int'(header[9]) + 2 * int'(header[10]) - 1;
    return last > 58;
  endfunction

  function automatic bit flit_waits(logic [2047:0] flit, logic [63:0] sop);
    for (int start = 0; start < 59; start++) begin
      if (sop[start] && start_waits(flit, start)) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic void add_expected_beat(logic [1151:0] beat);
    int flit;
    if (exp_count >= MAX_BEATS) begin
      fail("expected egress array full");
      return;
    end
    exp_beat[exp_count]    = beat;
    beat_starts[exp_count] = ones(beat[1119:1088]);
    for (int dw = 0; dw < 32; dw++) begin
      if (beat[1088 + dw]) stream_in_tlp = 1'b1;
      if (beat[1056 + dw]) stream_in_tlp = 1'b0;
    end
    in_tlp_after[exp_count] = stream_in_tlp;
    flit = exp_count / 2;
    if (exp_count % 2 == 0) begin
      flit_starts[flit] = ones(beat[1119:1088]);
    end else begin
      flit_starts[flit] = flit_starts[flit] + ones(beat[1119:1088]);
      flit_wait[flit] = flit_waits({beat[1023:0], exp_beat[exp_count - 1][1023:0]},
                                   {beat[1119:1088], exp_beat[exp_count - 1][1119:1088]});
      flit_late[flit] = flit_wait[flit] || flit_starts[flit] > LIMIT_STARTS;
    end
    exp_count = exp_count + 1;
  endfunction

  // One drop record as the log will take it
  function automatic void add_expected_record(logic [4:0] code, logic [2:0] lane, logic [159:0] content, bit known);
    int held = (log_wr - log_rd) & 9'h1FF;
    if (exp_error_count >= MAX_ERRORS) begin
      fail("expected error array full");
      return;
    end
    if (held == 256) begin
      exp_error[exp_error_count] = {1'b1, 8'(log_wr), lane, code};
      model_lost  = model_lost + 1;
      sticky_lost = 1'b1;
    end else begin
      exp_error[exp_error_count] = {1'b0, 8'(log_wr), lane, code};
      if (!known) fail($sformatf("case %s holds no log content for drop record %0d", case_name, exp_error_count));
      exp_log[log_wr & 8'hFF]       = content;
      exp_log_valid[log_wr & 8'hFF] = 1'b1;
      log_wr = (log_wr + 1) & 9'h1FF;
    end
    exp_error_count = exp_error_count + 1;
  endfunction

  task automatic load_case(string name);
    string folder;
    case_name = name;
    folder = {case_root, "/", name, "/"};
    for (int k = 0; k < 16; k++) case_meta[k] = '0;
    $readmemh({folder, "meta.hex"}, case_meta);
    $readmemh({folder, "ingress.hex"}, case_ingress);
    $readmemh({folder, "egress.hex"}, case_egress);
    $readmemh({folder, "errors.hex"}, case_errors);
    $readmemh({folder, "log.hex"}, case_log);
    if (case_meta[0] == 0 || case_meta[0] > MAX_BEATS || case_meta[1] != case_meta[0]
        || case_meta[2] > MAX_ERRORS || case_meta[3] > LOG_ENTRIES) begin
      fail($sformatf("case %s is missing or out of range (meta %0d %0d %0d %0d)", name,
                     case_meta[0], case_meta[1], case_meta[2], case_meta[3]));
      case_meta[0] = 0;
    end
  endtask

  // Case report and log entry, with the lane of this build from the TLP number in its flit
  function automatic logic [16:0] case_report(int record);
    logic [24:0] item = case_errors[record];
    return {item[24], item[23:16], 3'(int'(item[12:8]) % LANES), item[4:0]};
  endfunction

  function automatic logic [159:0] case_entry(int entry);
    logic [159:0] item = case_log[entry];
    item[135:133] = 3'(int'(item[148:144]) % LANES);
    item[159:144] = '0;
    return item;
  endfunction

  // Case flit after which the stream is between TLPs and no record waits for the next flit
  function automatic bit case_flit_closed(int flit);
    bit open = 1'b0;
    for (int beat = 0; beat <= 2 * flit + 1; beat++) begin
      for (int dw = 0; dw < 32; dw++) begin
        if (case_egress[beat][1088 + dw]) open = 1'b1;
        if (case_egress[beat][1056 + dw]) open = 1'b0;
      end
    end
    return !open && case_egress[2 * flit + 1][1088 + 16 +: 11] == 0;
  endfunction

  // Line rate is 8 flits in 17 cycles, so one idle cycle ahead of beat 0, or
  // of beat 1, of every eighth flit
  function automatic int gap_before(int policy, int beat);
    if (policy == GAPS_RANDOM) begin
      if (beat % 2 == 0) return (random_below(2) == 0) ? 0 : 1 + random_below(5);
      return (random_below(5) == 0) ? 1 + random_below(3) : 0;
    end
    if (policy == GAPS_LINE) return (beat % 16 == 0 && beat > 0) ? 1 : 0;
    if (policy == GAPS_SPLIT) return (beat % 16 == 1 && beat > 1) ? 1 : 0;
    if (policy == GAPS_ISOLATED) return (beat % 2 == 0) ? ISOLATION_GAP : 0;
    return 0;
  endfunction

  // Case beats first to first + count - 1, with their records
  task automatic serve_append(int first, int count, int policy);
    int record     = 0;
    int stored     = 0;
    int case_tlps  = 0;
    int case_drops = 0;
    int last    = first + count;
    bit compare = (log_wr == 0 && log_rd == 0 && first == 0);
    logic [16:0] report;
    if (case_meta[0] == 0) return;
    if (last > int'(case_meta[0])) last = int'(case_meta[0]);

    // Records of the TLPs that start before the first beat
    for (int beat = 0; beat < first; beat++) begin
      for (int dw = 0; dw < 32; dw++) begin
        if (case_egress[beat][1088 + dw] && case_egress[beat][1024 + dw]) begin
          if (!case_errors[record][24]) stored = stored + 1;
          record = record + 1;
        end
      end
    end

    for (int beat = first; beat < last; beat++) begin
      if (case_ingress[beat][1152] != (beat % 2 == 0)) begin
        fail($sformatf("case %s ingress beat %0d has a wrong flit start", case_name, beat));
      end
      add_expected_beat(case_egress[beat]);
      add_stim(case_ingress[beat][1152:0], exp_count - 1, gap_before(policy, beat));
      for (int dw = 0; dw < 32; dw++) begin
        if (case_egress[beat][1088 + dw]) begin
          model_tlps = model_tlps + 1;
          case_tlps  = case_tlps + 1;
        end
        if (case_egress[beat][1088 + dw] && case_egress[beat][1024 + dw]) begin
          model_drops = model_drops + 1;
          case_drops  = case_drops + 1;
          report = case_report(record);
          add_expected_record(report[4:0], report[7:5], case_entry(stored), !report[16]);
          if (compare && exp_error[exp_error_count - 1] !== report) begin
            fail($sformatf("case %s errors.hex report %0d is %h, the log rules give %h", case_name, record,
                           report, exp_error[exp_error_count - 1]));
          end
          if (!case_errors[record][24]) stored = stored + 1;
          record = record + 1;
        end
      end
    end
    if (first == 0 && last == int'(case_meta[0])) begin
      if (case_tlps != int'(case_meta[6]) || case_drops != int'(case_meta[7])) begin
        fail($sformatf("case %s marks hold %0d TLPs and %0d drops, its meta %0d and %0d", case_name, case_tlps, case_drops,
                       case_meta[6], case_meta[7]));
      end
      model_frame = model_frame + case_meta[8];
      if (case_meta[8] != 0) sticky_frame = 1'b1;
      if (record != int'(case_meta[2])) begin
        fail($sformatf("case %s has %0d drop marks and %0d reports", case_name, record, case_meta[2]));
      end
      if (stored != int'(case_meta[3])) begin
        fail($sformatf("case %s has %0d stored reports and %0d log entries", case_name, stored, case_meta[3]));
      end
    end
  endtask

  // Flit from flit_dw and the marks, with the legal mask
  function automatic void append_built_flit(int gap);
    logic [1023:0] data;
    logic [1151:0] expected;
    for (int beat = 0; beat < 2; beat++) begin
      for (int dw = 0; dw < 32; dw++) data[32*dw +: 32] = flit_dw[32*beat + dw];
      expected = {(beat == 0) ? 32'hFFFF_FFFF : 32'h07FF_FFFF,
                  flit_sop[32*beat +: 32], flit_eop[32*beat +: 32], flit_drop[32*beat +: 32], data};
      for (int dw = 0; dw < 32; dw++) begin
        if (flit_sop[32*beat + dw]) model_tlps = model_tlps + 1;
        if (flit_sop[32*beat + dw] && flit_drop[32*beat + dw]) model_drops = model_drops + 1;
      end
      add_expected_beat(expected);
      add_stim({beat == 0, (beat == 0) ? MASK_BEAT0 : MASK_BEAT1, data}, exp_count - 1, (beat == 0) ? gap : 0);
    end
  endfunction

  // NOP flit, numbered in its DLP bytes
  function automatic void append_nop_flit(int gap);
    for (int dw = 0; dw < 64; dw++) flit_dw[dw] = '0;
    nop_serial = nop_serial + 1;
    for (int dw = 59; dw < 64; dw++) flit_dw[dw] = {8'hD0 + 8'(dw), 24'(nop_serial)};
    flit_sop  = '0;
    flit_eop  = '0;
    flit_drop = '0;
    append_built_flit(gap);
  endfunction

  // NOP flit that the block discards, so no egress beat is expected for it
  function automatic void append_lost_nop_flit(int gap);
    logic [1023:0] data;
    int          dw;
    nop_serial = nop_serial + 1;
    for (int beat = 0; beat < 2; beat++) begin
      for (int k = 0; k < 32; k++) begin
        dw = 32 * beat + k;
        data[32*k +: 32] = (dw < 59) ? 32'h0 : {8'hD0 + 8'(dw), 24'(nop_serial)};
      end
      add_stim({beat == 0, (beat == 0) ? MASK_BEAT0 : MASK_BEAT1, data}, -1, (beat == 0) ? gap : 0);
    end
  endfunction

  // Memory reads, 32-bit address, at DWs 0, 3, 6 and on, with NOPs after them
  function automatic logic [31:0] mrd_dw(int tlp, int word, int serial, int tc);
    case (word)
      0:       return {8'h01, 8'h00, 3'(tc), 5'h00, 8'h03};
      1:       return {8'(tlp), 8'hC3, 8'(serial), 8'h5A};
      default: return {8'h00, 8'h10, 8'(serial), 8'h80 | 8'(tlp)};
    endcase
  endfunction

  // Word 3 is zero for the 3-DW header base
  function automatic logic [159:0] mrd_record(int tlp, int serial, int tc, logic [4:0] code);
    return {16'h0, 5'h0, 3'h0, 3'(tlp % LANES), code,
            32'h0, mrd_dw(tlp, 2, serial, tc), mrd_dw(tlp, 1, serial, tc), mrd_dw(tlp, 0, serial, tc)};
  endfunction

  function automatic logic [4:0] mrd_code(int tc);
    return (cfg_tc_map[tc] || !cfg_ctrl[3]) ? 5'h00 : 5'h08;
  endfunction

  function automatic void append_mrd_flit(int count, int serial, int tc, bit records, int gap = 0);
    logic [4:0] code = mrd_code(tc);
    for (int dw = 0; dw < 64; dw++) flit_dw[dw] = '0;
    for (int dw = 59; dw < 64; dw++) flit_dw[dw] = {8'hE0 + 8'(dw), 24'(serial)};
    flit_sop  = '0;
    flit_eop  = '0;
    flit_drop = '0;
    for (int tlp = 0; tlp < count; tlp++) begin
      for (int word = 0; word < 3; word++) flit_dw[3*tlp + word] = mrd_dw(tlp, word, serial, tc);
      flit_sop[3*tlp]     = 1'b1;
      flit_eop[3*tlp + 2] = 1'b1;
      for (int word = 0; word < 3; word++) flit_drop[3*tlp + word] = (code != 0);
    end
    append_built_flit(gap);
    if (records && code != 0) begin
      for (int tlp = 0; tlp < count; tlp++) add_expected_record(code, 3'(tlp % LANES), mrd_record(tlp, serial, tc, code), 1'b1);
    end
  endfunction

  // Flit of three-DW reads at the start slots of beat 0, NOPs elsewhere, with
  // every other read on TC 7, from the first or the second
  function automatic void append_pattern_flit(logic [31:0] starts, int serial, int odd, int gap);
    int          tlp = 0;
    int          tc;
    logic [4:0]  codes [32];
    int          tcs [32];
    for (int dw = 0; dw < 64; dw++) flit_dw[dw] = '0;
    for (int dw = 59; dw < 64; dw++) flit_dw[dw] = {8'hB0 + 8'(dw), 24'(serial)};
    flit_sop  = '0;
    flit_eop  = '0;
    flit_drop = '0;
    for (int slot = 0; slot < 32; slot++) begin
      if (!starts[slot]) continue;
      tc          = (tlp % 2 == odd) ? 7 : 0;
      codes[tlp]  = mrd_code(tc);
      tcs[tlp]    = tc;
      for (int word = 0; word < 3; word++) begin
        flit_dw[slot + word]   = mrd_dw(tlp, word, serial, tc);
        flit_drop[slot + word] = (codes[tlp] != 0);
      end
      flit_sop[slot]     = 1'b1;
      flit_eop[slot + 2] = 1'b1;
      tlp++;
    end
    append_built_flit(gap);
    for (int index = 0; index < tlp; index++) begin
      if (codes[index] != 0) add_expected_record(codes[index], 3'(index % LANES), mrd_record(index, serial, tcs[index], codes[index]), 1'b1);
    end
  endfunction

  // Flit of count TLPs that each fail one rule, in turn the TC map, the 4 KB
  // boundary, the byte enables and the prefix order, from rule first on
  function automatic void append_rule_flit(int count, int serial, int first, int gap);
    logic [31:0]  dws [5];
    logic [4:0]   code;
    logic [4:0]   codes [8];
    logic [159:0] records [8];
    int           kind;
    int           size;
    int           prefix;
    int           fill = 0;
    for (int dw = 0; dw < 64; dw++) flit_dw[dw] = '0;
    for (int dw = 59; dw < 64; dw++) flit_dw[dw] = {8'hF0 + 8'(dw), 24'(serial)};
    flit_sop  = '0;
    flit_eop  = '0;
    flit_drop = '0;
    for (int tlp = 0; tlp < count; tlp++) begin
      kind   = (first + tlp) % 4;
      prefix = (kind == 3) ? 2 : 0;
      size   = (kind == 2) ? 4 : 3;
      if (kind == 3) begin
        dws[0] = {8'(serial), 8'(tlp), 8'h00, 8'h91};
        dws[1] = {8'(serial), 8'(tlp), 8'h00, 8'h82};
      end
      dws[prefix]     = {(kind == 1 || kind == 2) ? 8'h02 : 8'h01, 8'h00, (kind == 0) ? 3'd7 : 3'd0,
                         (kind == 2) ? 5'h01 : 5'h00, 8'h03};
      dws[prefix + 1] = {8'(tlp), 8'hC5, 8'(serial), 8'h5B};
      dws[prefix + 2] = (kind == 1) ? {8'hFC, 8'h1F, 8'(serial), 8'h80 | 8'(tlp)} : {8'h00, 8'h10, 8'(serial), 8'h80 | 8'(tlp)};
      if (kind == 2) dws[3] = {8'hF0, 8'h00, 8'(serial), 8'(tlp)};
      case (kind)
        0:       code = cfg_tc_map[7] ? 5'h00 : 5'h08;
        1:       code = 5'h04;
        2:       code = 5'h02;
        default: code = 5'h10;
      endcase
      code = code & cfg_ctrl[4:0];
      for (int dw = 0; dw < prefix + size; dw++) begin
        flit_dw[fill + dw]   = dws[dw];
        flit_drop[fill + dw] = (code != 0);
      end
      flit_sop[fill]                     = 1'b1;
      flit_eop[fill + prefix + size - 1] = 1'b1;
      codes[tlp]   = code;
      records[tlp] = {16'h0, 5'h0, 3'(prefix), 3'(tlp % LANES), code, 32'h0, dws[prefix + 2], dws[prefix + 1], dws[prefix]};
      fill = fill + prefix + size;
    end
    append_built_flit(gap);
    for (int tlp = 0; tlp < count; tlp++) begin
      if (codes[tlp] != 0) add_expected_record(codes[tlp], 3'(tlp % LANES), records[tlp], 1'b1);
    end
  endfunction

  // Flits of one to four reads with an idle input cycle ahead of beat split
  // of every period-th flit, and TC 7 reads in one flit of sixteen
  function automatic void append_read_flits(int flits, int serial, int period, int split);
    int first;
    for (int flit = 0; flit < flits; flit++) begin
      first = stim_count;
      append_mrd_flit(1 + (flit * 5) % 4, serial + flit, (flit % 16 == 5) ? 7 : 0, 1'b1);
      if (flit % period == 0 && flit > 0) stim_gap[first + split] = 1;
    end
  endfunction

  // Stream DW into the built flit, and the flit out with its DLP DWs once full
  function automatic void stream_put(logic [31:0] data, bit start, bit last, bit drop);
    if (stream_fill == 0) begin
      flit_sop  = '0;
      flit_eop  = '0;
      flit_drop = '0;
    end
    flit_dw[stream_fill]   = data;
    flit_sop[stream_fill]  = start;
    flit_eop[stream_fill]  = last;
    flit_drop[stream_fill] = drop;
    if (start) stream_starts = stream_starts + 1;
    stream_fill = stream_fill + 1;
    if (stream_fill == 59) begin
      for (int dw = 59; dw < 64; dw++) flit_dw[dw] = {8'hC0 + 8'(dw), 24'(exp_count / 2)};
      append_built_flit(0);
      stream_fill   = 0;
      stream_starts = 0;
    end
  endfunction

  // Memory write of payload DWs from the fill position, or a read when payload
  // is 0. Lead 1 puts a NOP ahead of its start, lead 2 a local prefix at it.
  function automatic void stream_tlp(bit four, int payload, int tc, int lead);
    logic [31:0] header [4];
    logic [31:0] address;
    logic [4:0]  code   = '0;
    int          base   = four ? 4 : 3;
    int          length = (payload == 0) ? 1 : payload;
    int          mps    = (cfg_ctrl[10:8] > 5) ? 1024 : 32 << cfg_ctrl[10:8];
    int          lane;
    stream_serial = stream_serial + 1;
    address   = {8'h00, 8'h10, 8'(stream_serial), 8'hA0};
    header[0] = {8'(length), 6'h0, 2'(length >> 8), 3'(tc), 5'h00,
                 (payload == 0) ? (four ? 8'h20 : 8'h03) : (four ? 8'h60 : 8'h40)};
    header[1] = {8'(stream_serial), 8'hC3, 8'(stream_serial >> 8), 8'h5A};
    header[2] = four ? {8'(stream_serial), 24'h000001} : address;
    header[3] = four ? address : 32'h0;
    if (payload > mps) code[0] = cfg_ctrl[0];
    if (!cfg_tc_map[tc]) code[3] = cfg_ctrl[3];

    if (lead == 1) stream_put(32'h0, 1'b0, 1'b0, 1'b0);
    lane = stream_starts % LANES;
    if (lead == 2) stream_put({8'(stream_serial), 16'h0, 8'h80}, 1'b1, 1'b0, code != 0);
    for (int word = 0; word < base + payload; word++) begin
      stream_put((word < base) ? header[word] : {8'(stream_serial), 16'(word), 8'h6B},
                 lead != 2 && word == 0, word == base + payload - 1, code != 0);
    end
    if (code != 0) begin
      add_expected_record(code, 3'(lane), {16'h0, 5'h0, 3'(lead == 2), 3'(lane), code, header[3], header[2], header[1], header[0]},
                          1'b1);
    end
  endfunction

  // TLP from the fill position to the given search position, a read of three
  // DWs or a write, into the next flit when fewer than three DWs are left
  function automatic void stream_reach(int position);
    int distance = (position - stream_fill + 59) % 59;
    if (distance == 0) return;
    if (distance < 3) distance = distance + 59;
    stream_tlp(1'b0, distance - 3, 0, 0);
  endfunction

  // For every search position, five writes found there as the last TLP of a
  // flit, whose ends (from DW 0 of that flit) have bit 6, 7, 8, 9 and 10 set in
  // turn. Each end lands where the next write is found, directly or through a
  // read of three DWs, so where each write is found follows from the count
  // carried before it. Where no end with the bit set lands there, the longest
  // write is taken.
  function automatic void append_carried_ends();
    bit four;
    int base;
    int lead;
    int header;
    int target;
    int tlp_end;
    int payload;
    for (int position = 0; position < 59; position++) begin
      for (int top = 6; top <= 10; top++) begin
        stream_reach(position);
        four   = top % 2;
        base   = 3 + int'(four);
        lead   = (position < 58) ? (position + top) % 3 : 0;
        header = position + int'(lead != 0);
        target = (top < 10) ? position : position + 1;
        if (four) target = target - 3;
        target  = (target + 59) % 59;
        tlp_end = -1;
        for (int candidate = 1 << top; candidate < 2 << top && tlp_end < 0; candidate++) begin
          payload = candidate - header - base;
          if (candidate % 59 == target && payload >= 1 && payload <= 1024) tlp_end = candidate;
        end
        if (tlp_end < 0) begin
          tlp_end = header + base + 1024;
          if (tlp_end >= 2 << top) tlp_end = (2 << top) - 1;
        end
        // One write a position on TC 7, which the spanning TC_MAP leaves unmapped
        stream_tlp(four, tlp_end - header - base, (position % 5 == top - 6) ? 7 : position % 2, lead);
      end
    end
    while (stream_fill != 0) stream_put(32'h0, 1'b0, 1'b0, 1'b0);
  endfunction

  // Random short TLPs from the fill position for about count flits: reads of
  // three and four DWs and writes of one to three DWs, or of up to 40 in mix
  // 1, some behind a NOP or a local prefix, on TC 0, 1 or 7. Beats carry up
  // to ten starts in any slots. At most one TLP that starts in a beat is
  // dropped, so that the stream stays within the latency rule of section 6.3.
  task automatic serve_short(int flits, int mix);
    int last      = exp_count + 2 * flits;
    int drop_beat = -1;
    int payload;
    int tc;
    int lead;
    int start;
    int beat;
    int mps;
    while (exp_count < last) begin
      payload = (random_below(10) < 6) ? 0 : 1 + random_below((mix == 0) ? 3 : 40);
      tc      = (random_below(2) == 0) ? 0 : ((random_below(2) == 0) ? 1 : 7);
      lead    = random_below(8);
      lead    = (lead < 2) ? lead + 1 : 0;
      start   = stream_fill + int'(lead == 1);
      beat    = exp_count + ((start >= 59) ? 2 : int'(start >= 32));
      mps     = (cfg_ctrl[10:8] > 5) ? 1024 : 32 << cfg_ctrl[10:8];
      if ((!cfg_tc_map[tc] || payload > mps) && beat == drop_beat) begin
        tc      = 0;
        payload = (payload > mps) ? mps : payload;
      end
      if (!cfg_tc_map[tc] || payload > mps) drop_beat = beat;
      stream_tlp(random_below(3) == 0, payload, tc, lead);
    end
    while (stream_fill != 0) stream_put(32'h0, 1'b0, 1'b0, 1'b0);
  endtask

  // ==========================================================================
  // Service process
  // ==========================================================================

  // Run code hands AHB accesses and the long steps to this one process, so
  // that Verilator builds each of them once rather than at every call.
  localparam int CMD_READ        = 0;
  localparam int CMD_WRITE       = 1;
  localparam int CMD_CHECK_READ  = 2;
  localparam int CMD_CHECK_WRITE = 3;
  localparam int CMD_ERROR_WRITE = 4;
  localparam int CMD_TIMESTAMP   = 5;
  localparam int CMD_APPEND      = 6;
  localparam int CMD_DRAIN       = 7;
  localparam int CMD_COUNTERS    = 8;
  localparam int CMD_LOG         = 9;
  localparam int CMD_SHORT       = 10;

  int          command_kind    = 0;
  int          command_issued  = 0;
  int          command_done    = 0;
  logic [31:0] command_address = '0;
  logic [31:0] command_data    = '0;
  logic [31:0] command_mask    = '0;
  logic [2:0]  command_size    = 3'd2;
  int          command_first   = 0;
  int          command_count   = 0;
  int          command_policy  = 0;
  string       command_what    = "";
  logic [31:0] command_rdata   = '0;
  bit          command_error   = 1'b0;

  task automatic command(int kind);
    command_kind   = kind;
    command_issued = command_issued + 1;
    wait (command_done == command_issued);
  endtask

  initial begin : service
    forever begin
      wait (command_done != command_issued);
      case (command_kind)
        CMD_READ:        serve_read(command_address, command_rdata, command_error, command_size);
        CMD_WRITE:       serve_write(command_address, command_data, command_error, command_size);
        CMD_CHECK_READ:  serve_check_read(command_address, command_data, command_what, command_mask, command_size);
        CMD_CHECK_WRITE: serve_check_write(command_address, command_data, command_what);
        CMD_ERROR_WRITE: serve_error_write(command_address, command_data, command_size, command_what);
        CMD_TIMESTAMP:   serve_timestamp(command_what);
        CMD_APPEND:      serve_append(command_first, command_count, command_policy);
        CMD_DRAIN:       serve_drain(command_what);
        CMD_COUNTERS:    serve_counters(command_what);
        CMD_LOG:         serve_log(command_what);
        CMD_SHORT:       serve_short(command_count, command_policy);
        default:         fail($sformatf("unknown service command %0d", command_kind));
      endcase
      command_done = command_done + 1;
    end
  end

  task automatic ahb_read(logic [31:0] address, output logic [31:0] data, output bit error, input logic [2:0] size = 3'd2);
    command_address = address;
    command_size    = size;
    command(CMD_READ);
    data  = command_rdata;
    error = command_error;
  endtask

  task automatic ahb_write(logic [31:0] address, logic [31:0] data, output bit error, input logic [2:0] size = 3'd2);
    command_address = address;
    command_data    = data;
    command_size    = size;
    command(CMD_WRITE);
    error = command_error;
  endtask

  task automatic check_read(logic [31:0] address, logic [31:0] expected, string what, input logic [31:0] mask = '1,
                            input logic [2:0] size = 3'd2);
    command_address = address;
    command_data    = expected;
    command_what    = what;
    command_mask    = mask;
    command_size    = size;
    command(CMD_CHECK_READ);
  endtask

  task automatic check_write(logic [31:0] address, logic [31:0] data, string what);
    command_address = address;
    command_data    = data;
    command_what    = what;
    command(CMD_CHECK_WRITE);
  endtask

  task automatic expect_error_write(logic [31:0] address, logic [31:0] data, logic [2:0] size, string what);
    command_address = address;
    command_data    = data;
    command_size    = size;
    command_what    = what;
    command(CMD_ERROR_WRITE);
  endtask

  task automatic check_timestamp(string what);
    command_what = what;
    command(CMD_TIMESTAMP);
  endtask

  task automatic append_case(int first, int count, int policy);
    command_first  = first;
    command_count  = count;
    command_policy = policy;
    command(CMD_APPEND);
  endtask

  task automatic drain(string what);
    command_what = what;
    command(CMD_DRAIN);
  endtask

  task automatic check_counters(string what);
    command_what = what;
    command(CMD_COUNTERS);
  endtask

  task automatic check_log(string what);
    command_what = what;
    command(CMD_LOG);
  endtask

  task automatic append_short(int flits, int mix);
    command_count  = flits;
    command_policy = mix;
    command(CMD_SHORT);
  endtask

  // ==========================================================================
  // Run steps
  // ==========================================================================

  // Both resets from time 0; the first AHB transfer lies in the first hclk cycle after hresetn rises
  task automatic start_run(bit first_read, logic [31:0] ctrl, logic [31:0] tc_map);
    logic [31:0] data;
    bit          error;
    while (link_release_cycle < 0) @(negedge hclk);
    repeat (8) @(negedge hclk);
    hresetn <= 1'b1;
    if (first_read) begin
      ahb_address(1'b0, ADDR_ID, 3'd2);
      ahb_complete(32'h0, data, error);
      if (error || data !== ID_VALUE) fail($sformatf("first read after hresetn rose: %h error %0d, expected ID", data, error));
    end else begin
      ahb_address(1'b1, ADDR_CTRL, 3'd2);
      ahb_complete(ctrl, data, error);
      model_write(ADDR_CTRL, ctrl, 3'd2, error);
      if (error) fail("first write after hresetn rose answered ERROR");
      check_read(ADDR_CTRL, ctrl & CTRL_BITS, "CTRL written in the first cycle after hresetn rose");
      configure(ctrl, tc_map);
    end
  endtask

  task automatic configure(logic [31:0] ctrl, logic [31:0] tc_map);
    check_write(ADDR_CTRL, ctrl, "CTRL");
    check_write(ADDR_TC_MAP, tc_map, "TC_MAP");
    check_read(ADDR_CTRL, ctrl & CTRL_BITS, "CTRL");
    check_read(ADDR_TC_MAP, tc_map & 32'hFF, "TC_MAP");
  endtask

  task automatic release_traffic();
    stim_limit = stim_count;
  endtask

  // Wait until every stimulus beat is presented and every expected beat and report is out
  task automatic serve_drain(string what);
    int idle        = 0;
    int last_out    = -1;
    int last_errors = -1;
    int last_pos    = -1;
    while (stim_pos < stim_limit || out_count < exp_count || (!errors_loose && err_count < exp_error_count)) begin
      @(posedge link_clk);
      if (out_count != last_out || err_count != last_errors || stim_pos != last_pos) idle = 0;
      else idle = idle + 1;
      last_out    = out_count;
      last_errors = err_count;
      last_pos    = stim_pos;
      if (idle > DRAIN_CYCLES) begin
        fail($sformatf("%s: traffic stopped with %0d of %0d beats presented, %0d of %0d egress beats and %0d of %0d reports",
                       what, stim_pos, stim_limit, out_count, exp_count, err_count, exp_error_count));
        break;
      end
    end
    repeat (60) @(posedge link_clk);
    if (out_count > exp_count) fail($sformatf("%s: %0d egress beats, expected %0d", what, out_count, exp_count));
    if (!errors_loose && err_count > exp_error_count) fail($sformatf("%s: %0d error reports, expected %0d", what, err_count, exp_error_count));
  endtask

  task automatic serve_counters(string what);
    serve_check_read(ADDR_TLP_COUNT, model_tlps, {what, ": TLP_COUNT"});
    serve_check_read(ADDR_DROP_COUNT, model_drops, {what, ": DROP_COUNT"});
    serve_check_read(ADDR_LOST_COUNT, model_lost, {what, ": LOST_COUNT"});
    serve_check_read(ADDR_FRAME_ERR_COUNT, model_frame, {what, ": FRAME_ERR_COUNT"});
    serve_check_read(ADDR_OVERFLOW_COUNT, model_overflow, {what, ": OVERFLOW_COUNT"});
    serve_check_read(ADDR_LOG_WR, log_wr, {what, ": LOG_WR"});
    serve_check_read(ADDR_LOG_RD, log_rd, {what, ": LOG_RD"});
    serve_check_read(ADDR_STATUS, status_model(), {what, ": STATUS"});
    serve_check_read(ADDR_BACKLOG, 32'h0, {what, ": BACKLOG"});
  endtask

  // Every stored entry through the log window, timestamps against the report cycle
  task automatic serve_log(string what);
    logic [31:0] data;
    bit          error;
    int          stamp;
    int          report;
    int          late;
    int          checked = 0;
    for (int entry = 0; entry < LOG_ENTRIES; entry++) begin
      if (!exp_log_valid[entry]) continue;
      checked = checked + 1;
      for (int word = 0; word < 5; word++) begin
        serve_read(ADDR_LOG + 32 * entry + 4 * word, data, error);
        if (error) begin
          fail($sformatf("%s: log entry %0d word %0d answered ERROR", what, entry, word));
        end else if (word < 4 && data !== exp_log[entry][32*word +: 32]) begin
          fail($sformatf("%s: log entry %0d word %0d is %h, expected %h", what, entry, word, data, exp_log[entry][32*word +: 32]));
        end else if (word == 4 && data[15:0] !== exp_log[entry][143:128]) begin
          fail($sformatf("%s: log entry %0d word 4 is %h, expected %h with the timestamp masked", what, entry, data,
                         exp_log[entry][159:128]));
        end else if (word == 4 && log_report_cycle[entry] >= 0) begin
          stamp  = int'(data[31:16]);
          report = log_report_cycle[entry] - link_release_cycle;
          late   = (report - stamp) & 16'hFFFF;
          if (late > 64 && late < 16'hFFFD) begin
            fail($sformatf("%s: log entry %0d timestamp %0d, reported at link cycle %0d since the reset", what, entry, stamp, report));
          end
        end
      end
    end
    if (checked > 0) begin
      for (int word = 5; word < 8; word++) serve_check_read(ADDR_LOG + 4 * word, 32'h0, $sformatf("%s: log entry 0 word %0d", what, word));
    end
  endtask

  task automatic check_all(string what);
    drain(what);
    check_counters(what);
    check_log(what);
  endtask

  task automatic finish_run();
    if (crowded_beats > 0) begin
      $display("%0d egress beats were outside the latency rule, behind beats of more than one dropped TLP", crowded_beats);
    end
    $display("FIGURE cycles %0d", cycle);
    if (fail_count == 0) begin
      $display("BENCH PASS");
    end else begin
      if (fail_count > PRINT_LIMIT) $display("(%0d further failures not printed)", fail_count - PRINT_LIMIT);
      $display("BENCH FAIL run %s: %0d checks failed", test_name, fail_count);
    end
    $finish;
  endtask

  // Ordinary case run: configuration from the case, then every beat, report and entry
  task automatic run_case(string name, int policy);
    load_case(name);
    start_run(1'b0, case_meta[4], case_meta[5]);
    append_case(0, int'(case_meta[0]), policy);
    release_traffic();
    check_all(name);
  endtask

  // NOP flits against a stalled egress, with ahead flits already held, until
  // one is refused. No place frees while eg_ready is low, so the first 64
  // flits are kept, and a later one only while fewer than PASSED_FLITS flits
  // have been passed on beyond the hold buffer. The refused flit leaves 64
  // flits held. The caller holds eg_ready low and the credits off. Gives
  // the flits kept and BACKLOG after the refusal.
  task automatic fill_hold_buffer(string what, int ahead, output int kept, output int backlog);
    logic [31:0] data;
    bit          error;
    bit          refused = 1'b0;
    for (int flit = ahead; flit < HOLD_FLITS; flit++) append_nop_flit(0);
    release_traffic();
    kept = HOLD_FLITS;
    for (int probe = 0; probe <= PASSED_FLITS + 1 && !refused; probe++) begin
      while (stim_pos < stim_limit) @(negedge link_clk);
      repeat (20) @(negedge link_clk);
      ahb_read(ADDR_OVERFLOW_COUNT, data, error);
      if (error || (data != model_overflow && data != model_overflow + 1)) begin
        fail($sformatf("%s: OVERFLOW_COUNT %0d (error %0d) after %0d flits, expected %0d or one more", what, data, error,
                       kept, model_overflow));
        break;
      end
      if (data == model_overflow + 1) begin
        if (probe == 0) fail($sformatf("%s: a flit lost among the first %0d against a stalled egress", what, HOLD_FLITS));
        refused         = 1'b1;
        kept            = kept - 1;
        exp_count       = exp_count - 2;
        flits_presented = flits_presented - 1;
        model_overflow  = model_overflow + 1;
        sticky_overflow = 1'b1;
      end else if (probe <= PASSED_FLITS) begin
        append_nop_flit(0);
        kept = kept + 1;
        release_traffic();
      end
    end
    if (!refused) fail($sformatf("%s: no flit refused after %0d flits against a stalled egress (section 6.4)", what, kept));
    ahb_read(ADDR_BACKLOG, data, error);
    backlog = int'(data);
    $display("%s: %0d flits kept against a stalled egress, BACKLOG %0d with 64 held", what, kept, backlog);

    // A held flit need not have a beat waiting, so BACKLOG is bounded above only.
    if (error || backlog > HOLD_FLITS) begin
      fail($sformatf("%s: BACKLOG %0d (error %0d) with 64 flits held, expected at most %0d (sections 6.4 and 8.2)", what, backlog,
                     error, HOLD_FLITS));
    end
  endtask

  // eg_ready high for count cycles, then low
  task automatic ready_pulse(int count);
    sched_level[0]  = 1'b1;
    sched_length[0] = count;
    sched_level[1]  = 1'b0;
    sched_length[1] = 1_000_000;
    sched_count     = 2;
    sched_pos       = 0;
    sched_used      = 0;
    ready_mode      = READY_SCHEDULE;
  endtask

  // eg_ready low for count cycles, then high
  task automatic ready_stall(int count);
    sched_level[0]  = 1'b0;
    sched_length[0] = count;
    sched_level[1]  = 1'b1;
    sched_length[1] = 1_000_000;
    sched_count     = 2;
    sched_pos       = 0;
    sched_used      = 0;
    ready_mode      = READY_SCHEDULE;
  endtask

  // Log emptied by software, so that a long run never fills it
  task automatic empty_log(string what);
    check_write(ADDR_LOG_RD, 32'(log_wr), {what, ": LOG_RD to LOG_WR"});
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Back-to-back traffic: throughput and latency figures
  task automatic run_workload();
    int first;
    int last;
    int flits;
    int millicycles;
    int turns   = 0;
    int reads   = 0;
    int backlog = 0;
    logic [31:0] data;
    bit          error;
    latency_on      = 1'b1;
    latency_checked = 1'b1;

    // R58: beats of at most four starts at full input rate never wait in
    // the hold buffer, so BACKLOG reads 0 throughout
    load_case("workload");
    start_run(1'b0, case_meta[4], case_meta[5]);
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    release_traffic();
    while (stim_pos < stim_limit) begin
      ahb_read(ADDR_BACKLOG, data, error);
      reads++;
      if (error || data != 0) begin
        fail($sformatf("workload: BACKLOG %0d (error %0d) at beat %0d of back-to-back flits (section 6.3)", data, error, stim_pos));
        if (int'(data) > backlog) backlog = int'(data);
      end
    end
    check_all("workload");
    check_read(ADDR_BACKLOG, 32'h0, "workload: BACKLOG at the end");
    check_read(ADDR_OVERFLOW_COUNT, 32'h0, "workload: OVERFLOW_COUNT at the end");
    $display("workload: BACKLOG read %0d times during the traffic, up to %0d", reads, backlog);
    flits = exp_count / 2;
    first = 20;
    last  = flits - 20;
    if (last - first < 100 || out_cycle[2 * last] < 0 || out_cycle[2 * first] < 0) begin
      fail("workload: too few flits left egress to measure the rate");
      millicycles = 0;
    end else begin
      millicycles = 1000 * (out_cycle[2 * last] - out_cycle[2 * first]) / (last - first);
    end
    $display("FIGURE millicycles_per_flit %0d", millicycles);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (millicycles > 2000) fail($sformatf("workload: %0d millicycles a flit, above 2000", millicycles));
    if (max_latency > LATENCY_LIMIT) fail($sformatf("workload: latency %0d cycles, above %0d", max_latency, LATENCY_LIMIT));

    // R31: flits of four and three TLPs back to back, against the model
    load_case("four_three");
    configure(case_meta[4], case_meta[5]);
    first = exp_count / 2;
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    release_traffic();
    check_all("four_three");
    for (int flit = first + 1; flit < exp_count / 2; flit++) begin
      if (flit_starts[flit - 1] == 4 && flit_starts[flit] == 3) turns++;
    end
    first = first + 20;
    last  = exp_count / 2 - 20;
    if (last - first < 100 || out_cycle[2 * last] < 0 || out_cycle[2 * first] < 0) begin
      fail("four_three: too few flits left egress to measure the rate");
      millicycles = 0;
    end else begin
      millicycles = 1000 * (out_cycle[2 * last] - out_cycle[2 * first]) / (last - first);
    end
    $display("four_three: %0d four-TLP flits followed by a three-TLP flit, %0d millicycles a flit, latency up to %0d cycles",
             turns, millicycles, max_latency);
    if (turns < 40) fail($sformatf("four_three: only %0d four-TLP flits followed by a three-TLP flit", turns));
    if (millicycles > 2000) fail($sformatf("four_three: %0d millicycles a flit, above 2000", millicycles));
  endtask

  // Dense flits at full input rate: nothing lost, and egress back at line rate
  task automatic run_dense();
    int first_beat;
    int first_dense = -1;
    int last_dense  = -1;
    int flits;
    int gap;
    int max_gap     = 0;
    int start;
    int stop;
    int millicycles;
    int backlog     = 0;
    int first_four;
    int tail_latency;
    logic [31:0] data;
    bit          error;
    load_case("dense");
    start_run(1'b0, case_meta[4], case_meta[5]);
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    release_traffic();
    while (stim_pos < stim_limit) begin
      ahb_read(ADDR_BACKLOG, data, error);
      if (!error && int'(data) > backlog) backlog = int'(data);
    end
    check_all("dense");
    $display("dense: BACKLOG read up to %0d during the traffic", backlog);
    flits = exp_count / 2;
    for (int flit = 0; flit < flits; flit++) begin
      if (flit_starts[flit] > LIMIT_STARTS) begin
        if (first_dense < 0) first_dense = flit;
        last_dense = flit;
      end
    end
    if (first_dense < 0) begin
      fail("dense: the case holds no flit of more than four TLPs");
    end else begin
      for (int beat = 1; beat < exp_count; beat++) begin
        if (flit_starts[beat / 2] > LIMIT_STARTS || flit_starts[(beat - 1) / 2] > LIMIT_STARTS) continue;
        if ((beat - 1) / 2 <= first_dense || out_cycle[beat] < 0 || out_cycle[beat - 1] < 0) continue;
        if (out_cycle[beat] > last_present_cycle) continue;
        gap = out_cycle[beat] - out_cycle[beat - 1] - 1;
        if (gap > max_gap) max_gap = gap;
      end
      start = last_dense + 4;
      stop  = start;
      for (int flit = start; flit < flits; flit++) begin
        if (out_cycle[2 * flit] >= 0 && out_cycle[2 * flit] <= last_present_cycle) stop = flit;
      end
      if (stop - start < 20) begin
        fail($sformatf("dense: only %0d flits left egress at full input rate after the dense flits", stop - start));
      end else begin
        millicycles = 1000 * (out_cycle[2 * stop] - out_cycle[2 * start]) / (stop - start);
        $display("dense: %0d millicycles a flit over flits %0d to %0d, after the last dense flit %0d", millicycles, start, stop, last_dense);
        if (millicycles > 2000) fail($sformatf("dense: egress at %0d millicycles a flit after the dense flits, above 2000", millicycles));
      end
    end
    $display("FIGURE dense_egress_gap_cycles %0d", max_gap);

    // R16: six dense flits, then traffic at line rate, in which the backlog drains
    load_case("drain");
    first_beat = stim_count;
    append_case(0, int'(case_meta[0]), GAPS_LINE);
    release_traffic();
    backlog = 0;
    start   = -1;
    while (stim_pos < stim_limit) begin
      ahb_read(ADDR_BACKLOG, data, error);
      if (error) fail("dense: BACKLOG read answered ERROR");
      if (int'(data) > backlog) backlog = int'(data);
      if (backlog > 0 && data == 0 && start < 0) start = stim_pos - first_beat;
    end
    check_all("dense drain");
    $display("dense: BACKLOG up to %0d after six dense flits, read 0 again at beat %0d of %0d at line rate", backlog, start,
             stim_limit - first_beat);
    if (backlog < 4) fail($sformatf("dense: BACKLOG read only up to %0d after six dense flits", backlog));
    if (start < 0) fail("dense: the backlog did not drain while line-rate traffic continued");

    // R30: four-TLP flits at line rate, stalled 20 cycles after their 40th flit
    load_case("four");
    configure(case_meta[4], case_meta[5]);
    first_beat = stim_count;
    first_four = exp_count / 2;
    append_case(0, int'(case_meta[0]), GAPS_LINE);
    release_traffic();
    while (stim_pos - first_beat < 80) @(negedge link_clk);
    sched_level[0]  = 1'b0;
    sched_length[0] = 20;
    sched_level[1]  = 1'b1;
    sched_length[1] = 1_000_000;
    sched_count     = 2;
    sched_pos       = 0;
    sched_used      = 0;
    ready_mode      = READY_SCHEDULE;
    backlog = 0;
    start   = -1;
    while (stim_pos < stim_limit) begin
      ahb_read(ADDR_BACKLOG, data, error);
      if (error) fail("dense four: BACKLOG read answered ERROR");
      if (int'(data) > backlog) backlog = int'(data);
      if (backlog > 0 && data == 0 && start < 0) start = stim_pos - first_beat;
    end
    check_all("dense four");
    ready_mode = READY_HIGH;

    // Throughput back at line rate: the last 40 flits wait for no backlog
    flits = exp_count / 2;
    tail_latency = 0;
    for (int beat = 2 * (flits - 40); beat < 2 * flits; beat++) begin
      if (out_cycle[beat] - pres_cycle[beat] > tail_latency) tail_latency = out_cycle[beat] - pres_cycle[beat];
    end
    millicycles = 1000 * (out_cycle[2 * flits - 2] - out_cycle[2 * (first_four + 40)]) / (flits - first_four - 41);
    $display("dense four: BACKLOG up to %0d after a 20-cycle stall, read 0 again at beat %0d of %0d, last 40 flits within %0d cycles, %0d millicycles a flit after the stall",
             backlog, start, stim_limit - first_beat, tail_latency, millicycles);
    if (backlog == 0) fail("dense four: no BACKLOG read after the 20-cycle stall");
    if (start < 0) fail("dense four: BACKLOG did not return to 0 while line-rate traffic continued (section 6.4)");
    else if (start > stim_limit - first_beat - 80) fail($sformatf("dense four: BACKLOG returned to 0 only at beat %0d", start));
    if (tail_latency > LATENCY_LIMIT) fail($sformatf("dense four: last 40 flits took up to %0d cycles, above %0d (section 6.3)", tail_latency, LATENCY_LIMIT));
  endtask

  // First flit start at or after entry first that the flit before it does
  // not wait for, with its next STALL_BEATS beats within the header credits
  function automatic int stall_start_beat(int first);
    int headers;
    for (int beat = first; beat + STALL_BEATS <= stim_count; beat++) begin
      if (!stim_beat[beat][1152]) continue;
      if (beat > 0 && stim_index[beat - 1] >= 0 && flit_wait[stim_index[beat - 1] / 2]) continue;
      headers = 0;
      for (int ahead = beat; ahead < beat + STALL_BEATS; ahead++) headers += stim_headers[ahead];
      if (headers <= HEADER_CREDITS) return beat;
    end
    fail($sformatf("stalls: no flit from beat %0d of %s starts %0d beats within %0d header credits", first, case_name,
                   STALL_BEATS, HEADER_CREDITS));
    return first;
  endfunction

  // eg_ready low for one and two cycles on either beat, stalls up to and past
  // 96 beats, releases between the beats of a flit, short stalls and
  // backlogs at the line rate, then a new start with 64 flits held
  task automatic run_stalls();
    int count = 0;
    int stall_beat;
    int first_out;
    int first_flits;
    int position;
    int held_variants  = 0;
    int empty_variants = 0;
    int credit_backlog;
    int kept;
    int backlog;
    int drained;
    int half_beats;
    string seen;
    logic [31:0] data;
    bit          error;
    for (int step = 0; step < 20; step++) begin
      sched_level[count] = 1'b1; sched_length[count] = 4; count++;
      sched_level[count] = 1'b0; sched_length[count] = 1; count++;
    end
    for (int step = 0; step < 15; step++) begin
      sched_level[count] = 1'b1; sched_length[count] = 5 + (step % 2); count++;
      sched_level[count] = 1'b0; sched_length[count] = 2; count++;
    end
    sched_level[count]  = 1'b1;
    sched_length[count] = 1_000_000;
    count++;
    sched_count     = count;
    sched_pos       = 0;
    sched_used      = 0;
    ready_pct       = 85;
    ready_mode      = READY_SCHEDULE;
    input_pct       = 50;
    stall_full_rate = 1'b1;
    load_case("stalls");
    start_run(1'b0, case_meta[4], case_meta[5]);
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    release_traffic();

    // Long stalls
    // The case is held at a flit boundary until every beat has left, because
    // header credits still out at the stall would stop arrivals short of 96.
    while (sched_pos < count - 1) @(negedge link_clk);
    stall_beat = stall_start_beat(stim_pos);
    stim_limit = stall_beat;
    while (stim_pos < stall_beat || out_count < stall_beat) @(negedge link_clk);
    sched_level[0]  = 1'b0;
    sched_length[0] = 110;
    sched_level[1]  = 1'b1;
    sched_length[1] = 160;
    sched_level[2]  = 1'b0;
    sched_length[2] = 140;
    sched_count     = 3;
    sched_pos       = 0;
    sched_used      = 0;
    ready_mode      = READY_SCHEDULE;
    release_traffic();
    check_all("stalls");
    for (int length = 0; length < 2; length++) begin
      for (int position = 0; position < 2; position++) begin
        if (!stall_seen[length][position]) fail($sformatf("stalls: no %0d-cycle stall on beat %0d", length + 1, position));
      end
    end
    $display("stalls: at most %0d beats arrived in one stall", max_stall_arrivals);
    if (max_stall_arrivals < STALL_BEATS) fail($sformatf("stalls: at most %0d beats arrived in a stall, short of %0d", max_stall_arrivals, STALL_BEATS));

    // Credit bound: 53 flits outstanding behind a stalled egress, none lost
    ready_mode      = READY_LOW;
    stall_rule      = 1'b0;
    max_outstanding = 0;
    repeat (4) @(posedge link_clk);
    for (int flit = 0; flit < CREDIT_FLITS + 6; flit++) begin
      if (flit % 3 == 0) append_mrd_flit(2 + flit % 3, 80 + flit, (flit % 9 == 0) ? 7 : flit % 2, 1'b1);
      else append_nop_flit(0);
    end
    first_out   = out_count;
    first_flits = flits_presented;
    release_traffic();
    while (flits_presented - first_flits < CREDIT_FLITS) @(posedge link_clk);
    repeat (200) @(posedge link_clk);
    if (out_count != first_out) fail($sformatf("stalls: %0d beats left with eg_ready low", out_count - first_out));
    if (flits_presented - first_flits != CREDIT_FLITS) begin
      fail($sformatf("stalls: %0d flits presented against %0d credits", flits_presented - first_flits, CREDIT_FLITS));
    end

    // The flits held are those outstanding less up to PASSED_FLITS passed on
    // beyond the hold buffer. A held flit need not have a beat waiting, so
    // BACKLOG is bounded above only.
    ahb_read(ADDR_BACKLOG, data, error);
    credit_backlog = int'(data);
    if (error || credit_backlog > CREDIT_FLITS) begin
      fail($sformatf("stalls: BACKLOG %0d (error %0d) with %0d flits outstanding, expected at most %0d (sections 6.4 and 8.2)",
                     credit_backlog, error, CREDIT_FLITS, CREDIT_FLITS));
    end
    check_read(ADDR_OVERFLOW_COUNT, 32'h0, "stalls: OVERFLOW_COUNT with 53 flits outstanding");
    ready_mode = READY_RANDOM;
    ready_pct  = 60;
    check_all("stalls at the credit bound");
    $display("stalls: %0d flits outstanding at most behind a stalled egress", max_outstanding);
    if (max_outstanding != CREDIT_FLITS) fail($sformatf("stalls: %0d flits outstanding at most, expected %0d", max_outstanding, CREDIT_FLITS));
    stall_rule = 1'b1;

    // R33: eg_ready rises 0 to 7 cycles after a beat 0 that found 6, 10 or
    // 14 flits ahead of it, so that in some variant an entry frees before
    // beat 1 arrives 8 cycles later. The front and egress take about eight
    // flits, so only the longer queues leave beats waiting in the hold buffer.
    load_case("workload");
    configure(case_meta[4], case_meta[5]);
    position = stim_count;
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    seen = "";
    for (int variant = 0; variant < 24; variant++) begin
      ready_mode = READY_LOW;
      repeat (2) @(negedge link_clk);
      stim_limit = position + 2 * (6 + 4 * (variant % 3));
      while (stim_pos < stim_limit) @(negedge link_clk);
      repeat (30) @(negedge link_clk);
      ahb_read(ADDR_BACKLOG, data, error);
      if (error) fail("stalls: BACKLOG read answered ERROR");
      else if (data == 0) empty_variants++;
      else held_variants++;
      seen = {seen, $sformatf(" %0d", data)};
      stim_limit = stim_limit + 1;
      while (stim_pos < stim_limit) @(negedge link_clk);
      repeat (variant / 3) @(negedge link_clk);
      ready_mode = READY_HIGH;
      repeat (8 - variant / 3) @(negedge link_clk);
      stim_limit = stim_limit + 1;
      position   = stim_limit;
      repeat (60) @(negedge link_clk);
    end
    $display("stalls: eg_ready raised between the beats of 24 flits, %0d of them behind flits in the hold buffer, BACKLOG%s",
             held_variants, seen);
    if (held_variants == 0 || empty_variants == 0) begin
      fail($sformatf("stalls: BACKLOG ahead of the beat 0 was 0 in %0d variants and above 0 in %0d, expected both", empty_variants, held_variants));
    end
    release_traffic();
    check_all("stalls release between beats");

    // R57: eg_ready low for one and two cycles on either beat at the line
    // rate, each followed by a beat a cycle. A stall leaves as many beats
    // behind as it lasted, and egress gains one back at each idle input
    // cycle, one in 17. Each stall is therefore followed by at least 17
    // cycles of eg_ready high per stall cycle, so that no backlog builds up
    // and every beat after a stall has been judged before it reaches egress.
    // Beats arrive at the full line rate here, not at the random rate of the
    // rest of the run.
    clear_traffic();
    empty_log("stalls");
    append_read_flits(LINE_FLITS, 1000, 8, 0);
    count = 0;
    for (int step = 0; step < LINE_STEPS; step++) begin
      sched_level[count] = 1'b1; sched_length[count] = 17 * 2 + 6 + step % 7; count++;
      sched_level[count] = 1'b0; sched_length[count] = 1 + step % 2; count++;
    end
    sched_level[count]  = 1'b1;
    sched_length[count] = 1_000_000;
    count++;
    for (int length = 0; length < 2; length++) begin
      for (int position = 0; position < 2; position++) line_seen[length][position] = 1'b0;
    end
    line_gaps       = 0;
    line_checked    = 0;
    line_short      = 0;
    sched_count     = count;
    sched_pos       = 0;
    sched_used      = 0;
    ready_mode      = READY_SCHEDULE;
    line_stalls     = 1'b1;
    input_pct       = 100;
    stall_full_rate = 1'b0;
    release_traffic();
    while (sched_pos < count - 1) @(negedge link_clk);
    if (stim_pos >= stim_limit) fail("stalls: traffic at the line rate ended before the last short stall");
    check_all("stalls short stalls at the line rate");
    line_stalls = 1'b0;
    ready_mode  = READY_HIGH;
    $display("stalls: %0d short stalls at the line rate followed by four beats in four cycles, %0d not, %0d with a later beat not yet due",
             line_checked, line_gaps, line_short);
    for (int length = 0; length < 2; length++) begin
      for (int position = 0; position < 2; position++) begin
        if (!line_seen[length][position]) begin
          fail($sformatf("stalls: no %0d-cycle stall on beat %0d at the line rate followed by four beats in four cycles", length + 1, position));
        end
      end
    end

    // Short stalls every 7 to 12 cycles at the line rate. Egress takes fewer
    // beats than arrive, so a backlog builds up and a beat at the head may
    // wait for the verdicts of its flit. Only the beats, marks and records
    // are checked here.
    clear_traffic();
    empty_log("stalls");
    append_read_flits(200, 1600, 8, 0);
    count = 0;
    for (int step = 0; step < 32; step++) begin
      sched_level[count] = 1'b1; sched_length[count] = 6 + step % 5; count++;
      sched_level[count] = 1'b0; sched_length[count] = 1 + step % 2; count++;
    end
    sched_level[count]  = 1'b1;
    sched_length[count] = 1_000_000;
    count++;
    sched_count = count;
    sched_pos   = 0;
    sched_used  = 0;
    ready_mode  = READY_SCHEDULE;
    release_traffic();
    while (sched_pos < count - 1) @(negedge link_clk);
    ahb_read(ADDR_BACKLOG, data, error);
    $display("stalls: BACKLOG %0d after short stalls every 7 to 12 cycles at the line rate", data);
    if (error || data == 0) fail($sformatf("stalls: BACKLOG %0d (error %0d) after short stalls every 7 to 12 cycles, expected a backlog", data, error));
    check_all("stalls short stalls behind a backlog");
    ready_mode      = READY_HIGH;
    input_pct       = 50;
    stall_full_rate = 1'b1;

    // R53: stalls of one to six cycles on either beat, with an idle input
    // cycle ahead of beat 0, then of beat 1, of every second flit, so that
    // backlogs of a few beats end in each write phase
    for (int split = 0; split < 2; split++) begin
      clear_traffic();
      empty_log("stalls");
      append_read_flits(360, 2000 + 400 * split, 2, split);
      release_traffic();
      seen = "";
      for (int length = 1; length <= 6; length++) begin
        for (int parity = 0; parity < 2; parity++) begin
          while (out_count % 2 != parity && out_count < exp_count) @(negedge link_clk);
          ready_stall(length);
          repeat (length + 6) @(negedge link_clk);
          ahb_read(ADDR_BACKLOG, data, error);
          if (error) fail("stalls: BACKLOG read answered ERROR");
          seen = {seen, $sformatf(" %0d", data)};
          repeat (10 * length + 20) @(negedge link_clk);
        end
      end
      if (stim_pos >= stim_limit) fail($sformatf("stalls: traffic with idle cycles ahead of beat %0d ended before the last stall", split));
      check_all($sformatf("stalls short backlogs, idle cycles ahead of beat %0d", split));
      $display("stalls: BACKLOG after stalls of 1 to 6 cycles, idle cycles ahead of beat %0d:%s", split, seen);
    end

    // R51: a 20-cycle stall at the line rate after flit 20 of each half of
    // the workload case, with the idle input cycle ahead of beat 0 in the
    // first half and ahead of beat 1 in the second
    clear_traffic();
    empty_log("stalls");
    load_case("workload");
    half_beats = int'(case_meta[0]) / 2;
    append_case(0, half_beats, GAPS_LINE);
    append_case(half_beats, half_beats, GAPS_SPLIT);
    release_traffic();
    for (int half = 0; half < 2; half++) begin
      while (stim_pos < half_beats * half + 40) @(negedge link_clk);
      ready_stall(20);
      backlog = 0;
      drained = -1;
      while (stim_pos < half_beats * (half + 1) && stim_pos < stim_limit) begin
        ahb_read(ADDR_BACKLOG, data, error);
        if (error) fail("stalls: BACKLOG read answered ERROR");
        if (int'(data) > backlog) backlog = int'(data);
        if (backlog > 0 && data == 0 && drained < 0) drained = stim_pos - half_beats * half;
      end
      $display("stalls: 20-cycle stall at the line rate, idle cycles ahead of beat %0d, BACKLOG up to %0d, 0 again at beat %0d",
               half, backlog, drained);
      if (backlog == 0) fail($sformatf("stalls: no BACKLOG after a 20-cycle stall, idle cycles ahead of beat %0d", half));
      if (drained < 0) fail($sformatf("stalls: BACKLOG did not return to 0 at the line rate, idle cycles ahead of beat %0d", half));
    end
    check_all("stalls 20-cycle stalls at the line rate");

    // R59: with 64 flits held and one flit out, a lone beat 0 takes the
    // freed place, and a new start that discards it takes that place again.
    // This assumes that once two beats leave, the block passes two more on
    // beyond the hold buffer in stream order, one of them a beat 1.
    clear_traffic();
    ready_mode = READY_LOW;
    credit_off = 1'b1;
    repeat (4) @(negedge link_clk);
    fill_hold_buffer("stalls", 0, kept, backlog);
    if (kept - backlog != CREDIT_FLITS - credit_backlog) begin
      fail($sformatf("stalls: %0d flits kept and BACKLOG %0d with 64 held, but BACKLOG %0d with %0d outstanding", kept, backlog,
                     credit_backlog, CREDIT_FLITS));
    end
    first_out = out_count;
    ready_pulse(2);
    repeat (40) @(negedge link_clk);
    if (out_count != first_out + 2) fail($sformatf("stalls: %0d beats left in two cycles of eg_ready, expected 2", out_count - first_out));
    position = stim_count;
    add_stim({1'b1, MASK_BEAT0, {32{32'hBAD0_5900}}}, -1, 0);
    append_nop_flit(0);
    append_lost_nop_flit(0);
    stim_limit = position + 1;
    repeat (20) @(negedge link_clk);
    check_read(ADDR_OVERFLOW_COUNT, model_overflow, "stalls: OVERFLOW_COUNT after a lone beat 0 with 63 flits held");
    stim_limit = position + 3;
    repeat (20) @(negedge link_clk);
    model_frame  = model_frame + 1;
    sticky_frame = 1'b1;
    check_read(ADDR_OVERFLOW_COUNT, model_overflow, "stalls: OVERFLOW_COUNT after a start that discarded a waiting beat 0 with 64 flits held (section 6.4)");
    check_read(ADDR_FRAME_ERR_COUNT, model_frame, "stalls: FRAME_ERR_COUNT after a start that discarded a waiting beat 0");
    check_read(ADDR_BACKLOG, backlog, "stalls: BACKLOG with 64 flits held again");
    stim_limit = position + 5;
    repeat (20) @(negedge link_clk);
    model_overflow = model_overflow + 1;
    check_read(ADDR_OVERFLOW_COUNT, model_overflow, "stalls: OVERFLOW_COUNT after the next flit, 64 held");
    ready_mode = READY_HIGH;
    credit_off = 1'b0;
    check_all("stalls start with 64 flits held");
  endtask

  // Case beats up to meta word 9 leave egress with the stream inside a TLP.
  // The shortest link reset then arrives with nothing in flight, and the rest
  // of the case follows from the first cycle after it, framed from its own
  // DW 0 and judged with the reset values of CTRL and TC_MAP.
  task automatic restart_case(string what);
    int split    = int'(case_meta[9]);
    int shortest = link_reset_minimum();
    if (split <= 0 || split >= int'(case_meta[0])) begin
      fail($sformatf("%s: case %s holds no restart (meta word 9 is %0d)", what, case_name, split));
      return;
    end
    append_case(0, split, GAPS_NONE);
    release_traffic();
    check_all({what, " ahead of the restart"});
    if (!in_tlp_after[exp_count - 1]) fail($sformatf("%s: the stream is between TLPs at the restart", what));

    reset_request_len = shortest;
    reset_request     = 1'b1;
    while (link_reset_edges == 0) @(posedge link_clk);
    $display("%s: %0d-cycle reset inside a TLP with nothing in flight, %0d beats out", what, shortest, out_count);
    clear_traffic();
    clear_link_model();
    append_case(split, int'(case_meta[0]) - split, GAPS_NONE);
    release_traffic();
    check_all({what, " after the restart"});
    if (link_reset_length != shortest) fail($sformatf("%s: restart reset held %0d link cycles, expected %0d", what, link_reset_length, shortest));
    if (pres_cycle[0] != link_release_cycle) fail($sformatf("%s: first flit after the restart presented at cycle %0d, reset ended at %0d", what, pres_cycle[0], link_release_cycle));
  endtask

  // Link reset inside a TLP with an AHB read waiting, restart with case reset_b
  task automatic run_reset_link();
    logic [31:0] data;
    bit          error;
    int          trigger;
    int          settled;
    int          shortest;

    // R8: a NOP flit in the first cycle after link_rst_n rises
    clear_traffic();
    clear_link_model();
    append_nop_flit(0);
    release_traffic();
    load_case("reset_a");
    start_run(1'b0, case_meta[4], case_meta[5]);
    drain("reset_link first flit");
    if (pres_cycle[0] != link_release_cycle) fail($sformatf("reset_link: first flit presented at cycle %0d, reset ended at %0d", pres_cycle[0], link_release_cycle));
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    release_traffic();

    // Reset once the stream is inside a TLP past beat 120, held until released below
    trigger = 2 + 120;
    while (!(last_real_index >= trigger && in_tlp_after[last_real_index])) @(negedge hclk);
    ahb_address(1'b0, ADDR_ID, 3'd2);
    reset_request_len = 1_000_000;
    reset_request     = 1'b1;
    ahb_complete(32'h0, data, error);
    if (!error) fail($sformatf("reset_link: read waiting when the link reset began gave OKAY (%h), expected ERROR", data));
    while (link_reset_edges == 0) @(posedge link_clk);

    // Everything presented well before the reset has left
    settled = 0;
    for (int k = 0; k < exp_count; k++) begin
      if (pres_cycle[k] >= 0 && pres_cycle[k] <= reset_cycle - 16) settled = k + 1;
    end
    if (out_count < settled) fail($sformatf("reset_link: %0d beats out at the reset, %0d were presented 16 cycles before", out_count, settled));
    if (!in_tlp_after[last_real_index]) fail("reset_link: the reset did not fall inside a TLP");
    $display("reset_link: reset after beat %0d, %0d beats and %0d reports out", last_real_index, out_count, err_count);

    // AHB during the reset, then the new traffic armed behind a NOP flit
    repeat (4) @(negedge hclk);
    ahb_read(ADDR_ID, data, error);
    if (!error) fail("reset_link: read during link reset gave OKAY, expected ERROR");
    repeat (8) @(negedge hclk);
    clear_traffic();
    clear_link_model();
    load_case("reset_b");
    append_nop_flit(0);
    release_traffic();

    // The reset ends at the next link edge, before the rising hclk edge that takes the write
    ahb_address(1'b1, ADDR_TC_MAP, 3'd2);
    reset_left = 0;
    ahb_complete(32'hEE, data, error);
    if (!error) fail("reset_link: write in the first hclk cycle after the link reset ended gave OKAY, expected ERROR");
    if (link_reset_edges > 0) fail("reset_link: link reset still on when the first write was taken");
    @(negedge hclk);
    check_read(ADDR_TC_MAP, 32'h1, "reset_link: TC_MAP three hclk cycles after the link reset ended");
    check_read(ADDR_CTRL, CTRL_RESET, "reset_link: CTRL after the link reset");
    check_counters("reset_link after the reset");
    check_timestamp("reset_link after the reset");
    drain("reset_link NOP flit");
    if (pres_cycle[0] != link_release_cycle) fail($sformatf("reset_link: flit presented at cycle %0d, reset ended at %0d", pres_cycle[0], link_release_cycle));

    configure(case_meta[4], case_meta[5]);
    restart_case("reset_link reset_b");

    // R18: transfers around each link reset. A stale request replayed after
    // the reset would leave CTRL or TC_MAP away from their reset values.
    for (int variant = 0; variant < 12; variant++) begin
      for (int extra = 0; extra < variant % 4; extra++) check_read(ADDR_ID, ID_VALUE, "reset_link: read ahead of the reset");
      check_write(ADDR_CTRL, 32'h0000_0300 | 32'(variant), "reset_link: CTRL ahead of the reset");
      check_write(ADDR_TC_MAP, 32'h0000_0080 | 32'(variant), "reset_link: TC_MAP ahead of the reset");
      reset_request_len = 12 + variant % 5;
      reset_delay       = 1 + 2 * variant;
      if (variant % 3 != 2) begin
        ahb_address(variant % 3 == 0, (variant % 3 == 0) ? ADDR_TC_MAP : ADDR_CTRL, 3'd2);
        ahb_complete(32'h0000_00C0 | 32'(variant), data, error);
        if (!error && variant % 3 == 1 && data !== (32'h0000_0300 | 32'(variant))) begin
          fail($sformatf("reset_link: read waiting at the reset gave OKAY with %h", data));
        end
      end
      while (reset_delay > 0 || reset_request || link_reset_edges == 0) @(posedge link_clk);
      clear_traffic();
      clear_link_model();
      while (link_reset_edges > 0) @(negedge hclk);
      ahb_address(1'b0, ADDR_TC_MAP, 3'd2);
      ahb_complete(32'h0, data, error);
      if (!error && data !== 32'h1) fail($sformatf("reset_link: read as the reset ended gave OKAY with TC_MAP %h", data));
      repeat (12) @(negedge hclk);
      check_read(ADDR_CTRL, CTRL_RESET, $sformatf("reset_link: CTRL after reset %0d around transfers", variant));
      check_read(ADDR_TC_MAP, 32'h1, $sformatf("reset_link: TC_MAP after reset %0d around transfers", variant));
      check_counters("reset_link after a reset around transfers");
    end

    // A link reset that begins from two hclk cycles before to half a cycle
    // after a transfer is taken, so that the hclk side sees it in each step
    // of the transfer. The link side cannot serve it, so it ends with ERROR.
    for (int variant = 0; variant < 8; variant++) begin
      reset_request_len = 14;
      align_hclk();
      reset_delay = 1 + variant;
      repeat (2) @(negedge hclk);
      ahb_address(variant % 2 == 0, ADDR_TC_MAP, 3'd2);
      ahb_complete(32'h0000_0044, data, error);
      while (reset_delay > 0 || reset_request || link_reset_edges == 0) @(posedge link_clk);
      if (!error) fail($sformatf("reset_link: transfer %0d taken during a link reset gave OKAY", variant));
      clear_traffic();
      clear_link_model();
      while (link_reset_edges > 0) @(negedge hclk);
      repeat (12) @(negedge hclk);
      check_read(ADDR_TC_MAP, 32'h1, "reset_link: TC_MAP after a write refused in reset");
    end

    // Shortest legal link reset inside a TLP, with a CTRL write waiting across
    // it and flits from its first cycle after
    shortest = link_reset_minimum();
    load_case("reset_a");
    configure(case_meta[4], case_meta[5]);
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    release_traffic();
    while (!(last_real_index >= 120 && in_tlp_after[last_real_index])) @(negedge hclk);

    // The write is handed to the service process without waiting, so that the
    // next flits can be armed inside the reset. It is taken after the reset is
    // requested, so the link side cannot serve it first, and an OKAY means that
    // it was made after the reset. Only MPS changes, which MRd verdicts ignore.
    command_address = ADDR_CTRL;
    command_data    = 32'h0000_051F;
    command_size    = 3'd2;
    command_kind    = CMD_WRITE;
    command_issued  = command_issued + 1;
    reset_request_len = shortest;
    reset_request     = 1'b1;
    while (link_reset_edges == 0) @(posedge link_clk);
    settled = 0;
    for (int k = 0; k < exp_count; k++) begin
      if (pres_cycle[k] >= 0 && pres_cycle[k] <= reset_cycle - 16) settled = k + 1;
    end
    if (out_count < settled) fail($sformatf("reset_link shortest: %0d beats out at the reset, %0d were presented 16 cycles before", out_count, settled));
    if (!in_tlp_after[last_real_index]) fail("reset_link shortest: the reset did not fall inside a TLP");
    $display("reset_link: %0d-cycle reset after beat %0d, %0d beats and %0d reports out", shortest, last_real_index, out_count, err_count);

    // MRd flits from the first cycle after the reset, judged with reset CTRL and TC_MAP
    clear_traffic();
    clear_link_model();
    append_mrd_flit(8, 8'h41, 7, 1'b1);
    append_mrd_flit(6, 8'h42, 0, 1'b1);
    append_mrd_flit(5, 8'h43, 7, 1'b1, 16);
    append_mrd_flit(8, 8'h44, 0, 1'b1);
    release_traffic();
    wait (command_done == command_issued);
    $display("reset_link: CTRL write across the shortest reset answered %s", command_error ? "ERROR" : "OKAY");

    drain("reset_link flits after the shortest reset");
    if (link_reset_length != shortest) fail($sformatf("reset_link: shortest reset held %0d link cycles, expected %0d", link_reset_length, shortest));
    if (link_low_ns < RESET_HCLK * HCLK_NS || link_low_ns - link_period_ns >= RESET_HCLK * HCLK_NS) begin
      fail($sformatf("reset_link: shortest reset held %0.3f ns, not the shortest legal width", link_low_ns));
    end
    if (pres_cycle[0] != link_release_cycle) fail($sformatf("reset_link: flit after the shortest reset presented at cycle %0d, reset ended at %0d", pres_cycle[0], link_release_cycle));
    check_read(ADDR_CTRL, cfg_ctrl, "reset_link: CTRL after the write across the shortest reset");
    check_read(ADDR_TC_MAP, 32'h1, "reset_link: TC_MAP after the shortest reset");
    check_timestamp("reset_link after the shortest reset");
    check_all("reset_link flits after the shortest reset");

    // Model traffic behind them
    load_case("reset_b");
    configure(case_meta[4], case_meta[5]);
    restart_case("reset_link reset_b after the shortest reset");
  endtask

  // One hclk reset with a read outstanding, then a read in the first cycle after it
  task automatic hclk_reset_with_pending(logic [31:0] pending, logic [31:0] next, logic [31:0] expected, string what,
                                         input int held = 6);
    logic [31:0] data;
    bit          error;
    align_hclk();
    ahb_address(1'b0, pending, 3'd2);
    @(negedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= IDLE;
    @(negedge hclk);
    hresetn <= 1'b0;
    repeat (2) @(negedge hclk);

    // A write during the reset is not taken
    ahb_address(1'b1, ADDR_TC_MAP, 3'd2);
    @(negedge hclk);
    ahb_hsel    <= 1'b0;
    ahb_htrans  <= IDLE;
    ahb_hwdata  <= 32'h5A;
    repeat (held - 3) @(negedge hclk);
    hresetn <= 1'b1;
    ahb_address(1'b0, next, 3'd2);
    ahb_complete(32'h0, data, error);
    if (error || data !== expected) fail($sformatf("%s: first read after hresetn rose gave %h error %0d, expected %h", what, data, error, expected));
  endtask

  task automatic run_reset_hclk();
    logic [31:0] data;
    bit          error;
    int          flit_beat;
    int          serial = 0;
    int          shortest;

    load_case("workload");
    start_run(1'b0, CTRL_RESET, 32'h1);

    // R9: log read waiting behind eight drop records when hresetn falls
    for (int offset = 0; offset < 8; offset++) begin
      flit_beat = exp_count;
      serial    = serial + 1;
      append_mrd_flit(8, serial, 7, 1'b1);
      release_traffic();
      while (pres_cycle[flit_beat] < 0) @(negedge hclk);
      repeat (offset) @(negedge hclk);
      hclk_reset_with_pending(ADDR_LOG + 32 * (offset % 4), (offset % 2 == 0) ? ADDR_ID : ADDR_TC_MAP,
                              (offset % 2 == 0) ? ID_VALUE : 32'h1, $sformatf("reset_hclk pending log read %0d", offset));
      check_read(ADDR_TC_MAP, 32'h1, "reset_hclk: TC_MAP after hresetn");
      drain("reset_hclk drop burst");
    end
    check_counters("reset_hclk after the drop bursts");

    // R18: hclk resets at each FIFO pointer phase, a few cycles after two
    // TC_MAP writes. A replay of the older write would change TC_MAP.
    for (int variant = 0; variant < 16; variant++) begin
      for (int extra = 0; extra < variant % 4; extra++) check_read(ADDR_ID, ID_VALUE, "reset_hclk: read ahead of the reset");
      check_write(ADDR_TC_MAP, 32'h0000_00F0 | 32'(variant), "reset_hclk: stale TC_MAP write");
      check_write(ADDR_TC_MAP, 32'h0000_0001 | 32'(variant << 4), "reset_hclk: TC_MAP ahead of the reset");
      if (variant >= 12) begin
        hclk_reset_with_pending(ADDR_STATUS, ADDR_TC_MAP, cfg_tc_map, "reset_hclk with a read waiting");
      end else begin
        repeat (variant / 4) @(negedge hclk);
        hresetn <= 1'b0;
        repeat (4 + variant % 2) @(negedge hclk);
        hresetn <= 1'b1;
        ahb_address(1'b0, ADDR_TC_MAP, 3'd2);
        ahb_complete(32'h0, data, error);
        if (error || data !== cfg_tc_map) fail($sformatf("reset_hclk: first read after reset %0d gave %h error %0d, expected %h", variant, data, error, cfg_tc_map));
      end
      repeat (12) @(negedge hclk);
      check_read(ADDR_TC_MAP, cfg_tc_map, $sformatf("reset_hclk: TC_MAP after reset %0d", variant));
      check_read(ADDR_CTRL, cfg_ctrl & CTRL_BITS, $sformatf("reset_hclk: CTRL after reset %0d", variant));
      check_counters("reset_hclk after a reset behind two writes");
    end
    check_write(ADDR_TC_MAP, 32'h1, "reset_hclk: TC_MAP back to 1");

    // R8: a write, then a read, in the first cycle after hresetn rises
    @(negedge hclk);
    hresetn <= 1'b0;
    repeat (5) @(negedge hclk);
    hresetn <= 1'b1;
    ahb_address(1'b1, ADDR_TC_MAP, 3'd2);
    ahb_complete(case_meta[5], data, error);
    model_write(ADDR_TC_MAP, case_meta[5], 3'd2, error);
    if (error) fail("reset_hclk: write in the first cycle after hresetn rose answered ERROR");
    @(negedge hclk);
    hresetn <= 1'b0;
    repeat (5) @(negedge hclk);
    hresetn <= 1'b1;
    ahb_address(1'b0, ADDR_TC_MAP, 3'd2);
    ahb_complete(32'h0, data, error);
    if (error || data !== (case_meta[5] & 32'hFF)) fail($sformatf("reset_hclk: read in the first cycle after hresetn rose gave %h error %0d", data, error));
    configure(case_meta[4], case_meta[5]);

    // Workload traffic with hclk resets along the way, the first of them the
    // shortest legal one with a CTRL read in its first cycle after
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    release_traffic();
    shortest = hclk_reset_minimum();
    while (out_count < 16) @(negedge hclk);
    hclk_reset_with_pending(ADDR_LOG + 32, ADDR_CTRL, cfg_ctrl, "reset_hclk shortest reset during traffic", shortest);
    if (hreset_length != shortest) fail($sformatf("reset_hclk: shortest reset held %0d hclk cycles, expected %0d", hreset_length, shortest));
    if (hclk_low_ns < RESET_HCLK * HCLK_NS || hclk_low_ns - HCLK_NS >= RESET_HCLK * HCLK_NS) begin
      fail($sformatf("reset_hclk: shortest reset held %0.3f ns, not the shortest legal width", hclk_low_ns));
    end
    if (stim_pos >= stim_limit) fail("reset_hclk: traffic ended before the shortest reset did");
    check_timestamp("reset_hclk after the shortest reset");
    check_read(ADDR_TC_MAP, cfg_tc_map, "reset_hclk: TC_MAP after the shortest reset");
    while (stim_pos < stim_limit) begin
      repeat (60) @(negedge hclk);
      hclk_reset_with_pending(ADDR_STATUS, ADDR_ID, ID_VALUE, "reset_hclk during traffic");
      check_timestamp("reset_hclk during traffic");
    end
    check_read(ADDR_CTRL, case_meta[4] & CTRL_BITS, "reset_hclk: CTRL after the hclk resets");
    check_read(ADDR_TC_MAP, case_meta[5] & 32'hFF, "reset_hclk: TC_MAP after the hclk resets");
    check_all("reset_hclk workload");
  endtask

  // Link reset with nothing in flight, and the bench state with it
  task automatic restart_link();
    reset_request_len = 20;
    reset_request     = 1'b1;
    while (link_reset_edges == 0) @(posedge link_clk);
    clear_traffic();
    clear_link_model();
    while (link_reset_edges > 0) @(negedge hclk);
    repeat (4) @(negedge hclk);
  endtask

  // Timestamps of log entries first to first + count - 1 never fall, and at
  // most LANES records share one, since at most LANES verdicts leave the
  // lanes in a cycle (section 7.1)
  task automatic check_stamps(int first, int count, string what);
    logic [31:0] data;
    bit          error;
    int          stamp;
    int          previous = -1;
    int          same     = 0;
    for (int entry = first; entry < first + count; entry++) begin
      ahb_read(ADDR_LOG + 32 * (entry % LOG_ENTRIES) + 16, data, error);
      stamp = int'(data[31:16]);
      if (error) begin
        fail($sformatf("%s: log entry %0d word 4 answered ERROR", what, entry));
        continue;
      end
      if (previous >= 0 && ((stamp - previous) & 16'hFFFF) >= 16'h8000) begin
        fail($sformatf("%s: log entry %0d has timestamp %0d, below %0d of the entry before", what, entry, stamp, previous));
      end
      same = (stamp == previous) ? same + 1 : 1;
      if (same > LANES) fail($sformatf("%s: %0d records with timestamp %0d, more than the lanes", what, same, stamp));
      previous = stamp;
    end
  endtask

  // Register rules, log full, LOG_RD rules, drop records of dense drops and hold-buffer overflow
  task automatic run_ahb();
    logic [31:0] data;
    bit          error;
    int          replay_flits;
    int          first;
    int          start;
    int          stop;
    int          rate;
    int          overflow_first;
    int          overflow_out;
    int          overflow_kept;
    int          overflow_backlog;

    load_case("logfull");
    start_run(1'b1, 0, 0);

    // Reset values
    check_read(ADDR_ID, ID_VALUE, "ahb: ID");
    check_read(ADDR_CTRL, CTRL_RESET, "ahb: CTRL reset value");
    check_read(ADDR_TC_MAP, 32'h1, "ahb: TC_MAP reset value");
    check_counters("ahb reset values");
    check_timestamp("ahb after reset");
    check_timestamp("ahb later");

    // Read-write registers keep only their fields
    check_write(ADDR_CTRL, 32'hFFFF_FFFF, "ahb: CTRL all ones");
    check_read(ADDR_CTRL, CTRL_BITS, "ahb: CTRL fields");
    check_write(ADDR_CTRL, 32'h0, "ahb: CTRL zero");
    check_read(ADDR_CTRL, 32'h0, "ahb: CTRL zero");
    check_write(ADDR_CTRL, 32'h0000_0315, "ahb: CTRL pattern");
    check_read(ADDR_CTRL, 32'h0000_0315, "ahb: CTRL pattern");
    check_write(ADDR_TC_MAP, 32'hFFFF_FFFF, "ahb: TC_MAP all ones");
    check_read(ADDR_TC_MAP, 32'hFF, "ahb: TC_MAP fields");
    check_write(ADDR_TC_MAP, 32'h0000_005A, "ahb: TC_MAP pattern");
    check_read(ADDR_TC_MAP, 32'h5A, "ahb: TC_MAP pattern");

    // Read-only registers ignore writes
    check_write(ADDR_ID, 32'h0, "ahb: write to ID");
    check_read(ADDR_ID, ID_VALUE, "ahb: ID after a write");
    check_write(ADDR_LOG_WR, 32'h55, "ahb: write to LOG_WR");
    check_write(ADDR_BACKLOG, 32'h7F, "ahb: write to BACKLOG");
    check_write(ADDR_TIMESTAMP, 32'h0, "ahb: write to TIMESTAMP");
    check_counters("ahb read-only registers");
    check_timestamp("ahb after a TIMESTAMP write");

    // Sizes: reads of any size return the word, writes other than a word are refused
    check_read(ADDR_CTRL + 1, 32'h0000_0315, "ahb: byte read at CTRL + 1", '1, 3'd0);
    check_read(ADDR_CTRL + 3, 32'h0000_0315, "ahb: byte read at CTRL + 3", '1, 3'd0);
    check_read(ADDR_CTRL + 2, 32'h0000_0315, "ahb: halfword read at CTRL + 2", '1, 3'd1);
    check_read(ADDR_ID, ID_VALUE, "ahb: doubleword-size read of ID", '1, 3'd3);
    expect_error_write(ADDR_CTRL, 32'h0000_001F, 3'd0, "ahb: byte write to CTRL");
    expect_error_write(ADDR_CTRL + 2, 32'h0000_001F, 3'd1, "ahb: halfword write to CTRL");
    expect_error_write(ADDR_TC_MAP, 32'h0000_0001, 3'd3, "ahb: doubleword write to TC_MAP");
    expect_error_write(ADDR_TLP_COUNT, 32'h0, 3'd0, "ahb: byte write to TLP_COUNT");
    check_read(ADDR_CTRL, 32'h0000_0315, "ahb: CTRL after refused writes");
    check_read(ADDR_TC_MAP, 32'h5A, "ahb: TC_MAP after refused writes");

    // Unmapped offsets and aliases above bit 13
    check_read(32'h034, 32'h0, "ahb: unmapped 0x034");
    check_read(32'h100, 32'h0, "ahb: unmapped 0x100");
    check_read(32'h1FFC, 32'h0, "ahb: unmapped 0x1FFC");
    check_write(32'h034, 32'hFFFF_FFFF, "ahb: write to unmapped 0x034");
    check_read(32'h034, 32'h0, "ahb: unmapped 0x034 after a write");
    check_read(32'h0000_4000, ID_VALUE, "ahb: ID seen at 0x4000");
    check_read(32'hFFFF_C008, 32'h5A, "ahb: TC_MAP seen at 0xFFFFC008");

    // IDLE and BUSY, deselected and held transfers are not taken
    ahb_hsel   <= 1'b1;
    ahb_hwrite <= 1'b1;
    ahb_haddr  <= ADDR_TC_MAP;
    ahb_htrans <= IDLE;
    ahb_hwdata <= 32'h33;
    repeat (3) @(negedge hclk);
    ahb_htrans <= BUSY;
    repeat (3) @(negedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= NONSEQ;
    repeat (3) @(negedge hclk);
    hready_low <= 1'b1;
    ahb_hsel   <= 1'b1;
    repeat (3) @(negedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_hwrite <= 1'b0;
    @(negedge hclk);
    hready_low <= 1'b0;
    @(negedge hclk);
    check_read(ADDR_TC_MAP, 32'h5A, "ahb: TC_MAP after IDLE, BUSY, deselected and held transfers");

    // SEQ transfers with burst signals are taken as single transfers
    ahb_hburst    <= 3'd3;
    ahb_hprot     <= 4'b1111;
    ahb_hmastlock <= 1'b1;
    ahb_address(1'b1, ADDR_TC_MAP, 3'd2, SEQ);
    ahb_complete(32'h0000_00A5, data, error);
    model_write(ADDR_TC_MAP, 32'hA5, 3'd2, error);
    if (error) fail("ahb: SEQ write answered ERROR");
    ahb_address(1'b0, ADDR_TC_MAP, 3'd2, SEQ);
    ahb_complete(32'h0, data, error);
    if (error || data !== 32'hA5) fail($sformatf("ahb: SEQ read of TC_MAP gave %h error %0d", data, error));
    ahb_hburst    <= 3'd0;
    ahb_hprot     <= 4'b0011;
    ahb_hmastlock <= 1'b0;

    // Log window: words 5 to 7 read 0, writes ignored
    check_read(ADDR_LOG + 32 * 7 + 20, 32'h0, "ahb: log entry 7 word 5");
    check_read(ADDR_LOG + 32 * 255 + 28, 32'h0, "ahb: log entry 255 word 7");
    check_write(ADDR_LOG, 32'h1234_5678, "ahb: write to the log window");

    // Frame error: a lone beat 1, then STATUS and counter clear
    clear_traffic();
    add_stim({1'b0, MASK_BEAT1, {32{32'hF00D_0001}}}, -1, 0);
    release_traffic();
    drain("ahb lone beat");
    model_frame  = 1;
    sticky_frame = 1'b1;
    check_counters("ahb after a sequence error");
    check_write(ADDR_STATUS, 32'h0000_0003, "ahb: STATUS write of ones to the level bits");
    check_read(ADDR_STATUS, status_model(), "ahb: STATUS level bits are not cleared");
    check_write(ADDR_STATUS, 32'h0000_0008, "ahb: STATUS clear FRAME_ERR");
    check_read(ADDR_STATUS, 32'h0, "ahb: STATUS after clearing FRAME_ERR");
    check_write(ADDR_FRAME_ERR_COUNT, 32'hFFFF_FFFF, "ahb: clear FRAME_ERR_COUNT");
    check_counters("ahb after clearing FRAME_ERR_COUNT");

    // Log full with case logfull
    configure(case_meta[4], case_meta[5]);
    clear_traffic();
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    release_traffic();
    check_all("ahb logfull");

    // Each counter clears alone
    check_write(ADDR_TLP_COUNT, 32'h1234_5678, "ahb: clear TLP_COUNT");
    check_counters("ahb after clearing TLP_COUNT");
    check_write(ADDR_DROP_COUNT, 32'h0, "ahb: clear DROP_COUNT");
    check_counters("ahb after clearing DROP_COUNT");
    check_write(ADDR_LOST_COUNT, 32'h1, "ahb: clear LOST_COUNT");
    check_counters("ahb after clearing LOST_COUNT");
    check_write(ADDR_STATUS, 32'h0000_0010, "ahb: STATUS clear LOST");
    check_counters("ahb after clearing LOST");

    // LOG_RD takes only values that leave at most 256 entries
    check_write(ADDR_LOG_RD, 32'h1FF, "ahb: LOG_RD 0x1FF");
    check_counters("ahb after LOG_RD 0x1FF");
    check_write(ADDR_LOG_RD, 32'h001, "ahb: LOG_RD 1");
    check_counters("ahb after LOG_RD 1");
    check_write(ADDR_LOG_RD, 32'h000, "ahb: LOG_RD 0");
    check_counters("ahb after LOG_RD 0");
    check_write(ADDR_LOG_RD, 32'h101, "ahb: LOG_RD 0x101");
    check_counters("ahb after LOG_RD 0x101");
    check_write(ADDR_LOG_RD, 32'hFFFF_FF00, "ahb: LOG_RD 0xFFFFFF00");
    check_counters("ahb after LOG_RD 0x100");

    // The emptied log takes records again: the first ten flits or a few more, up to a TLP boundary
    replay_flits = 10;
    while (2 * replay_flits < int'(case_meta[0]) && !case_flit_closed(replay_flits - 1)) replay_flits++;
    clear_traffic();
    append_case(0, 2 * replay_flits, GAPS_NONE);
    release_traffic();
    check_all("ahb logfull replay");

    // R25: 39 dropped reads back to back from DW 0 of flit 0, the 20th ending
    // in DW 0 of flit 1, in four cycles and then a NOP flit, with the reset
    // CTRL and TC_MAP and an empty log
    restart_link();
    check_counters("ahb after the link reset");
    case_name = "39 drops";
    for (int read = 0; read < 39; read++) stream_tlp(1'b0, 0, 1, 0);
    while (stream_fill != 0) stream_put(32'h0, 1'b0, 1'b0, 1'b0);
    append_nop_flit(0);
    release_traffic();
    check_all("ahb 39 drops in two flits");
    check_stamps(0, 39, "ahb 39 drops in two flits");
    for (int beat = 1; beat < 6; beat++) begin
      if (pres_cycle[beat] != pres_cycle[0] + beat) begin
        fail($sformatf("ahb: beat %0d of the 39 drops presented %0d cycles after beat 0, expected %0d", beat,
                       pres_cycle[beat] - pres_cycle[0], beat));
      end
    end

    // R25: nineteen drops in one flit, every record kept in TLP order
    restart_link();
    case_name = "nineteen drops";
    append_mrd_flit(19, 1, 7, 1'b1);
    append_nop_flit(0);
    release_traffic();
    check_all("ahb nineteen drops");
    check_stamps(0, 19, "ahb nineteen drops");

    // Section 6.3: flits of 19 dropped reads back to back run at one TLP a
    // cycle once the drop queue has filled, which the first two flits do. The
    // log is emptied first, so it holds all 247 records.
    empty_log("ahb");
    case_name = "dropped stream";
    first = exp_count / 2;
    for (int flit = 0; flit < DROP_FLITS; flit++) append_mrd_flit(19, 100 + flit, 1, 1'b1);
    append_nop_flit(0);
    release_traffic();
    check_all("ahb every TLP dropped");
    start = first + 2;
    stop  = first + DROP_FLITS - 1;
    if (out_cycle[2 * start] < 0 || out_cycle[2 * stop] <= out_cycle[2 * start]) begin
      fail("ahb: too few flits of dropped reads left egress to measure the rate");
      rate = 0;
    end else begin
      rate = 1000 * 19 * (stop - start) / (out_cycle[2 * stop] - out_cycle[2 * start]);
    end
    $display("ahb: %0d flits of 19 dropped reads, %0d TLPs a kilocycle from flit 2 to flit %0d", DROP_FLITS, rate, DROP_FLITS - 1);
    $display("FIGURE dropped_tlps_per_kilocycle %0d", rate);
    if (rate < 1000 - RATE_MARGIN || rate > 1000 + RATE_MARGIN) begin
      fail($sformatf("ahb: a stream of dropped TLPs ran at %0d TLPs a kilocycle, expected 1000 within %0d (section 6.3)", rate,
                     RATE_MARGIN));
    end

    // Hold-buffer overflow: the hold buffer filled against a stalled egress,
    // then twenty flits more, all refused
    reset_request_len = 20;
    reset_request     = 1'b1;
    while (link_reset_edges == 0) @(posedge link_clk);
    clear_traffic();
    clear_link_model();
    ready_mode = READY_LOW;
    credit_off = 1'b1;
    while (link_reset_edges > 0) @(negedge hclk);
    fill_hold_buffer("ahb", 0, overflow_kept, overflow_backlog);
    for (int flit = 0; flit < 20; flit++) append_lost_nop_flit(0);
    release_traffic();
    while (stim_pos < stim_limit) @(posedge link_clk);
    repeat (60) @(posedge link_clk);
    model_overflow = model_overflow + 20;
    check_read(ADDR_BACKLOG, overflow_backlog, "ahb: BACKLOG with the hold buffer full");
    check_read(ADDR_OVERFLOW_COUNT, model_overflow, "ahb: OVERFLOW_COUNT after twenty more flits");
    check_read(ADDR_STATUS, 32'h4, "ahb: STATUS after the overflow");

    // R34: a beat 0 taken with 64 flits held is refused, even when one flit
    // leaves before its beat 1, and the flit behind it finds 63 held and is
    // kept. This assumes that once two beats leave, the block passes two
    // more on beyond the hold buffer in stream order, one of them a beat 1.
    overflow_first = stim_count;
    append_lost_nop_flit(0);
    append_nop_flit(0);
    stim_limit = overflow_first + 1;
    while (stim_pos < stim_limit) @(negedge link_clk);
    repeat (8) @(negedge link_clk);
    overflow_out = out_count;
    ready_pulse(2);
    repeat (60) @(negedge link_clk);
    if (out_count != overflow_out + 2) fail($sformatf("ahb: %0d beats left in two cycles of eg_ready, expected 2", out_count - overflow_out));
    model_overflow = model_overflow + 1;
    check_read(ADDR_OVERFLOW_COUNT, model_overflow, "ahb: OVERFLOW_COUNT after a beat 0 taken with 64 flits held (section 6.4)");
    check_read(ADDR_BACKLOG, overflow_backlog - 1, "ahb: BACKLOG after one flit left, 63 held");
    stim_limit = overflow_first + 2;
    while (stim_pos < stim_limit) @(negedge link_clk);
    repeat (20) @(negedge link_clk);
    check_read(ADDR_OVERFLOW_COUNT, model_overflow, "ahb: OVERFLOW_COUNT after the beat 1 of the refused flit");
    check_read(ADDR_FRAME_ERR_COUNT, 32'h0, "ahb: FRAME_ERR_COUNT after the beat 1 of the refused flit (section 6.4)");
    release_traffic();
    while (stim_pos < stim_limit) @(negedge link_clk);
    repeat (20) @(negedge link_clk);
    check_read(ADDR_OVERFLOW_COUNT, model_overflow, "ahb: OVERFLOW_COUNT after a beat 0 taken with 63 flits held (section 6.4)");
    check_read(ADDR_BACKLOG, overflow_backlog, "ahb: BACKLOG with 64 flits held again");
    ready_mode = READY_HIGH;
    drain("ahb after the overflow");
    if (out_count != 2 * (overflow_kept + 1)) begin
      fail($sformatf("ahb: %0d beats left after the overflow, expected %0d", out_count, 2 * (overflow_kept + 1)));
    end
    sticky_overflow = 1'b1;
    check_write(ADDR_STATUS, 32'h0000_0004, "ahb: STATUS clear OVERFLOW");
    check_write(ADDR_OVERFLOW_COUNT, 32'h0, "ahb: clear OVERFLOW_COUNT");
    check_counters("ahb after the overflow");
    credit_off = 1'b0;
  endtask

  // Sequence and mask errors injected around the frame case, with idle gaps and
  // isolated flits, then discarded beats 0, runs of flit starts, starts near
  // the read-back of a lone beat 0, and stray and refused beats during a stall
  task automatic run_frame();
    int flits;
    int injected   = 0;
    int late_flits = 0;
    int first;
    int run_start [2];
    int waiting;
    int waiting_out;
    int ahead;
    int decoy_pos;
    int start_out;
    bit start_before = 1'b0;
    bit start_after  = 1'b0;
    int kept;
    int backlog;
    logic [1152:0] decoy;
    logic [31:0]   data;
    bit            error;
    load_case("frame");
    start_run(1'b0, case_meta[4], case_meta[5]);
    flits = int'(case_meta[0]) / 2;
    r5_on = 1'b1;
    for (int flit = 0; flit < flits; flit++) begin
      case (flit % 12)
        2: begin
          add_stim({1'b0, MASK_BEAT0, {32{32'hBAD0_0002}}}, -1, 3);
          injected++;
        end
        4: begin
          add_stim({1'b1, MASK_BEAT0, {32{32'hBAD0_0004}}}, -1, 2);
          injected++;
        end
        9: begin
          add_stim(case_ingress[2 * flit][1152:0], -1, 1);
          injected++;
        end
        10: begin
          add_stim({1'b0, MASK_BEAT1, {32{32'hBAD0_000A}}}, -1, 0);
          add_stim({1'b0, MASK_BEAT0, {32{32'hBAD1_000A}}}, -1, 0);
          injected += 2;
        end
        default: ;
      endcase
      first = stim_count;
      append_case(2 * flit, 2, GAPS_RANDOM);
      case (flit % 6)
        0: stim_gap[first] = 30;
        3: begin
          stim_gap[first]     = 12;
          stim_gap[first + 1] = 5;
        end
        default: ;
      endcase
      if (flit % 12 == 9 || flit % 12 == 4) stim_gap[first] = (flit % 24 < 12) ? 0 : 4;

      // Mask forms: a TLP byte low, a DLP byte high, both beats, all low
      case (flit % 12)
        5: begin
          stim_beat[first][1024 + (flit * 7) % 128] = 1'b0;
          injected++;
        end
        7: begin
          stim_beat[first + 1][1024 + 108 + flit % 20] = 1'b1;
          injected++;
        end
        8: begin
          stim_beat[first][1024 + 3]       = 1'b0;
          stim_beat[first + 1][1024 + 127] = 1'b1;
          injected++;
        end
        11: begin
          stim_beat[first][1151:1024]     = '0;
          stim_beat[first + 1][1151:1024] = '0;
          injected++;
        end
        default: ;
      endcase
    end
    model_frame  = model_frame + injected;
    sticky_frame = (model_frame != 0);
    release_traffic();
    check_all("frame");
    $display("frame: %0d sequence and mask errors injected, isolated flits left within %0d cycles", injected, max_r5_latency);
    check_write(ADDR_STATUS, 32'h0000_0008, "frame: STATUS clear FRAME_ERR");
    check_write(ADDR_FRAME_ERR_COUNT, 32'h0, "frame: clear FRAME_ERR_COUNT");
    check_counters("frame after clearing");

    // R20: isolated flits whose last TLP starts late leave without the next flit
    // when the DWs that it is judged on end by DW 58
    first          = exp_count / 2;
    max_r5_latency = 0;
    load_case("late");
    append_case(0, int'(case_meta[0]), GAPS_ISOLATED);
    release_traffic();
    check_all("late");
    for (int flit = first; flit < exp_count / 2; flit++) begin
      if (!flit_late[flit] && exp_beat[2 * flit + 1][1088 + 16 +: 11] != 0) late_flits++;
    end
    $display("late: %0d isolated flits with a start from DW 48 judged in the flit, all left within %0d cycles", late_flits, max_r5_latency);
    if (late_flits < 20) fail($sformatf("late: only %0d flits with a late start judged in the flit", late_flits));

    // Isolated flits of one to three TLPs
    load_case("sparse");
    append_case(0, int'(case_meta[0]), GAPS_ISOLATED);
    release_traffic();
    check_all("sparse isolated");
    $display("frame: %0d beats of isolated flits checked against their latency, %0d of them early", exact_checked, early_beats);
    r5_on = 1'b0;

    // R33: the header DW0 of each even flit's last TLP is DW 0 of the next
    // flit. A copy of that beat 0 with the TC inverted comes first and is
    // discarded by the real one 0 to 7 cycles later, so a verdict from the
    // copy would be wrong.
    load_case("discard");
    configure(case_meta[4], case_meta[5]);
    flits    = int'(case_meta[0]) / 2;
    injected = 0;
    for (int flit = 0; flit < flits; flit++) begin
      if (flit % 2 == 1) begin
        decoy        = case_ingress[2 * flit][1152:0];
        decoy[15:13] = ~decoy[15:13];
        add_stim(decoy, -1, 0);
        injected++;
      end
      first = stim_count;
      append_case(2 * flit, 2, GAPS_NONE);
      if (flit % 2 == 1) stim_gap[first] = (flit % 16) / 2;
    end
    model_frame  = model_frame + injected;
    sticky_frame = 1'b1;
    release_traffic();
    check_all("discard");
    $display("discard: %0d waiting headers whose next beat 0 was discarded by a new flit start", injected);

    // R35: a run of 24 flit starts while flits wait in the hold buffer, with
    // eg_ready raised as the run begins and then 12 cycles ahead of it
    load_case("reset_a");
    configure(case_meta[4], case_meta[5]);
    waiting = exp_count;
    append_case(0, 40, GAPS_NONE);
    run_start[0] = stim_count;
    for (int beat = 0; beat < 24; beat++) add_stim({1'b1, MASK_BEAT0, {32{32'hBAD0_3500 | 32'(beat)}}}, -1, 0);
    append_case(40, 40, GAPS_NONE);
    run_start[1] = stim_count;
    for (int beat = 0; beat < 24; beat++) add_stim({1'b1, MASK_BEAT0, {32{32'hBAD1_3500 | 32'(beat)}}}, -1, 0);
    append_case(80, int'(case_meta[0]) - 80, GAPS_NONE);
    model_frame = model_frame + 48;
    for (int round = 0; round < 2; round++) begin
      ready_mode = READY_LOW;
      stim_limit = run_start[round];
      while (stim_pos < stim_limit) @(negedge link_clk);
      repeat (30) @(negedge link_clk);
      ahb_read(ADDR_BACKLOG, data, error);
      if (error || data == 0) fail($sformatf("frame: BACKLOG %0d (error %0d) ahead of run of starts %0d, expected flits waiting", data, error, round));
      waiting_out = out_count;
      waiting     = waiting + 40;
      ready_mode  = READY_HIGH;
      if (round == 1) repeat (12) @(negedge link_clk);
      stim_limit = run_start[round] + 26;
      while (stim_pos < stim_limit) @(negedge link_clk);
      repeat (200) @(negedge link_clk);
      $display("frame: %0d flits waiting ahead of run of starts %0d, %0d beats out after it", data, round, out_count - waiting_out);
      if (out_count < waiting) fail($sformatf("frame: %0d of %0d beats out after run of starts %0d (R35)", out_count, waiting, round));
    end
    release_traffic();
    check_all("frame runs of starts");

    // R52: eight flits and a lone beat 0 against a stalled egress, so that the
    // beat 0 waits in the hold buffer behind them. eg_ready then rises, and
    // the new start that discards the lone beat 0 comes 0 to 23 cycles
    // later, which covers every cycle from the release until every beat
    // ahead has left. Whichever cycle the block would read the lone beat 0
    // back in, a start lies in that cycle and in the next. The lone beat 0
    // has the TC of its flit inverted, so a verdict from it would differ.
    clear_traffic();
    for (int variant = 0; variant < 24; variant++) begin
      ready_mode = READY_LOW;
      repeat (2) @(negedge link_clk);
      for (int flit = 0; flit < 8; flit++) append_mrd_flit(1 + (flit + variant) % 3, 8 * variant + flit, 0, 1'b1);
      ahead     = exp_count;
      decoy_pos = stim_count;
      add_stim('0, -1, 0);
      append_mrd_flit(2, 200 + variant, 0, 1'b1);
      stim_beat[decoy_pos]        = stim_beat[decoy_pos + 1];
      stim_beat[decoy_pos][15:13] = ~stim_beat[decoy_pos][15:13];
      stim_limit = decoy_pos + 1;
      while (stim_pos < stim_limit) @(negedge link_clk);
      repeat (20) @(negedge link_clk);
      ready_mode = READY_HIGH;
      repeat (variant) @(negedge link_clk);
      start_out  = out_count;
      stim_limit = stim_count;
      if (start_out < ahead - 8) start_before = 1'b1;
      if (variant == 23 && start_out >= ahead) start_after = 1'b1;
      model_frame = model_frame + 1;
      drain("frame start near the read-back of a lone beat 0");
    end
    check_counters("frame starts near the read-back of a lone beat 0");
    check_log("frame starts near the read-back of a lone beat 0");
    if (!start_before) fail("frame: no new start while more than eight beats ahead of the lone beat 0 were still to leave");
    if (!start_after) fail("frame: the last new start came before every beat ahead of the lone beat 0 had left");

    // A lone beat 0 as a backlog drains: eight flits arrive against a stalled
    // egress, eg_ready rises, and 0 to 11 flits of one read follow with an
    // idle cycle ahead of each beat 0. Then comes a beat 0 with the TC of its
    // flit inverted, which the real beat 0 discards 0 to 3 cycles later, and
    // the real beat 1 follows 0 to 2 cycles after that. Some lone beat 0 thus
    // arrives as the last beat waiting in the hold buffer is read.
    clear_traffic();
    case_name = "lone beats 0";
    for (int variant = 0; variant < 48; variant++) begin
      ready_mode = READY_LOW;
      repeat (2) @(negedge link_clk);
      for (int flit = 0; flit < 8; flit++) append_mrd_flit(1 + (flit + variant) % 3, 8 * variant + flit, 0, 1'b1);
      release_traffic();
      while (stim_pos < stim_limit) @(negedge link_clk);
      repeat (8) @(negedge link_clk);
      for (int flit = 0; flit < variant % 12; flit++) append_mrd_flit(1, 100 + flit, 0, 1'b1, 1);
      decoy_pos = stim_count;
      add_stim('0, -1, 1);
      append_mrd_flit(2, 150 + variant, 0, 1'b1, variant / 12);
      stim_beat[decoy_pos]        = stim_beat[decoy_pos + 1];
      stim_beat[decoy_pos][15:13] = ~stim_beat[decoy_pos][15:13];
      stim_gap[decoy_pos + 2]     = variant % 3;
      ready_mode  = READY_HIGH;
      release_traffic();
      model_frame = model_frame + 1;
      drain("frame lone beat 0 as a backlog drains");
    end
    check_counters("frame lone beats 0 as a backlog drains");

    // R60: a stray beat 1 with ten flits held, then the hold buffer filled
    // until a flit is refused, a stray beat 1 and one more refused flit, all
    // against a stalled egress. Every held flit then leaves unchanged, its
    // beat 1 numbered in its DLP bytes.
    clear_traffic();
    empty_log("frame");
    ready_mode = READY_LOW;
    credit_off = 1'b1;
    repeat (4) @(negedge link_clk);
    for (int flit = 0; flit < 10; flit++) append_nop_flit(0);
    add_stim({1'b0, MASK_BEAT1, {32{32'hBAD0_6001}}}, -1, 0);
    fill_hold_buffer("frame", 10, kept, backlog);
    add_stim({1'b0, MASK_BEAT1, {32{32'hBAD0_6002}}}, -1, 0);
    append_lost_nop_flit(0);
    add_stim({1'b0, MASK_BEAT1, {32{32'hBAD0_6003}}}, -1, 0);
    release_traffic();
    while (stim_pos < stim_limit) @(negedge link_clk);
    repeat (20) @(negedge link_clk);
    model_frame     = model_frame + 3;
    model_overflow  = model_overflow + 1;
    sticky_frame    = 1'b1;
    check_read(ADDR_OVERFLOW_COUNT, model_overflow, "frame: OVERFLOW_COUNT after two refused flits");
    check_read(ADDR_FRAME_ERR_COUNT, model_frame, "frame: FRAME_ERR_COUNT after three stray beats 1");
    check_read(ADDR_BACKLOG, backlog, "frame: BACKLOG after stray and refused beats with 64 flits held");
    ready_mode = READY_HIGH;
    credit_off = 1'b0;
    check_all("frame stray and refused beats during a stall");
  endtask

  // Long TLPs and late starts, then flits of many short TLPs at full rate,
  // then writes carried from every search position
  task automatic run_spanning();
    run_case("spanning", GAPS_NONE);
    load_case("packed");
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    release_traffic();
    check_all("packed");

    // Carried ends. Their 1,990 flits fit MAX_BEATS only in cleared traffic arrays.
    clear_traffic();
    case_name = "carried ends";
    append_carried_ends();
    release_traffic();
    check_all("carried ends");
    $display("carried ends: %0d flits, %0d TLPs, %0d drop reports", exp_count / 2, stream_serial, exp_error_count);
  endtask

  // Rules with two of them disabled, then flits whose walk needs a second
  // cycle after each first-cycle head and end, with random eg_ready
  task automatic run_rules_masked();
    ready_mode = READY_RANDOM;
    ready_pct  = 85;
    run_case("rules_masked", GAPS_NONE);
    load_case("early");
    configure(case_meta[4], case_meta[5]);
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    release_traffic();
    check_all("early");
  endtask

  // Isolated flits with more starts in a beat than lanes leave one cycle
  // later for each further group of LANES starts, and so do the flits behind
  // them
  task automatic run_groups();
    int after_ten;
    int after_six;
    int after_five;
    int latency_after_ten [2];
    int latency_after_six [2];
    int latency_after_five [2];
    int first;
    int first_beat;
    int first_reports;
    group_latency = 1'b1;
    load_case("packed");
    start_run(1'b0, case_meta[4], case_meta[5]);
    append_case(0, int'(case_meta[0]), GAPS_ISOLATED);
    release_traffic();
    check_all("groups packed");
    load_case("dense");
    append_case(0, int'(case_meta[0]), GAPS_ISOLATED);
    release_traffic();
    check_all("groups dense");

    // Back-to-back flits behind an idle block, against the latency rule: four
    // MRd32 behind ten, behind three flits of 2 * LANES, and one behind three
    // flits of LANES + 1 in beat 0 (R56). The last flit of each of the
    // latter two leaves within LATENCY_LIMIT.
    append_mrd_flit(10, 80, 0, 1'b1, ISOLATION_GAP);
    after_ten = exp_count / 2;
    append_mrd_flit(LIMIT_STARTS, 81, 0, 1'b1);
    append_mrd_flit(2 * LANES, 82, 0, 1'b1, ISOLATION_GAP);
    append_mrd_flit(2 * LANES, 83, 0, 1'b1);
    append_mrd_flit(2 * LANES, 84, 0, 1'b1);
    after_six = exp_count / 2;
    append_mrd_flit(LIMIT_STARTS, 85, 0, 1'b1);
    append_mrd_flit(LANES + 1, 86, 0, 1'b1, ISOLATION_GAP);
    append_mrd_flit(LANES + 1, 87, 0, 1'b1);
    append_mrd_flit(LANES + 1, 88, 0, 1'b1);
    after_five = exp_count / 2;
    append_mrd_flit(1, 89, 0, 1'b1);
    release_traffic();
    drain("groups flits behind denser flits");
    check_counters("groups flits behind denser flits");
    check_rule_egress(after_ten - 1, after_ten, "groups four behind ten");
    check_rule_egress(after_six - 3, after_six, "groups four behind flits of 2 * LANES");
    check_rule_egress(after_five - 3, after_five, "groups one behind flits of LANES + 1");
    for (int beat = 0; beat < 2; beat++) begin
      latency_after_ten[beat]  = out_cycle[2 * after_ten + beat] - pres_cycle[2 * after_ten + beat];
      latency_after_six[beat]  = out_cycle[2 * after_six + beat] - pres_cycle[2 * after_six + beat];
      latency_after_five[beat] = out_cycle[2 * after_five + beat] - pres_cycle[2 * after_five + beat];
      if (latency_after_six[beat] > LATENCY_LIMIT || latency_after_five[beat] > LATENCY_LIMIT) begin
        fail($sformatf("groups: beat %0d behind denser flits left %0d and %0d cycles after it was presented, above %0d (section 6.3)",
                       beat, latency_after_six[beat], latency_after_five[beat], LATENCY_LIMIT));
      end
    end
    $display("groups: flit of four TLPs left %0d and %0d cycles after its beats behind a flit of ten, %0d and %0d behind flits of %0d",
             latency_after_ten[0], latency_after_ten[1], latency_after_six[0], latency_after_six[1], 2 * LANES);
    $display("groups: flit of one TLP left %0d and %0d cycles after its beats behind flits of %0d", latency_after_five[0],
             latency_after_five[1], LANES + 1);

    // R55: isolated flits of four to eight TLPs that each fail a rule
    for (int count = 4; count <= 8; count++) append_rule_flit(count, 90 + count, 0, ISOLATION_GAP);
    release_traffic();
    check_all("groups four to eight drops a flit");
    $display("groups: %0d beats of isolated flits checked against their latency, %0d late and %0d early", exact_checked, late_beats,
             early_beats);

    // Isolated flits of the start patterns, every read dropped in one of
    // the two flits of each
    case_name = "start patterns";
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      for (int odd = 0; odd < 2; odd++) append_pattern_flit(START_PATTERNS[pattern], 2 * pattern + odd, odd, ISOLATION_GAP);
    end
    release_traffic();
    check_all("groups start patterns");

    // In each beat, 0 to 10 reads and then a TLP that crosses into the next
    // beat and ends 3 to 9 DWs into it, where a dropped read starts. The next
    // beat's walk thus begins at every early DW while the beat ahead takes
    // one to three groups. The flits run back to back, then again with
    // random eg_ready.
    configure(CTRL_RESET, 32'h1);
    case_name = "landings";
    for (int round = 0; round < 2; round++) begin
      empty_log("groups");
      for (int reads = 0; reads <= 10; reads += 2) begin
        for (int landing = 3; landing <= 9; landing++) begin
          for (int beat = 0; beat < 2; beat++) begin
            for (int read = 0; read < reads && stream_fill + 3 < 32 + 27 * beat; read++) stream_tlp(1'b0, 0, 0, 0);
            stream_reach((beat == 0) ? 32 + landing : landing);
            stream_tlp(1'b0, 0, 7, 0);
          end
        end
      end
      while (stream_fill != 0) stream_reach(0);
      if (round == 1) begin
        ready_mode = READY_RANDOM;
        ready_pct  = 60;
      end
      release_traffic();
      check_all($sformatf("groups landings, round %0d", round));
      ready_mode = READY_HIGH;
    end

    // Random short TLPs at full rate, then with random idle cycles and
    // eg_ready, so that the later groups of a beat and a table held behind
    // them take many forms. A start left out of its groups or judged twice
    // changes TLP_COUNT, and a dropped one judged in the wrong lane changes
    // its report.
    configure(CTRL_RESET, 32'h1);
    case_name     = "short TLPs";
    first_beat    = exp_count;
    first_reports = exp_error_count;
    for (int round = 0; round < 4; round++) begin
      empty_log("groups");
      first = stim_count;
      append_short(20, round % 2);
      if (round >= 2) begin
        for (int beat = first; beat < stim_count; beat++) begin
          if (random_below(4) == 0) stim_gap[beat] = 1 + random_below(3);
        end
        ready_mode = READY_RANDOM;
        ready_pct  = 70;
      end
      release_traffic();
      check_all($sformatf("groups short TLPs, round %0d", round));
      ready_mode = READY_HIGH;
    end
    $display("groups: %0d flits of random short TLPs, %0d of their TLPs dropped", (exp_count - first_beat) / 2,
             exp_error_count - first_reports);
  endtask

  // Rules case, then isolated drops: each is logged and err_valid falls again (R17)
  task automatic run_rules();
    int reports;
    run_case("rules", GAPS_RANDOM);
    for (int flit = 0; flit < 8; flit++) begin
      reports = exp_error_count;
      append_mrd_flit(1 + flit % 3, 40 + flit, 4 + flit % 4, 1'b1, ISOLATION_GAP);
      release_traffic();
      drain("rules isolated drop");
      if (exp_error_count == reports) fail("rules: isolated flit without a drop");
      if (err_count != exp_error_count) fail($sformatf("rules: %0d of %0d reports after isolated flit %0d", err_count, exp_error_count, flit));
      if (err_valid) fail($sformatf("rules: err_valid still high after isolated flit %0d", flit));
      check_read(ADDR_LOG_WR, 32'(log_wr), "rules: LOG_WR after an isolated drop");
    end
    check_counters("rules isolated drops");
    check_log("rules isolated drops");

    // R55: isolated flits of four to eight TLPs that each fail a rule
    for (int count = 4; count <= 8; count++) append_rule_flit(count, 60 + count, count, ISOLATION_GAP);
    release_traffic();
    check_all("rules four to eight drops a flit");

    // Payload lengths around a maximum payload size of 128 and 512 bytes
    load_case("mps128");
    configure(case_meta[4], case_meta[5]);
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    release_traffic();
    check_all("rules mps128");
    load_case("mps512");
    configure(case_meta[4], case_meta[5]);
    append_case(0, int'(case_meta[0]), GAPS_NONE);
    release_traffic();
    check_all("rules mps512");
  endtask

  // Random gaps, random eg_ready and long stalls on the workload case
  task automatic run_mix();
    ready_mode      = READY_RANDOM;
    ready_pct       = 75;
    burst_permille  = 4;
    input_pct       = 85;
    stall_full_rate = 1'b1;
    run_case("workload", GAPS_RANDOM);

    // Every pair of last search positions that ends the walk of a flit, with
    // a TLP that crosses into the next flit, so that a walk that runs one
    // cycle too long loses the carried count
    load_case("walk");
    append_case(0, int'(case_meta[0]), GAPS_RANDOM);
    release_traffic();
    check_all("walk");
  endtask

  // ==========================================================================
  // Main and watchdog
  // ==========================================================================

  initial begin
    int seed = 1;
    for (int length = 0; length < 3; length++) begin
      for (int position = 0; position < 2; position++) stall_seen[length][position] = 1'b0;
    end
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h9E37_79B9 ^ $unsigned(seed);
    if (rng_state == 0) rng_state = 1;
    void'($value$plusargs("cases=%s", case_root));
    clear_traffic();
    clear_link_model();
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "workload":     run_workload();
      "rules":        run_rules();
      "rules_masked": run_rules_masked();
      "dense":        run_dense();
      "spanning":     run_spanning();
      "stalls":       run_stalls();
      "reset_link":   run_reset_link();
      "reset_hclk":   run_reset_hclk();
      "ahb":          run_ahb();
      "frame":        run_frame();
      "mix":          run_mix();
      "groups":       run_groups();
      default:        fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #2_000_000;
    fail($sformatf("watchdog: run %s still going after 2 ms", test_name));
    finish_run();
  end

endmodule
