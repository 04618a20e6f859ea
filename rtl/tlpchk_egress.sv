// ============================================================================
// tlpchk_egress.sv
// Beat capture entries, marks and egress output register
// ============================================================================

module tlpchk_egress import tlpchk_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      port_rst_n,
  input  logic                      scan_en,

  // Beat move from the window
  input  logic                      move_valid,
  input  logic [BEAT_DWS*32-1:0]    move_data,
  input  logic [SEQ_BITS-1:0]       move_seq,
  input  logic                      move_index,
  output logic                      move_ready,

  // Record half of the mark beat
  output logic [SEQ_BITS-1:0]       mark_seq,
  output logic                      mark_index,
  input  logic                      mark_complete,
  input  logic [BEAT_DWS-1:0]       mark_sop,
  input  logic [BEAT_DWS-1:0]       mark_eop,
  input  logic [BEAT_DWS-1:0]       mark_drop,

  // Record release
  output logic                      record_free,

  // Egress port
  output logic                      eg_valid,
  input  logic                      eg_ready,
  output logic [BEAT_DWS*32-1:0]    eg_data,
  output logic [BEAT_DWS-1:0]       eg_dw_valid,
  output logic [BEAT_DWS-1:0]       eg_sop,
  output logic [BEAT_DWS-1:0]       eg_eop,
  output logic [BEAT_DWS-1:0]       eg_drop,

  output logic                      busy
);

  localparam int ENTRIES    = CAPTURE_BEATS;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int LEVELS     = $clog2(BEAT_DWS);

  // Capture entries
  logic [BEAT_DWS*32-1:0] entry_data  [ENTRIES];
  logic [SEQ_BITS-1:0]    entry_seq   [ENTRIES];
  logic                   entry_index [ENTRIES];
  logic [BEAT_DWS-1:0]    entry_sop   [ENTRIES];
  logic [BEAT_DWS-1:0]    entry_eop   [ENTRIES];
  logic [BEAT_DWS-1:0]    entry_drop  [ENTRIES];
  logic [ENTRIES-1:0]     entry_valid;
  logic [ENTRIES-1:0]     entry_formed;

  // Pointers
  logic [ENTRY_BITS-1:0]  head;
  logic [ENTRY_BITS-1:0]  tail;
  logic [ENTRY_BITS-1:0]  mark;
  logic [ENTRY_BITS-1:0]  mark_next;
  logic [ENTRY_BITS-1:0]  sent;

  logic                   move_room;
  logic [ENTRIES-1:0]     take_mask;
  logic [ENTRIES-1:0]     free_mask;
  logic [ENTRIES-1:0]     valid_after;
  logic [ENTRY_BITS-1:0]  tail_after;
  logic                   take;
  logic                   send_valid;
  logic                   load;
  logic                   advance;
  logic                   mark_open;
  logic                   mark_go;

  // Drop scan
  logic                   carry_drop;
  logic                   carry_next;
  logic [BEAT_DWS-1:0]    scan_set   [LEVELS+1];
  logic [BEAT_DWS-1:0]    scan_value [LEVELS+1];
  logic [BEAT_DWS-1:0]    form_drop;

  // Output register
  logic                   output_clk;
  logic [BEAT_DWS*32-1:0] send_data;
  logic [BEAT_DWS-1:0]    send_sop;
  logic [BEAT_DWS-1:0]    send_eop;
  logic [BEAT_DWS-1:0]    send_drop;
  logic                   send_index;
  logic                   output_index;

  function automatic logic [ENTRY_BITS-1:0] step(input logic [ENTRY_BITS-1:0] pointer);
    return (pointer == ENTRY_BITS'(ENTRIES - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // ==========================================================================
  // Capture entries
  // ==========================================================================

  // move_ready comes from a flop that looks at the tail entry after this
  // cycle's load and move, so eg_ready stays inside egress. An entry freed by
  // the output load is seen one cycle later, which the seventh entry covers.
  assign valid_after = take_mask ^ free_mask ^ entry_valid;
  assign tail_after  = take ? step(tail) : tail;
  assign move_ready  = move_room;
  assign take        = move_valid && move_ready;

  // Each entry loads its beat through one gate and its marks through another
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   entry_clk;
    logic                   marks_clk;
    logic [BEAT_DWS*32-1:0] data;
    logic [SEQ_BITS-1:0]    seq;
    logic                   index;
    logic [BEAT_DWS-1:0]    sop;
    logic [BEAT_DWS-1:0]    eop;
    logic [BEAT_DWS-1:0]    drop;

    tlpchk_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take && (tail == ENTRY_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    tlpchk_clock_gate u_entry_gate_marks (
      .clk         (clk),
      .enable      (mark_go && (mark == ENTRY_BITS'(entry))),
      .test_enable (scan_en),
      .gated_clk   (marks_clk)
    );

    always_ff @(posedge entry_clk) begin
      data  <= move_data;
      seq   <= move_seq;
      index <= move_index;
    end

    always_ff @(posedge marks_clk) begin
      sop  <= mark_sop;
      eop  <= mark_eop;
      drop <= form_drop;
    end

    assign entry_data[entry]  = data;
    assign entry_seq[entry]   = seq;
    assign entry_index[entry] = index;
    assign entry_sop[entry]   = sop;
    assign entry_eop[entry]   = eop;
    assign entry_drop[entry]  = drop;
  end

  // ==========================================================================
  // Mark pointer
  // ==========================================================================

  assign mark_open = entry_valid[mark] && !entry_formed[mark];
  assign mark_go   = mark_open && mark_complete;
  assign mark_next = mark_go ? step(mark) : mark;

  // mark_seq and mark_index copy the entry at the mark pointer, so that the
  // record select in the sequencer starts from a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark       <= '0;
      mark_seq   <= '0;
      mark_index <= 1'b0;
    end else begin
      mark <= mark_next;

      if (take && (tail == mark_next)) begin
        mark_seq   <= move_seq;
        mark_index <= move_index;
      end else begin
        mark_seq   <= entry_seq[mark_next];
        mark_index <= entry_index[mark_next];
      end
    end
  end

  // ==========================================================================
  // Drop scan
  // ==========================================================================

  // Segmented prefix scan over the beat's slots. A slot opens a segment at a
  // start or after an end, and slot 0 always opens one with the carried state.
  always_comb begin
    scan_set[0][0]   = 1'b1;
    scan_value[0][0] = mark_sop[0] ? mark_drop[0] : carry_drop;
    for (int slot = 1; slot < BEAT_DWS; slot++) begin
      scan_set[0][slot]   = mark_sop[slot] || mark_eop[slot-1];
      scan_value[0][slot] = mark_sop[slot] && mark_drop[slot];
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int slot = 0; slot < BEAT_DWS; slot++) begin
        if ((slot >= (1 << level)) && !scan_set[level][slot]) begin
          scan_set[level+1][slot]   = scan_set[level][slot-(1<<level)];
          scan_value[level+1][slot] = scan_value[level][slot-(1<<level)];
        end else begin
          scan_set[level+1][slot]   = scan_set[level][slot];
          scan_value[level+1][slot] = scan_value[level][slot];
        end
      end
    end
  end

  // Slots 27 to 31 of beat 1 carry no TLP DW
  assign form_drop = scan_value[LEVELS] & {{(BEAT_DWS-BEAT1_DWS){!mark_index}}, {BEAT1_DWS{1'b1}}};

  assign carry_next = mark_index ? (form_drop[BEAT1_DWS-1] && !mark_eop[BEAT1_DWS-1])
                                 : (form_drop[BEAT_DWS-1]  && !mark_eop[BEAT_DWS-1]);

  // ==========================================================================
  // Head beat
  // ==========================================================================

  assign send_valid = entry_formed[head];

  always_comb begin
    send_data  = '0;
    send_sop   = '0;
    send_eop   = '0;
    send_drop  = '0;
    send_index = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (head == ENTRY_BITS'(entry)) begin
        send_data  = send_data  | entry_data[entry];
        send_sop   = send_sop   | entry_sop[entry];
        send_eop   = send_eop   | entry_eop[entry];
        send_drop  = send_drop  | entry_drop[entry];
        send_index = send_index | entry_index[entry];
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  // eg_ready reaches eg_valid, the output gate, the head pointer and the
  // entry valid flags
  assign load    = !eg_valid || eg_ready;
  assign advance = load && send_valid;

  tlpchk_clock_gate u_entry_gate_output (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    eg_data      <= send_data;
    eg_sop       <= send_sop;
    eg_eop       <= send_eop;
    eg_drop      <= send_drop;
    output_index <= send_index;
  end

  assign eg_dw_valid = {{(BEAT_DWS-BEAT1_DWS){!output_index}}, {BEAT1_DWS{1'b1}}};

  // ==========================================================================
  // Control state
  // ==========================================================================

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      take_mask[entry] = take && (tail == ENTRY_BITS'(entry));
      free_mask[entry] = advance && (head == ENTRY_BITS'(entry));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_room <= 1'b1;
    end else begin
      move_room <= !valid_after[tail_after];
    end
  end

  // eg_valid follows the port's own reset, so it is low from the first
  // cycle of a reset, while the rest of egress takes the registered reset
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      eg_valid <= 1'b0;
    end else if (load) begin
      eg_valid <= send_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= '0;
      tail         <= '0;
      sent         <= '0;
      carry_drop   <= 1'b0;
      entry_valid  <= '0;
      entry_formed <= '0;
    end else begin
      if (advance) begin
        head <= step(head);
      end

      if (take) begin
        tail <= step(tail);
      end

      sent <= head;

      if (mark_go) begin
        carry_drop <= carry_next;
      end

      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (take && (tail == ENTRY_BITS'(entry))) begin
          entry_valid[entry] <= 1'b1;
        end else if (advance && (head == ENTRY_BITS'(entry))) begin
          entry_valid[entry] <= 1'b0;
        end

        if (advance && (head == ENTRY_BITS'(entry))) begin
          entry_formed[entry] <= 1'b0;
        end else if (mark_go && (mark == ENTRY_BITS'(entry))) begin
          entry_formed[entry] <= 1'b1;
        end
      end
    end
  end

  // The release follows the output load by one cycle, from the head pointer
  // and the output register, so that eg_ready reaches no further flop
  assign record_free     = (sent != head) && output_index;

  assign busy = (|entry_valid) || eg_valid || (sent != head);

endmodule
