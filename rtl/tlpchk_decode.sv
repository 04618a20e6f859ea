// ============================================================================
// tlpchk_decode.sv
// Per-slot kind and TLP end of a beat
// ============================================================================

module tlpchk_decode import tlpchk_pkg::*; (
  input  logic                          clk,
  input  logic                          scan_en,

  // Beat entering the front
  input  logic                          load,
  input  logic                          beat_index,
  input  logic [BEAT_DWS*32-1:0]        beat_data,

  // Decode register
  output logic [BEAT_DWS-1:0]           out_nop,
  output logic [BEAT_DWS-1:0]           out_header,
  output logic [BEAT_DWS-1:0][10:0]     out_end,
  output logic [BEAT_DWS-1:0]           out_late
);

  // A header DW0 lies at most four DWs after its start and its base and OHC
  // take at most eight DWs, so only a beat 1 start from slot 16 on can run
  // past slot 26. With no header DW0 in its first five DWs a start is judged
  // on eight DWs, which runs past slot 26 from slot 20 on.
  localparam int FIRST_LATE = BEAT1_DWS + 1 - 4 - 8;
  localparam int LATE_SLOTS = BEAT1_DWS - FIRST_LATE;

  logic [BEAT_DWS-1:0]              tlp_slot;
  logic [BEAT_DWS-1:0]              nop;
  logic [BEAT_DWS-1:0]              header;
  logic [BEAT_DWS-1:0][10:0]        tlp_end;
  logic [BEAT1_DWS-1:FIRST_LATE]    judged_late;
  logic [BEAT1_DWS-1:FIRST_LATE]    late;
  logic [LATE_SLOTS-1:0]            late_held;
  logic                             stage_clk;

  // ==========================================================================
  // Kind and end of every slot
  // ==========================================================================

  // Slots 27 to 31 of beat 1 are link-layer bytes and read as neither NOP
  // nor header. Every slot is decoded as if it held a header DW0, and its end
  // is only used where the header flag is set.
  always_comb begin
    for (int slot = 0; slot < BEAT_DWS; slot++) begin
      logic [7:0]  kind;
      logic [2:0]  ohc;
      logic [2:0]  trailer;
      logic [9:0]  length;
      logic [3:0]  fixed_dws;
      logic [10:0] payload;

      // OHC[4:3] add no DWs
      kind    = beat_data[32*slot +: 8];
      ohc     = beat_data[32*slot + 8 +: 3];
      trailer = beat_data[32*slot + 21 +: 3];
      length  = {beat_data[32*slot + 16 +: 2], beat_data[32*slot + 24 +: 8]};

      tlp_slot[slot] = !beat_index || (slot < BEAT1_DWS);
      nop[slot]      = tlp_slot[slot] && (kind == 8'h00);
      header[slot]   = tlp_slot[slot] && (kind != 8'h00) && (kind[7:5] != 3'b100);

      fixed_dws = 4'd3 + {3'd0, kind[5]} + {3'd0, ohc[0]} + {3'd0, ohc[1]} +
                  {2'd0, ohc[2], 1'b0} + {1'b0, trailer};
      payload   = kind[6] ? {(length == 10'd0), length} : 11'd0;

      tlp_end[slot] = payload + 11'(slot) + {7'd0, fixed_dws};

      if (slot >= FIRST_LATE && slot < BEAT1_DWS) begin
        judged_late[slot] = (slot + 3 + 32'(kind[5]) + 32'(ohc[0]) + 32'(ohc[1]) +
                             2 * 32'(ohc[2]) > BEAT1_DWS);
      end
    end
  end

  // ==========================================================================
  // Beat 1 starts that need the next flit
  // ==========================================================================

  // A start at s is judged on the DWs up to the end of its OHC when its
  // header DW0 lies within s to s + 4, else on its first eight DWs. The flag
  // is formed for every slot as if it held a start, and only for beat 1.
  always_comb begin
    for (int slot = FIRST_LATE; slot < BEAT1_DWS; slot++) begin
      late[slot] = (slot + LOOK_DWS > BEAT1_DWS);
      for (int offset = 4; offset >= 0; offset--) begin
        if ((slot + offset < BEAT1_DWS) && header[slot + offset]) begin
          late[slot] = judged_late[slot + offset];
        end
      end
      late[slot] = late[slot] && beat_index;
    end
  end

  // ==========================================================================
  // Decode register
  // ==========================================================================

  tlpchk_clock_gate u_entry_gate_stage (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_nop    <= nop;
    out_header <= header;
    out_end    <= tlp_end;
    late_held  <= late;
  end

  assign out_late = {{(BEAT_DWS-BEAT1_DWS){1'b0}}, late_held, {FIRST_LATE{1'b0}}};

endmodule
