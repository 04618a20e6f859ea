// ============================================================================
// tlpchk_decode.sv
// Per-DW kind and TLP end of a flit
// ============================================================================

module tlpchk_decode import tlpchk_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Flit from the window
  input  logic                          flit_valid,
  input  logic [TLP_DWS*32-1:0]         flit_data,
  input  logic [SEQ_BITS-1:0]           flit_seq,
  output logic                          flit_take,

  // Decoded flit to the suffix scan
  output logic                          out_valid,
  input  logic                          out_take,
  output logic [SEQ_BITS-1:0]           out_seq,
  output logic [TLP_DWS-1:0]            out_nop,
  output logic [TLP_DWS-1:0]            out_header,
  output logic [TLP_DWS-1:0][10:0]      out_end,
  output logic [TLP_DWS-1:0]            out_past,
  output logic [TLP_DWS-1:0]            out_late,
  output logic [5:0]                    out_tail,

  output logic                          busy
);

  // A record with P above 4 is judged on its first eight DWs
  localparam int LAST_EARLY_START = TLP_DWS - 8;

  // A header DW0 lies at most four DWs after its start, and its base and
  // OHC take at most eight DWs, so a start before DW 48 is always judged
  // within its flit. A start at DW 57 or 58 always waits, because even a
  // 3-DW header base runs past DW 58. Only the flags between are registered.
  localparam int FIRST_LATE       = TLP_DWS + 1 - 4 - 8;
  localparam int ALWAYS_LATE      = TLP_DWS - 2;
  localparam int TAIL_LEVELS      = 6;

  logic [TLP_DWS-1:0]               nop;
  logic [TLP_DWS-1:0]               header;
  logic [TLP_DWS-1:0][10:0]         tlp_end;
  logic [TLP_DWS-1:0]               past;
  logic [5:0]                       tail;
  logic [TLP_DWS-1:FIRST_LATE]      judged_late;
  logic [ALWAYS_LATE-1:FIRST_LATE]  late;
  logic [ALWAYS_LATE-1:FIRST_LATE]  late_held;

  logic                             landed;
  logic                             fresh;
  logic                             stage_free;
  logic                             stage_load;
  logic                             stage_clk;

  // ==========================================================================
  // Kind and end of every DW
  // ==========================================================================

  // Every DW is decoded as if it were a header DW0. The end is only used
  // where the header flag is set. The past flag marks an end on DW 58 or
  // later. It is formed from the low six bits beside the sum, so the scan
  // needs no compare ahead of its walk columns.
  always_comb begin
    for (int position = 0; position < TLP_DWS; position++) begin
      logic [7:0]  kind;
      logic [2:0]  ohc;
      logic [2:0]  trailer;
      logic [9:0]  length;
      logic [3:0]  fixed_dws;
      logic [10:0] payload;
      logic [6:0]  base;

      // OHC[4:3] add no DWs
      kind    = flit_data[32*position +: 8];
      ohc     = flit_data[32*position + 8 +: 3];
      trailer = flit_data[32*position + 21 +: 3];
      length  = {flit_data[32*position + 16 +: 2], flit_data[32*position + 24 +: 8]};

      nop[position]    = (kind == 8'h00);
      header[position] = !nop[position] && (kind[7:5] != 3'b100);

      fixed_dws = 4'd3 + {3'd0, kind[5]} + {3'd0, ohc[0]} + {3'd0, ohc[1]} +
                  {2'd0, ohc[2], 1'b0} + {1'b0, trailer};
      payload   = kind[6] ? {(length == 10'd0), length} : 11'd0;
      base      = 7'(position) + {3'd0, fixed_dws};

      tlp_end[position] = payload + 11'(base);
      past[position]    = (payload[10:6] != '0) || ({2'd0, payload[5:0]} + {1'b0, base} >= 8'(TLP_DWS));

      if (position >= FIRST_LATE) begin
        judged_late[position] = (position + 3 + 32'(kind[5]) + 32'(ohc[0]) + 32'(ohc[1]) +
                                 2 * 32'(ohc[2]) > TLP_DWS);
      end
    end
  end

  // ==========================================================================
  // Tail
  // ==========================================================================

  // The tail is the position after the last DW that is not a NOP. A tree of
  // six levels finds the highest such DW, each node taking the upper half's
  // index when that half holds one.
  always_comb begin
    logic [63:0]      any [TAIL_LEVELS+1];
    logic [63:0][5:0] index [TAIL_LEVELS+1];

    any[0]   = '0;
    index[0] = '0;
    for (int position = 0; position < TLP_DWS; position++) begin
      any[0][position] = !nop[position];
    end

    for (int level = 0; level < TAIL_LEVELS; level++) begin
      any[level+1]   = '0;
      index[level+1] = '0;
      for (int node = 0; node < (64 >> (level + 1)); node++) begin
        any[level+1][node] = any[level][2*node] || any[level][2*node+1];
        if (any[level][2*node+1]) begin
          index[level+1][node] = index[level][2*node+1] | 6'(1 << level);
        end else begin
          index[level+1][node] = index[level][2*node];
        end
      end
    end

    tail = any[TAIL_LEVELS][0] ? index[TAIL_LEVELS][0] + 6'd1 : 6'd0;
  end

  // ==========================================================================
  // Records that need the next flit
  // ==========================================================================

  // A TLP starting at p is judged on the DWs from p to the end of its OHC
  // when its header DW0 lies within p to p + 4, else on the first eight DWs
  // of its record. It waits for the next flit when those run past DW 58.
  always_comb begin
    for (int position = FIRST_LATE; position < ALWAYS_LATE; position++) begin
      late[position] = (position > LAST_EARLY_START);
      for (int offset = 4; offset >= 0; offset--) begin
        if ((position + offset < TLP_DWS) && header[position + offset]) begin
          late[position] = judged_late[position + offset];
        end
      end
    end
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  // The window port moves on from registered state alone, so the walk's done
  // flag reaches only the stage gate enable and the valid bits. A flit
  // decoded while the stage is full is still loaded if the scan takes the
  // stage in that cycle, and the port then moves on one cycle late, with the
  // repeated decode discarded. Flits queued behind a full stage therefore
  // pass at two in three cycles, against one in two at line rate.
  assign fresh      = flit_valid && !landed;
  assign stage_free = !out_valid || out_take;
  assign stage_load = stage_free && fresh;
  assign flit_take  = flit_valid && (landed || !out_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      landed    <= 1'b0;
    end else begin
      if (stage_free) begin
        out_valid <= fresh;
      end
      landed <= stage_load && out_valid;
    end
  end

  tlpchk_clock_gate u_entry_gate_stage (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    out_seq    <= flit_seq;
    out_nop    <= nop;
    out_header <= header;
    out_end    <= tlp_end;
    out_past   <= past;
    out_tail   <= tail;
    late_held  <= late;
  end

  assign out_late = {{(TLP_DWS-ALWAYS_LATE){1'b1}}, late_held, {FIRST_LATE{1'b0}}};

  assign busy = out_valid;

endmodule
