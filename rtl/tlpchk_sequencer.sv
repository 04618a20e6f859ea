// ============================================================================
// tlpchk_sequencer.sv
// Flit records of starts, ends and verdicts
// ============================================================================

module tlpchk_sequencer import tlpchk_pkg::*; (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Record clear when beat 0 enters the front
  input  logic                           load_valid,
  input  logic [SEQ_BITS-1:0]            load_seq,

  // Walk result of one beat
  input  logic                           walk_valid,
  input  logic [SEQ_BITS-1:0]            walk_seq,
  input  logic                           walk_index,
  input  logic [BEAT_DWS-1:0]            walk_sop,
  input  logic [BEAT_DWS-1:0]            walk_eop,
  input  logic [3:0]                     walk_starts,

  // Verdicts
  input  logic [LANES-1:0]               verdict_valid,
  input  logic [LANES-1:0][SEQ_BITS-1:0] verdict_seq,
  input  logic [LANES-1:0][5:0]          verdict_pos,
  input  logic [LANES-1:0]               verdict_drop,

  // Record half of the egress mark beat
  input  logic [SEQ_BITS-1:0]            mark_seq,
  input  logic                           mark_index,
  output logic                           mark_complete,
  output logic [BEAT_DWS-1:0]            mark_sop,
  output logic [BEAT_DWS-1:0]            mark_eop,
  output logic [BEAT_DWS-1:0]            mark_drop,

  output logic                           busy
);

  localparam int LINK_DWS = BEAT_DWS - BEAT1_DWS;

  // Records are packed arrays, so that every record flop keeps its own name
  logic [FLITS-1:0][TLP_DWS-1:0] sop;
  logic [FLITS-1:0][TLP_DWS-1:0] eop;
  logic [FLITS-1:0][TLP_DWS-1:0] drop;
  logic [FLITS-1:0][4:0]         starts;
  logic [FLITS-1:0][4:0]         verdicts;
  logic [FLITS-1:0]              walked;
  logic [FLITS-1:0]              loaded;

  logic [FLITS-1:0]              load_hit;
  logic [FLITS-1:0][1:0]         walk_hit;
  logic [FLITS-1:0]              drop_hit;
  logic [LANES-1:0][TLP_DWS-1:0] lane_drop;
  logic [FLITS-1:0][2:0]         verdict_count;
  logic [FLITS-1:0][TLP_DWS-1:0] drop_set;
  logic [FLITS-1:0]              complete;

  // ==========================================================================
  // Record selects
  // ==========================================================================

  always_comb begin
    for (int flit = 0; flit < FLITS; flit++) begin
      load_hit[flit]    = load_valid && (load_seq == SEQ_BITS'(flit));
      walk_hit[flit][0] = walk_valid && (walk_seq == SEQ_BITS'(flit)) && !walk_index;
      walk_hit[flit][1] = walk_valid && (walk_seq == SEQ_BITS'(flit)) && walk_index;
    end
  end

  // Verdicts of one cycle may belong to two flits, so each record counts its
  // own lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int dw = 0; dw < TLP_DWS; dw++) begin
        lane_drop[lane][dw] = verdict_valid[lane] && verdict_drop[lane] && (verdict_pos[lane] == 6'(dw));
      end
    end
  end

  always_comb begin
    for (int flit = 0; flit < FLITS; flit++) begin
      verdict_count[flit] = '0;
      drop_set[flit]      = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (verdict_valid[lane] && (verdict_seq[lane] == SEQ_BITS'(flit))) begin
          verdict_count[flit] = verdict_count[flit] + 3'd1;
          drop_set[flit]      = drop_set[flit] | lane_drop[lane];
        end
      end
      drop_hit[flit] = load_hit[flit] || (|drop_set[flit]);
    end
  end

  // ==========================================================================
  // Counts and flags
  // ==========================================================================

  // A record is cleared when beat 0 of its flit enters the front, at least
  // two cycles before its first walk result
  always_ff @(posedge clk) begin
    for (int flit = 0; flit < FLITS; flit++) begin
      if (!rst_n) begin
        loaded[flit]   <= 1'b0;
        walked[flit]   <= 1'b0;
        starts[flit]   <= '0;
        verdicts[flit] <= '0;
      end else if (load_hit[flit]) begin
        loaded[flit]   <= 1'b1;
        walked[flit]   <= 1'b0;
        starts[flit]   <= '0;
        verdicts[flit] <= '0;
      end else begin
        if (|walk_hit[flit]) begin
          starts[flit] <= starts[flit] + 5'(walk_starts);
        end

        if (walk_hit[flit][1]) begin
          walked[flit] <= 1'b1;
        end

        verdicts[flit] <= verdicts[flit] + 5'(verdict_count[flit]);
      end
    end
  end

  // ==========================================================================
  // Start, end and drop vectors
  // ==========================================================================

  // The start and end halves are written whole by the walk before walked is
  // set, so they need no clear at the load
  for (genvar flit = 0; flit < FLITS; flit++) begin : g_record
    logic                 walk0_clk;
    logic                 walk1_clk;
    logic                 drop_clk;
    logic [BEAT_DWS-1:0]  record_sop0;
    logic [BEAT_DWS-1:0]  record_eop0;
    logic [BEAT1_DWS-1:0] record_sop1;
    logic [BEAT1_DWS-1:0] record_eop1;
    logic [TLP_DWS-1:0]   record_drop;

    tlpchk_clock_gate u_entry_gate_walk0 (
      .clk         (clk),
      .enable      (walk_hit[flit][0]),
      .test_enable (scan_en),
      .gated_clk   (walk0_clk)
    );

    tlpchk_clock_gate u_entry_gate_walk1 (
      .clk         (clk),
      .enable      (walk_hit[flit][1]),
      .test_enable (scan_en),
      .gated_clk   (walk1_clk)
    );

    tlpchk_clock_gate u_entry_gate_drop (
      .clk         (clk),
      .enable      (drop_hit[flit]),
      .test_enable (scan_en),
      .gated_clk   (drop_clk)
    );

    always_ff @(posedge walk0_clk) begin
      record_sop0 <= walk_sop;
      record_eop0 <= walk_eop;
    end

    always_ff @(posedge walk1_clk) begin
      record_sop1 <= walk_sop[BEAT1_DWS-1:0];
      record_eop1 <= walk_eop[BEAT1_DWS-1:0];
    end

    always_ff @(posedge drop_clk) begin
      if (load_hit[flit]) begin
        record_drop <= '0;
      end else begin
        record_drop <= record_drop | drop_set[flit];
      end
    end

    assign sop[flit]  = {record_sop1, record_sop0};
    assign eop[flit]  = {record_eop1, record_eop0};
    assign drop[flit] = record_drop;
  end

  // ==========================================================================
  // Mark beat record
  // ==========================================================================

  always_comb begin
    for (int flit = 0; flit < FLITS; flit++) begin
      complete[flit] = walked[flit] && (verdicts[flit] == starts[flit]);
    end
  end

  always_comb begin
    mark_complete = complete[mark_seq];
    if (!mark_index) begin
      mark_sop  = sop[mark_seq][BEAT_DWS-1:0];
      mark_eop  = eop[mark_seq][BEAT_DWS-1:0];
      mark_drop = drop[mark_seq][BEAT_DWS-1:0];
    end else begin
      mark_sop  = {{LINK_DWS{1'b0}}, sop[mark_seq][TLP_DWS-1:BEAT_DWS]};
      mark_eop  = {{LINK_DWS{1'b0}}, eop[mark_seq][TLP_DWS-1:BEAT_DWS]};
      mark_drop = {{LINK_DWS{1'b0}}, drop[mark_seq][TLP_DWS-1:BEAT_DWS]};
    end
  end

  // A record is busy from its load until its walk and verdicts are in
  assign busy = |(loaded & ~complete);

endmodule
