// ============================================================================
// tlpchk_egress.sv
// Capture entries, drop marks and egress output register
// ============================================================================

module tlpchk_egress import tlpchk_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Flit move from the window
  input  logic                      move_valid,
  input  logic [FLIT_DWS*32-1:0]    move_data,
  input  logic [SEQ_BITS-1:0]       move_seq,
  output logic                      move_ready,

  // Head flit record
  output logic [SEQ_BITS-1:0]       head_seq,
  input  logic                      head_complete,
  input  logic [TLP_DWS-1:0]        head_sop,
  input  logic [TLP_DWS-1:0]        head_eop,
  input  logic [TLP_DWS-1:0]        head_drop,
  input  logic [TLP_DWS-1:0]        head_lead,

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

  localparam int ENTRIES    = 3;
  localparam int BEAT1_DWS  = TLP_DWS - BEAT_DWS;

  logic [FLIT_DWS*32-1:0]   entry_data [ENTRIES];
  logic [SEQ_BITS-1:0]      entry_seq  [ENTRIES];
  logic                     output_clk;
  logic [1:0]               head;
  logic [1:0]               head_next;
  logic [1:0]               tail;
  logic [1:0]               count;
  logic                     beat;
  logic                     carry_drop;

  logic                     take;
  logic                     send_valid;
  logic                     load;
  logic                     advance;
  logic                     release_flit;

  logic [TLP_DWS-1:0]       flit_drop;
  logic                     carry_next;

  logic [BEAT_DWS*32-1:0]   send_data;
  logic                     dw_valid_tail;
  logic [BEAT_DWS-1:0]      send_sop;
  logic [BEAT_DWS-1:0]      send_eop;
  logic [BEAT_DWS-1:0]      send_drop;

  // ==========================================================================
  // Capture entries
  // ==========================================================================

  assign move_ready = (count != 2'(ENTRIES));
  assign take       = move_valid && move_ready;

  // Each entry is clocked through its own gate on its load, so its flops
  // need no load multiplexer
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   entry_clk;
    logic [FLIT_DWS*32-1:0] data;
    logic [SEQ_BITS-1:0]    seq;

    tlpchk_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (take && (tail == 2'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= move_data;
      seq  <= move_seq;
    end

    assign entry_data[entry] = data;
    assign entry_seq[entry]  = seq;
  end

  // head_seq is kept in its own register, equal to entry_seq[head], so that
  // the record selects in the sequencer start from a flop
  assign head_next = !release_flit ? head : (head == 2'(ENTRIES - 1)) ? 2'd0 : head + 2'd1;

  always_ff @(posedge clk) begin
    if (take && (tail == head_next)) begin
      head_seq <= move_seq;
    end else begin
      head_seq <= entry_seq[head_next];
    end
  end

  // ==========================================================================
  // Drop marks
  // ==========================================================================

  // The record marks the DWs of every dropped TLP that starts in the flit,
  // and the lead DWs take the mark carried from the previous flit
  always_comb begin
    for (int dw = 0; dw < TLP_DWS; dw++) begin
      flit_drop[dw] = head_lead[dw] ? carry_drop : head_drop[dw];
    end
  end

  assign carry_next = flit_drop[TLP_DWS-1] && !head_eop[TLP_DWS-1];

  // ==========================================================================
  // Next beat
  // ==========================================================================

  assign send_valid = (count != 2'd0) && head_complete;

  always_comb begin
    send_data = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      send_data = send_data
                | ({BEAT_DWS*32{(head == 2'(entry)) && !beat}} & entry_data[entry][BEAT_DWS*32-1:0])
                | ({BEAT_DWS*32{(head == 2'(entry)) && beat}}  & entry_data[entry][FLIT_DWS*32-1:BEAT_DWS*32]);
    end
  end

  always_comb begin
    if (!beat) begin
      send_sop      = head_sop[BEAT_DWS-1:0];
      send_eop      = head_eop[BEAT_DWS-1:0];
      send_drop     = flit_drop[BEAT_DWS-1:0];
    end else begin
      send_sop      = {{(FLIT_DWS-TLP_DWS){1'b0}}, head_sop[TLP_DWS-1:BEAT_DWS]};
      send_eop      = {{(FLIT_DWS-TLP_DWS){1'b0}}, head_eop[TLP_DWS-1:BEAT_DWS]};
      send_drop     = {{(FLIT_DWS-TLP_DWS){1'b0}}, flit_drop[TLP_DWS-1:BEAT_DWS]};
    end
  end

  // ==========================================================================
  // Output register and head pointer
  // ==========================================================================

  // eg_ready reaches only eg_valid, the output gate and the head pointer
  assign load         = !eg_valid || eg_ready;
  assign advance      = load && send_valid;
  assign release_flit = advance && beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eg_valid <= 1'b0;
    end else if (load) begin
      eg_valid <= send_valid;
    end
  end

  // advance drives one gate enable here in place of 1,152 multiplexer
  // selects, which shortens the eg_ready path
  tlpchk_clock_gate u_entry_gate_output (
    .clk         (clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    eg_data       <= send_data;
    dw_valid_tail <= !beat;
    eg_sop        <= send_sop;
    eg_eop        <= send_eop;
    eg_drop       <= send_drop;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      count      <= '0;
      beat       <= 1'b0;
      carry_drop <= 1'b0;
    end else begin
      if (take) begin
        tail <= (tail == 2'(ENTRIES - 1)) ? 2'd0 : tail + 2'd1;
      end

      if (advance) begin
        beat <= !beat;
      end

      head <= head_next;

      if (release_flit) begin
        carry_drop <= carry_next;
      end

      if (take && !release_flit) begin
        count <= count + 2'd1;
      end else if (release_flit && !take) begin
        count <= count - 2'd1;
      end
    end
  end

  // DWs 0 to 26 of either beat are TLP DWs, and DWs 27 to 31 only in beat 0
  assign eg_dw_valid = {{(BEAT_DWS-BEAT1_DWS){dw_valid_tail}}, {BEAT1_DWS{1'b1}}};

  assign busy = (count != 2'd0) || eg_valid;

endmodule
