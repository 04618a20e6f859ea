// ============================================================================
// tlpchk_extractor.sv
// Window, decode, suffix scan, framing walk and gather
// ============================================================================

module tlpchk_extractor import tlpchk_pkg::*; (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Flit load
  input  logic                                load_valid,
  input  logic [FLIT_DWS*32-1:0]              load_data,
  input  logic [SEQ_BITS-1:0]                 load_seq,
  output logic [1:0]                          window_free,

  // Lane records
  output logic [LANES-1:0]                    record_valid,
  output logic [LANES-1:0][KEPT_DWS*32-1:0]   record_dws,
  output logic [LANES-1:0][2:0]               record_prefix,
  output logic [LANES-1:0][SEQ_BITS-1:0]      record_seq,
  output logic [LANES-1:0][5:0]               record_pos,
  output logic [LANES-1:0][5:0]               record_end,

  // Walk result
  output logic                                walk_valid,
  output logic [SEQ_BITS-1:0]                 walk_seq,
  output logic [TLP_DWS-1:0]                  walk_sop,
  output logic [TLP_DWS-1:0]                  walk_eop,
  output logic [TLP_DWS-1:0]                  walk_lead,
  output logic [5:0]                          walk_starts,

  // Flit move to egress capture
  output logic                                move_valid,
  output logic [FLIT_DWS*32-1:0]              move_data,
  output logic [SEQ_BITS-1:0]                 move_seq,
  input  logic                                move_ready,

  output logic                                busy
);

  // Window
  logic                                decode_valid;
  logic [TLP_DWS*32-1:0]               decode_data;
  logic [SEQ_BITS-1:0]                 decode_seq;
  logic                                decode_take;
  logic                                front_open;
  logic                                next_valid;
  logic [(TLP_DWS+LOOK_DWS)*32-1:0]    view;
  logic [TLP_DWS+LOOK_DWS-1:0]         view_header;
  logic [SEQ_BITS-1:0]                 front_seq;
  logic                                front_gathered;
  logic                                window_busy;

  // Decode
  logic                                decoded_valid;
  logic                                decoded_take;
  logic [SEQ_BITS-1:0]                 decoded_seq;
  logic [TLP_DWS-1:0]                  decoded_nop;
  logic [TLP_DWS-1:0]                  decoded_header;
  logic [TLP_DWS-1:0][10:0]            decoded_end;
  logic [TLP_DWS-1:0]                  decoded_past;
  logic [TLP_DWS-1:0]                  decoded_late;
  logic [5:0]                          decoded_tail;
  logic                                decode_busy;

  // Walk tables
  logic                                table_valid;
  logic                                table_free;
  logic [SEQ_BITS-1:0]                 table_seq;
  logic [5:0]                          table_tail;
  logic [TLP_DWS-1:0][15:0]            table_next;
  logic [TLP_DWS-1:0][5:0]             table_start;
  logic [TLP_DWS-1:0]                  table_late;
  logic [TLP_DWS-1:0]                  table_open;
  logic [TLP_DWS-1:0][10:0]            table_count;
  logic [TLP_DWS-1:0]                  table_through;
  logic [TLP_DWS-1:0]                  table_exact;
  logic [TLP_DWS-1:0]                  table_done;
  logic [TLP_DWS-1:0][5:0]             table_jump;
  logic                                scan_busy;

  // Groups
  logic                                group_valid;
  logic                                group_last;
  logic [LANES-1:0]                    group_slot_valid;
  logic [LANES-1:0][5:0]               group_start;
  logic [LANES-1:0][5:0]               group_end;
  logic [LANES-1:0]                    group_late;
  logic                                group_take;
  logic                                walk_busy;

  // ==========================================================================
  // Window
  // ==========================================================================

  tlpchk_window u_window (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .load_valid     (load_valid),
    .load_data      (load_data),
    .load_seq       (load_seq),
    .window_free    (window_free),
    .decode_valid   (decode_valid),
    .decode_data    (decode_data),
    .decode_seq     (decode_seq),
    .decode_take    (decode_take),
    .front_open     (front_open),
    .next_valid     (next_valid),
    .view           (view),
    .view_header    (view_header),
    .front_seq      (front_seq),
    .front_gathered (front_gathered),
    .move_valid     (move_valid),
    .move_data      (move_data),
    .move_seq       (move_seq),
    .move_ready     (move_ready),
    .busy           (window_busy)
  );

  // ==========================================================================
  // Decode, cycle 3
  // ==========================================================================

  tlpchk_decode u_decode (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .flit_valid (decode_valid),
    .flit_data  (decode_data),
    .flit_seq   (decode_seq),
    .flit_take  (decode_take),
    .out_valid  (decoded_valid),
    .out_take   (decoded_take),
    .out_seq    (decoded_seq),
    .out_nop    (decoded_nop),
    .out_header (decoded_header),
    .out_end    (decoded_end),
    .out_past   (decoded_past),
    .out_late   (decoded_late),
    .out_tail   (decoded_tail),
    .busy       (decode_busy)
  );

  // ==========================================================================
  // Suffix scan, cycles 4 and 5
  // ==========================================================================

  tlpchk_scan u_scan (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (decoded_valid),
    .in_seq        (decoded_seq),
    .in_nop        (decoded_nop),
    .in_header     (decoded_header),
    .in_end        (decoded_end),
    .in_past       (decoded_past),
    .in_late       (decoded_late),
    .in_tail       (decoded_tail),
    .in_take       (decoded_take),
    .table_valid   (table_valid),
    .table_free    (table_free),
    .table_seq     (table_seq),
    .table_tail    (table_tail),
    .table_next    (table_next),
    .table_start   (table_start),
    .table_late    (table_late),
    .table_open    (table_open),
    .table_count   (table_count),
    .table_through (table_through),
    .table_exact   (table_exact),
    .table_done    (table_done),
    .table_jump    (table_jump),
    .busy          (scan_busy)
  );

  // ==========================================================================
  // Walk, cycle 6
  // ==========================================================================

  tlpchk_walk u_walk (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .table_valid       (table_valid),
    .table_free        (table_free),
    .table_seq         (table_seq),
    .table_tail        (table_tail),
    .table_next        (table_next),
    .table_start       (table_start),
    .table_late        (table_late),
    .table_open        (table_open),
    .table_count       (table_count),
    .table_through     (table_through),
    .table_exact       (table_exact),
    .table_done        (table_done),
    .table_jump        (table_jump),
    .group_valid       (group_valid),
    .group_last        (group_last),
    .group_slot_valid  (group_slot_valid),
    .group_start       (group_start),
    .group_end         (group_end),
    .group_late        (group_late),
    .group_take        (group_take),
    .walk_valid        (walk_valid),
    .walk_seq          (walk_seq),
    .walk_sop          (walk_sop),
    .walk_eop          (walk_eop),
    .walk_lead         (walk_lead),
    .walk_starts       (walk_starts),
    .busy              (walk_busy)
  );

  // ==========================================================================
  // Gather, cycle 7
  // ==========================================================================

  tlpchk_gather u_gather (
    .group_valid       (group_valid),
    .group_last        (group_last),
    .group_slot_valid  (group_slot_valid),
    .group_start       (group_start),
    .group_end         (group_end),
    .group_late        (group_late),
    .group_take        (group_take),
    .front_open        (front_open),
    .next_valid        (next_valid),
    .view              (view),
    .view_header       (view_header),
    .front_seq         (front_seq),
    .front_gathered    (front_gathered),
    .record_valid      (record_valid),
    .record_dws        (record_dws),
    .record_prefix     (record_prefix),
    .record_seq        (record_seq),
    .record_pos        (record_pos),
    .record_end        (record_end)
  );

  assign busy = window_busy || decode_busy || scan_busy || walk_busy;

endmodule
