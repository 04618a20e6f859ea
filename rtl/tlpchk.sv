// ============================================================================
// tlpchk.sv
// Flit-mode receive malformed-TLP checker top level
// ============================================================================

module tlpchk import tlpchk_pkg::*; (
  // Clocks and resets
  input  logic                      link_clk,
  input  logic                      link_rst_n,
  input  logic                      hclk,
  input  logic                      hresetn,

  // Flit ingress
  input  logic                      in_valid,
  input  logic                      in_flit_start,
  input  logic [1023:0]             in_data,
  input  logic [127:0]              in_tlp_mask,

  // Egress
  output logic                      eg_valid,
  input  logic                      eg_ready,
  output logic [1023:0]             eg_data,
  output logic [31:0]               eg_dw_valid,
  output logic [31:0]               eg_sop,
  output logic [31:0]               eg_eop,
  output logic [31:0]               eg_drop,

  // Error reports
  output logic                      err_valid,
  output logic [4:0]                err_code,
  output logic [2:0]                err_lane,
  output logic [7:0]                err_index,
  output logic                      err_lost,

  // AHB-Lite slave
  input  logic                      ahb_hsel,
  input  logic [31:0]               ahb_haddr,
  input  logic [1:0]                ahb_htrans,
  input  logic                      ahb_hwrite,
  input  logic [2:0]                ahb_hsize,
  input  logic [2:0]                ahb_hburst,
  input  logic [3:0]                ahb_hprot,
  input  logic                      ahb_hmastlock,
  input  logic                      ahb_hready,
  input  logic [31:0]               ahb_hwdata,
  output logic                      ahb_hreadyout,
  output logic [31:0]               ahb_hrdata,
  output logic                      ahb_hresp,

  // Scan
  input  logic                      scan_en,
  // The chains are stitched in the netlist, so the RTL leaves scan_in open
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]               scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]               scan_out
);

  // ==========================================================================
  // Signals
  // ==========================================================================

  // Gated clocks
  logic                              front_clk;
  logic                              set0_clk;
  logic                              set1_clk;
  logic                              egress_clk;
  logic [LANES-1:0]                  lane_clk;

  // Beat bus
  logic                              beat_valid;
  logic                              beat_index;
  logic [BEAT_DWS*32-1:0]            beat_data;
  logic                              beat_discard;
  logic                              frame_error;
  logic                              overflow;
  logic                              ingress_busy;

  // Hold buffer
  logic                              direct;
  logic                              bypass;
  logic                              flit_release;
  logic [1:0]                        read_taken;
  logic [1:0]                        read_valid;
  logic [BEAT_DWS*32-1:0]            read_data;
  logic                              waiting;
  logic                              all_read;
  logic [HOLD_BITS:0]                backlog;
  logic                              hold_full;
  logic                              hold_clock_enable;

  // Extractor
  logic                              load_valid;
  logic [SEQ_BITS-1:0]               load_seq;
  logic [LANES-1:0]                  record_valid;
  logic [LANES-1:0][KEPT_DWS*32-1:0] record_dws;
  logic [LANES-1:0][2:0]             record_prefix;
  logic [LANES-1:0][SEQ_BITS-1:0]    record_seq;
  logic [LANES-1:0][5:0]             record_pos;
  logic                              walk_valid;
  logic [SEQ_BITS-1:0]               walk_seq;
  logic                              walk_index;
  logic [BEAT_DWS-1:0]               walk_sop;
  logic [BEAT_DWS-1:0]               walk_eop;
  logic [3:0]                        walk_starts;
  logic                              move_valid;
  logic [BEAT_DWS*32-1:0]            move_data;
  logic [SEQ_BITS-1:0]               move_seq;
  logic                              move_index;
  logic                              move_ready;
  logic                              record_free;
  logic [2:0]                        log_release;
  logic                              extractor_busy;

  // Lanes
  logic [LANES-1:0]                  verdict_valid;
  logic [LANES-1:0][SEQ_BITS-1:0]    verdict_seq;
  logic [LANES-1:0][5:0]             verdict_pos;
  logic [LANES-1:0]                  verdict_drop;
  logic [LANES-1:0][4:0]             verdict_code;
  logic [LANES-1:0][2:0]             verdict_prefix;
  logic [LANES-1:0][127:0]           verdict_header;
  logic [LANES-1:0]                  lane_busy;

  // Sequencer and egress
  logic [SEQ_BITS-1:0]               mark_seq;
  logic                              mark_index;
  logic                              mark_complete;
  logic [BEAT_DWS-1:0]               mark_sop;
  logic [BEAT_DWS-1:0]               mark_eop;
  logic [BEAT_DWS-1:0]               mark_drop;
  logic                              egress_busy;
  logic                              record_busy;

  // Configuration
  logic [4:0]                        rule_enable;
  logic [2:0]                        mps;
  logic [7:0]                        tc_map;

  // Resets
  logic                              core_rst_n;

  // Gate enables
  logic                              gate_reset;
  logic                              front_enable;
  logic                              set_enable;
  logic                              egress_enable;
  logic [LANES-1:0]                  lane_enable;

  // ==========================================================================
  // Regional clock gates
  // ==========================================================================

  // Every enable is forced on in reset so that the gated flops see it. The
  // reset term is registered, because the port's budget counts from the
  // leaves' clock and the gates see the clock 300 to 500 ps earlier. A gated
  // flop then resets from the second cycle of the reset, which the minimum
  // reset length covers.
  always_ff @(posedge link_clk) begin
    gate_reset <= !link_rst_n;
  end

  // The hold buffer, front, lanes, sequencer and egress take the reset one
  // cycle late from this register, because the port's 300 ps input delay
  // leaves too little of the cycle to reach flops across the die. The beat
  // register, eg_valid and the control side keep the port's reset, so no
  // port takes a transfer in reset, eg_valid is low from its first cycle, and
  // a beat in the first cycle after it ends still finds the rest released.
  always_ff @(posedge link_clk) begin
    core_rst_n <= link_rst_n;
  end

  // in_valid reaches only the ungated beat register, and the front gate opens
  // on its registered copy and on read data landing in the read registers
  assign front_enable  = gate_reset || ingress_busy || (|read_valid) || extractor_busy;
  assign set_enable    = gate_reset || hold_clock_enable;
  assign egress_enable = gate_reset || egress_busy || record_busy || move_valid ||
                         walk_valid || (|verdict_valid) || load_valid;

  tlpchk_clock_gate u_gate_front (
    .clk         (link_clk),
    .enable      (front_enable),
    .test_enable (scan_en),
    .gated_clk   (front_clk)
  );

  tlpchk_clock_gate u_gate_set0 (
    .clk         (link_clk),
    .enable      (set_enable),
    .test_enable (scan_en),
    .gated_clk   (set0_clk)
  );

  tlpchk_clock_gate u_gate_set1 (
    .clk         (link_clk),
    .enable      (set_enable),
    .test_enable (scan_en),
    .gated_clk   (set1_clk)
  );

  tlpchk_clock_gate u_gate_egress (
    .clk         (link_clk),
    .enable      (egress_enable),
    .test_enable (scan_en),
    .gated_clk   (egress_clk)
  );

  // ==========================================================================
  // Ingress and hold buffer
  // ==========================================================================

  tlpchk_ingress u_ingress (
    .port_clk      (link_clk),
    .rst_n         (link_rst_n),
    .in_valid      (in_valid),
    .in_flit_start (in_flit_start),
    .in_data       (in_data),
    .in_tlp_mask   (in_tlp_mask),
    .hold_full     (hold_full),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_discard  (beat_discard),
    .frame_error   (frame_error),
    .overflow      (overflow),
    .busy          (ingress_busy)
  );

  tlpchk_hold_buffer u_hold_buffer (
    .clk          (link_clk),
    .rst_n        (core_rst_n),
    .set0_clk     (set0_clk),
    .set1_clk     (set1_clk),
    .beat_valid   (beat_valid),
    .beat_index   (beat_index),
    .beat_data    (beat_data),
    .beat_discard (beat_discard),
    .direct       (direct),
    .bypass       (bypass),
    .flit_release (flit_release),
    .read_taken   (read_taken),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .waiting      (waiting),
    .all_read     (all_read),
    .backlog      (backlog),
    .hold_full    (hold_full),
    .clock_enable (hold_clock_enable)
  );

  // ==========================================================================
  // Extractor
  // ==========================================================================

  tlpchk_extractor u_extractor (
    .clk           (front_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_index    (beat_index),
    .beat_data     (beat_data),
    .beat_discard  (beat_discard),
    .direct        (direct),
    .bypass        (bypass),
    .waiting       (waiting),
    .all_read      (all_read),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .read_taken    (read_taken),
    .release_flit  (flit_release),
    .record_free   (record_free),
    .log_release   (log_release),
    .load_valid    (load_valid),
    .load_seq      (load_seq),
    .record_valid  (record_valid),
    .record_dws    (record_dws),
    .record_prefix (record_prefix),
    .record_seq    (record_seq),
    .record_pos    (record_pos),
    .walk_valid    (walk_valid),
    .walk_seq      (walk_seq),
    .walk_index    (walk_index),
    .walk_sop      (walk_sop),
    .walk_eop      (walk_eop),
    .walk_starts   (walk_starts),
    .move_valid    (move_valid),
    .move_data     (move_data),
    .move_seq      (move_seq),
    .move_index    (move_index),
    .move_ready    (move_ready),
    .busy          (extractor_busy)
  );

  // ==========================================================================
  // Check lanes
  // ==========================================================================

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_enable[lane] = gate_reset || record_valid[lane] || lane_busy[lane];

    tlpchk_clock_gate u_gate_lane (
      .clk         (link_clk),
      .enable      (lane_enable[lane]),
      .test_enable (scan_en),
      .gated_clk   (lane_clk[lane])
    );

    tlpchk_lane u_lane (
      .clk            (lane_clk[lane]),
      .rst_n          (core_rst_n),
      .record_valid   (record_valid[lane]),
      .record_dws     (record_dws[lane]),
      .record_prefix  (record_prefix[lane]),
      .record_seq     (record_seq[lane]),
      .record_pos     (record_pos[lane]),
      .rule_enable    (rule_enable),
      .mps            (mps),
      .tc_map         (tc_map),
      .verdict_valid  (verdict_valid[lane]),
      .verdict_seq    (verdict_seq[lane]),
      .verdict_pos    (verdict_pos[lane]),
      .verdict_drop   (verdict_drop[lane]),
      .verdict_code   (verdict_code[lane]),
      .verdict_prefix (verdict_prefix[lane]),
      .verdict_header (verdict_header[lane]),
      .busy           (lane_busy[lane])
    );
  end

  // ==========================================================================
  // Sequencer and egress
  // ==========================================================================

  tlpchk_sequencer u_sequencer (
    .clk           (egress_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .load_valid    (load_valid),
    .load_seq      (load_seq),
    .walk_valid    (walk_valid),
    .walk_seq      (walk_seq),
    .walk_index    (walk_index),
    .walk_sop      (walk_sop),
    .walk_eop      (walk_eop),
    .walk_starts   (walk_starts),
    .verdict_valid (verdict_valid),
    .verdict_seq   (verdict_seq),
    .verdict_pos   (verdict_pos),
    .verdict_drop  (verdict_drop),
    .mark_seq      (mark_seq),
    .mark_index    (mark_index),
    .mark_complete (mark_complete),
    .mark_sop      (mark_sop),
    .mark_eop      (mark_eop),
    .mark_drop     (mark_drop),
    .busy          (record_busy)
  );

  tlpchk_egress u_egress (
    .clk           (egress_clk),
    .rst_n         (core_rst_n),
    .port_rst_n    (link_rst_n),
    .scan_en       (scan_en),
    .move_valid    (move_valid),
    .move_data     (move_data),
    .move_seq      (move_seq),
    .move_index    (move_index),
    .move_ready    (move_ready),
    .mark_seq      (mark_seq),
    .mark_index    (mark_index),
    .mark_complete (mark_complete),
    .mark_sop      (mark_sop),
    .mark_eop      (mark_eop),
    .mark_drop     (mark_drop),
    .record_free   (record_free),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_dw_valid   (eg_dw_valid),
    .eg_sop        (eg_sop),
    .eg_eop        (eg_eop),
    .eg_drop       (eg_drop),
    .busy          (egress_busy)
  );

  // ==========================================================================
  // Control, header log and AHB bridge
  // ==========================================================================

  tlpchk_control u_control (
    .link_clk       (link_clk),
    .link_rst_n     (link_rst_n),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .gate_reset     (gate_reset),
    .scan_en        (scan_en),
    .verdict_valid  (verdict_valid),
    .verdict_pos    (verdict_pos),
    .verdict_drop   (verdict_drop),
    .verdict_code   (verdict_code),
    .verdict_prefix (verdict_prefix),
    .verdict_header (verdict_header),
    .frame_error    (frame_error),
    .overflow       (overflow),
    .backlog        (backlog),
    .log_release    (log_release),
    .rule_enable    (rule_enable),
    .mps            (mps),
    .tc_map         (tc_map),
    .err_valid      (err_valid),
    .err_code       (err_code),
    .err_lane       (err_lane),
    .err_index      (err_index),
    .err_lost       (err_lost),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hmastlock  (ahb_hmastlock),
    .ahb_hready     (ahb_hready),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // ==========================================================================
  // Scan
  // ==========================================================================

  assign scan_out = '0;

endmodule
