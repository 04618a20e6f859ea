// ============================================================================
// tlpchk_gather.sv
// Header record select for each start of a group
// ============================================================================

module tlpchk_gather import tlpchk_pkg::*; (
  // Group of starts taken from the walk
  input  logic                                group_take,
  input  logic [2:0]                          group_count,
  input  logic [LANES-1:0][4:0]               group_start,
  input  logic [1:0]                          lane_base,
  input  logic [SEQ_BITS-1:0]                 group_seq,
  input  logic                                group_index,

  // Window view of the group's beat
  input  logic [VIEW_DWS*32-1:0]              view,
  input  logic [VIEW_DWS-1:0]                 view_header,

  // Lane records
  output logic [LANES-1:0]                    record_valid,
  output logic [LANES-1:0][KEPT_DWS*32-1:0]   record_dws,
  output logic [LANES-1:0][2:0]               record_prefix,
  output logic [LANES-1:0][SEQ_BITS-1:0]      record_seq,
  output logic [LANES-1:0][5:0]               record_pos
);

  localparam int FLAG_DWS   = 7;
  localparam int LOW_DWS    = KEPT_DWS + 1;
  localparam int MIDDLE_DWS = LOW_DWS + 6;

  logic [LANES-1:0][1:0]               lane_slot;
  logic [LANES-1:0][4:0]               lane_start;
  logic [LANES-1:0][KEPT_DWS*32-1:0]   record;
  logic [LANES-1:0][FLAG_DWS-1:0]      record_header;

  // ==========================================================================
  // Lane rotation
  // ==========================================================================

  // Every group but the last of a beat holds LANES starts, so start k of a
  // group is TLP lane_base + k of its flit and goes to that lane. The valid
  // bits need only the registered count and base, for the lane-gate enables.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_slot[lane]    = 2'(lane) - lane_base;
      lane_start[lane]   = group_start[lane_slot[lane]];
      record_valid[lane] = group_take && ({1'b0, lane_slot[lane]} < group_count);
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  // Three levels, each an AND-OR select on a one-hot decode of start bits
  // 4:3, 2:1 and 0. A level keeps only the DWs that the levels after it can
  // still bring to record DWs 0 to 8.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_shift
    logic [3:0]            high_hot;
    logic [3:0]            middle_hot;
    logic [1:0]            low_hot;
    logic [31:0]           by_high   [MIDDLE_DWS];
    logic [31:0]           by_middle [LOW_DWS];
    logic [MIDDLE_DWS-1:0] flag_by_high;
    logic [LOW_DWS-1:0]    flag_by_middle;

    always_comb begin
      for (int pick = 0; pick < 4; pick++) begin
        high_hot[pick]   = (lane_start[lane][4:3] == 2'(pick));
        middle_hot[pick] = (lane_start[lane][2:1] == 2'(pick));
      end
      low_hot[0] = !lane_start[lane][0];
      low_hot[1] = lane_start[lane][0];

      for (int dw = 0; dw < MIDDLE_DWS; dw++) begin
        by_high[dw]      = '0;
        flag_by_high[dw] = 1'b0;
        for (int pick = 0; pick < 4; pick++) begin
          by_high[dw]      = by_high[dw] | ({32{high_hot[pick]}} & view[32*(dw + 8*pick) +: 32]);
          flag_by_high[dw] = flag_by_high[dw] | (high_hot[pick] && view_header[dw + 8*pick]);
        end
      end

      for (int dw = 0; dw < LOW_DWS; dw++) begin
        by_middle[dw]      = '0;
        flag_by_middle[dw] = 1'b0;
        for (int pick = 0; pick < 4; pick++) begin
          by_middle[dw]      = by_middle[dw] | ({32{middle_hot[pick]}} & by_high[dw + 2*pick]);
          flag_by_middle[dw] = flag_by_middle[dw] | (middle_hot[pick] && flag_by_high[dw + 2*pick]);
        end
      end

      for (int dw = 0; dw < FLAG_DWS; dw++) begin
        record_header[lane][dw] = (low_hot[0] && flag_by_middle[dw]) || (low_hot[1] && flag_by_middle[dw + 1]);
      end

      for (int dw = 0; dw < KEPT_DWS; dw++) begin
        record[lane][32*dw +: 32] = ({32{low_hot[0]}} & by_middle[dw]) | ({32{low_hot[1]}} & by_middle[dw + 1]);
      end
    end
  end

  // P is the index of the first record DW that is neither a NOP nor a
  // prefix, 7 when none of DWs 0 to 6 is
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      record_dws[lane]    = record[lane];
      record_seq[lane]    = group_seq;
      record_pos[lane]    = {group_index, lane_start[lane]};
      record_prefix[lane] = 3'd7;
      for (int offset = FLAG_DWS - 1; offset >= 0; offset--) begin
        if (record_header[lane][offset]) begin
          record_prefix[lane] = 3'(offset);
        end
      end
    end
  end

endmodule
