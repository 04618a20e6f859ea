// ============================================================================
// tlpchk_sequencer.sv
// Flit records of starts, ends and verdicts
// ============================================================================

module tlpchk_sequencer import tlpchk_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Record clear when its flit enters the window
  input  logic                          load_valid,
  input  logic [SEQ_BITS-1:0]           load_seq,

  // Walk result
  input  logic                          walk_valid,
  input  logic [SEQ_BITS-1:0]           walk_seq,
  input  logic [TLP_DWS-1:0]            walk_sop,
  input  logic [TLP_DWS-1:0]            walk_eop,
  input  logic [TLP_DWS-1:0]            walk_lead,
  // At most 20 TLPs start in a flit, so the record keeps five bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]                    walk_starts,
  /* verilator lint_on UNUSEDSIGNAL */

  // Verdicts
  input  logic [LANES-1:0]              verdict_valid,
  input  logic [LANES-1:0][SEQ_BITS-1:0] verdict_seq,
  input  logic [LANES-1:0][5:0]         verdict_pos,
  input  logic [LANES-1:0][5:0]         verdict_end,
  input  logic [LANES-1:0]              verdict_drop,

  // Record of the egress head flit
  input  logic [SEQ_BITS-1:0]           head_seq,
  output logic                          head_complete,
  output logic [TLP_DWS-1:0]            head_sop,
  output logic [TLP_DWS-1:0]            head_eop,
  output logic [TLP_DWS-1:0]            head_drop,
  output logic [TLP_DWS-1:0]            head_lead,

  output logic                          busy
);

  // Records are packed arrays, so that every record flop keeps its own name
  logic [FLITS-1:0][TLP_DWS-1:0] sop;
  logic [FLITS-1:0][TLP_DWS-1:0] eop;
  logic [FLITS-1:0][TLP_DWS-1:0] drop;
  logic [FLITS-1:0][TLP_DWS-1:0] lead;
  logic [FLITS-1:0][4:0]         starts;
  logic [FLITS-1:0][4:0]         verdicts;
  logic [FLITS-1:0]              walked;
  logic [FLITS-1:0]              loaded;

  logic [FLITS-1:0]              complete;
  logic [FLITS-1:0][2:0]         verdict_count;
  logic [FLITS-1:0][TLP_DWS-1:0] drop_set;

  // ==========================================================================
  // Verdicts by flit
  // ==========================================================================

  // Lanes may report for two flits in one cycle when a group waits for the
  // next flit, so each record counts its own lanes. A dropped TLP marks every
  // DW from its start to its end, or to DW 58 when it runs on, so egress
  // needs no scan over the flit.
  always_comb begin
    for (int flit = 0; flit < FLITS; flit++) begin
      verdict_count[flit] = '0;
      drop_set[flit]      = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (verdict_valid[lane] && (verdict_seq[lane] == SEQ_BITS'(flit))) begin
          verdict_count[flit] = verdict_count[flit] + 3'd1;
          for (int dw = 0; dw < TLP_DWS; dw++) begin
            if (verdict_drop[lane] && (verdict_pos[lane] <= 6'(dw)) && (6'(dw) < verdict_end[lane])) begin
              drop_set[flit][dw] = 1'b1;
            end
          end
        end
      end
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  // A record is cleared when its flit is loaded into the window, at least
  // three cycles before its walk or any of its verdicts
  always_ff @(posedge clk) begin
    for (int flit = 0; flit < FLITS; flit++) begin
      if (!rst_n) begin
        loaded[flit]   <= 1'b0;
        walked[flit]   <= 1'b0;
        starts[flit]   <= '0;
        verdicts[flit] <= '0;
      end else if (load_valid && (load_seq == SEQ_BITS'(flit))) begin
        loaded[flit]   <= 1'b1;
        walked[flit]   <= 1'b0;
        verdicts[flit] <= '0;
      end else begin
        if (walk_valid && (walk_seq == SEQ_BITS'(flit))) begin
          walked[flit] <= 1'b1;
          starts[flit] <= walk_starts[4:0];
        end
        verdicts[flit] <= verdicts[flit] + 5'(verdict_count[flit]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int flit = 0; flit < FLITS; flit++) begin
      if (load_valid && (load_seq == SEQ_BITS'(flit))) begin
        drop[flit] <= '0;
      end else begin
        drop[flit] <= drop[flit] | drop_set[flit];
      end
    end
  end

  // The start, end and lead vectors of each record load through a local gate
  // on the record's walk
  for (genvar flit = 0; flit < FLITS; flit++) begin : g_record
    logic               walk_clk;
    logic [TLP_DWS-1:0] record_sop;
    logic [TLP_DWS-1:0] record_eop;
    logic [TLP_DWS-1:0] record_lead;

    tlpchk_clock_gate u_entry_gate_walk (
      .clk         (clk),
      .enable      (walk_valid && (walk_seq == SEQ_BITS'(flit))),
      .test_enable (scan_en),
      .gated_clk   (walk_clk)
    );

    always_ff @(posedge walk_clk) begin
      record_sop  <= walk_sop;
      record_eop  <= walk_eop;
      record_lead <= walk_lead;
    end

    assign sop[flit]  = record_sop;
    assign eop[flit]  = record_eop;
    assign lead[flit] = record_lead;
  end

  // ==========================================================================
  // Head record
  // ==========================================================================

  always_comb begin
    for (int flit = 0; flit < FLITS; flit++) begin
      complete[flit] = walked[flit] && (verdicts[flit] == starts[flit]);
    end
  end

  // A record is busy from its load until its walk and verdicts are in
  assign busy = |(loaded & ~complete);

  assign head_complete      = complete[head_seq];
  assign head_sop           = sop[head_seq];
  assign head_eop           = eop[head_seq];
  assign head_drop          = drop[head_seq];
  assign head_lead          = lead[head_seq];

endmodule
