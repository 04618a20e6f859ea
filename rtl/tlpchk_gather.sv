// ============================================================================
// tlpchk_gather.sv
// Header record select for each start of a group
// ============================================================================

module tlpchk_gather import tlpchk_pkg::*; (
  // Group of starts from the walk
  input  logic                                group_valid,
  input  logic                                group_last,
  input  logic [LANES-1:0]                    group_slot_valid,
  input  logic [LANES-1:0][5:0]               group_start,
  input  logic [LANES-1:0][5:0]               group_end,
  input  logic [LANES-1:0]                    group_late,
  output logic                                group_take,

  // Window
  input  logic                                front_open,
  input  logic                                next_valid,
  input  logic [(TLP_DWS+LOOK_DWS)*32-1:0]    view,
  input  logic [TLP_DWS+LOOK_DWS-1:0]         view_header,
  input  logic [SEQ_BITS-1:0]                 front_seq,
  output logic                                front_gathered,

  // Lane records
  output logic [LANES-1:0]                    record_valid,
  output logic [LANES-1:0][KEPT_DWS*32-1:0]   record_dws,
  output logic [LANES-1:0][2:0]               record_prefix,
  output logic [LANES-1:0][SEQ_BITS-1:0]      record_seq,
  output logic [LANES-1:0][5:0]               record_pos,
  output logic [LANES-1:0][5:0]               record_end
);

  localparam int VIEW_DWS   = TLP_DWS + LOOK_DWS;
  localparam int LOW_DWS    = KEPT_DWS + 3;
  localparam int MIDDLE_DWS = LOW_DWS + 12;

  logic [LANES-1:0]                    lane_valid;
  logic [LANES-1:0][5:0]               lane_start;
  logic                                needs_next;
  logic [LANES-1:0][KEPT_DWS*32-1:0]   record;
  logic [LANES-1:0][6:0]               record_header;

  // ==========================================================================
  // Starts
  // ==========================================================================

  // Every group but the last of a flit holds LANES TLPs, so slot k holds a
  // TLP whose index in the flit is k modulo LANES and goes to lane k
  assign lane_valid = group_slot_valid;
  assign lane_start = group_start;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // A start waits for the next flit only when the DWs that it is judged on
  // run past DW 58
  assign needs_next = |(group_slot_valid & group_late);

  // The group belongs to the front flit while that flit is not fully
  // gathered, because groups and flits are both kept in stream order
  assign group_take     = group_valid && front_open && (next_valid || !needs_next);
  assign front_gathered = group_take && group_last;

  // ==========================================================================
  // Records
  // ==========================================================================

  // Three radix-4 levels, each an AND-OR select on a one-hot decode of two
  // start bits (5:4, 3:2, 1:0). A level keeps only the DWs that the levels
  // after it can still bring to record DWs 0 to 8, and a start ends at DW 58,
  // so the shift by 48 reads at most view DW 66.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_shift
    logic [3:0]  high_hot;
    logic [3:0]  middle_hot;
    logic [3:0]  low_hot;
    logic [31:0] by_high [MIDDLE_DWS];
    logic [31:0] by_middle [LOW_DWS];
    logic [MIDDLE_DWS-1:0] flag_by_high;
    logic [LOW_DWS-1:0]    flag_by_middle;

    always_comb begin
      for (int pick = 0; pick < 4; pick++) begin
        high_hot[pick]   = (lane_start[lane][5:4] == 2'(pick));
        middle_hot[pick] = (lane_start[lane][3:2] == 2'(pick));
        low_hot[pick]    = (lane_start[lane][1:0] == 2'(pick));
      end

      for (int dw = 0; dw < MIDDLE_DWS; dw++) begin
        by_high[dw]      = '0;
        flag_by_high[dw] = 1'b0;
        for (int pick = 0; pick < 4; pick++) begin
          if (dw + 16 * pick < VIEW_DWS) begin
            by_high[dw]      = by_high[dw] | ({32{high_hot[pick]}} & view[32*(dw + 16*pick) +: 32]);
            flag_by_high[dw] = flag_by_high[dw] | (high_hot[pick] && view_header[dw + 16*pick]);
          end
        end
      end

      for (int dw = 0; dw < LOW_DWS; dw++) begin
        by_middle[dw]      = '0;
        flag_by_middle[dw] = 1'b0;
        for (int pick = 0; pick < 4; pick++) begin
          by_middle[dw]      = by_middle[dw] | ({32{middle_hot[pick]}} & by_high[dw + 4*pick]);
          flag_by_middle[dw] = flag_by_middle[dw] | (middle_hot[pick] && flag_by_high[dw + 4*pick]);
        end
      end

      for (int dw = 0; dw < 7; dw++) begin
        record_header[lane][dw] = 1'b0;
        for (int pick = 0; pick < 4; pick++) begin
          record_header[lane][dw] = record_header[lane][dw] | (low_hot[pick] && flag_by_middle[dw + pick]);
        end
      end

      for (int dw = 0; dw < KEPT_DWS; dw++) begin
        record[lane][32*dw +: 32] = '0;
        for (int pick = 0; pick < 4; pick++) begin
          record[lane][32*dw +: 32] = record[lane][32*dw +: 32] | ({32{low_hot[pick]}} & by_middle[dw + pick]);
        end
      end
    end
  end

  // P is the index of the first record DW that is neither a NOP nor a
  // prefix, 7 when none of DWs 0 to 6 is
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      record_valid[lane]  = group_take && lane_valid[lane];
      record_dws[lane]    = record[lane];
      record_seq[lane]    = front_seq;
      record_pos[lane]    = lane_start[lane];
      record_end[lane]    = group_end[lane];
      record_prefix[lane] = 3'd7;
      for (int offset = 6; offset >= 0; offset--) begin
        if (record_header[lane][offset]) begin
          record_prefix[lane] = 3'(offset);
        end
      end
    end
  end

endmodule
