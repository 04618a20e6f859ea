// ============================================================================
// tlpchk_lane.sv
// Check lane, five header rules in two stages
// ============================================================================

module tlpchk_lane import tlpchk_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,

  // Header record from the gather
  input  logic                      record_valid,
  input  logic [KEPT_DWS*32-1:0]    record_dws,
  input  logic [2:0]                record_prefix,
  input  logic [SEQ_BITS-1:0]       record_seq,
  input  logic [5:0]                record_pos,

  // Configuration
  input  logic [4:0]                rule_enable,
  input  logic [2:0]                mps,
  input  logic [7:0]                tc_map,

  // Verdict
  output logic                      verdict_valid,
  output logic [SEQ_BITS-1:0]       verdict_seq,
  output logic [5:0]                verdict_pos,
  output logic                      verdict_drop,
  output logic [4:0]                verdict_code,
  output logic [2:0]                verdict_prefix,
  output logic [127:0]              verdict_header,
  output logic                      busy
);

  localparam int RULE_LENGTH = 0;
  localparam int RULE_BE     = 1;
  localparam int RULE_4KB    = 2;
  localparam int RULE_TC     = 3;
  localparam int RULE_PREFIX = 4;

  // Input registers
  logic                      input_valid;
  logic [KEPT_DWS-1:0][31:0] input_dw;
  logic [2:0]                input_prefix;
  logic [SEQ_BITS-1:0]       input_seq;
  logic [5:0]                input_pos;

  // Stage 1 fields
  logic [3:0]                header_offset;
  logic [31:0]               header_dw [4];
  logic [7:0]                after_header_be;
  logic [9:0]                address_dws;
  logic [7:0]                byte_enables;
  logic [31:0]               logged_dw3;

  logic [7:0]                header_type;
  logic [2:0]                traffic_class;
  logic                      ohc_a;
  logic [9:0]                length_field;
  logic [10:0]               length_dws;
  logic [10:0]               mps_dws;
  logic [10:0]               end_dws;
  logic [3:0]                first_be;
  logic [3:0]                last_be;
  logic                      memory_request;

  logic [3:0]                prefix_nop;
  logic [3:0]                prefix_local;
  logic [3:0]                prefix_end_end;
  logic                      nop_in_prefix;
  logic                      local_after_end_end;

  logic [4:0]                fails;

  // Stage 1 registers
  logic                      stage_valid;
  logic [SEQ_BITS-1:0]       stage_seq;
  logic [5:0]                stage_pos;
  logic [2:0]                stage_prefix;
  logic [127:0]              stage_header;
  logic [4:0]                stage_fails;
  logic [4:0]                stage_enable;

  logic [4:0]                code;

  // ==========================================================================
  // Input registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= record_valid;
    end
  end

  // The data registers of each stage load without an enable, because the
  // lane clock only runs around a record and they are read with their valid
  always_ff @(posedge clk) begin
    for (int dw = 0; dw < KEPT_DWS; dw++) begin
      input_dw[dw] <= record_dws[dw*32 +: 32];
    end
    input_prefix <= record_prefix;
    input_seq    <= record_seq;
    input_pos    <= record_pos;
  end

  // ==========================================================================
  // Stage 1: fields
  // ==========================================================================

  // Prefix counts above 4 fail the prefix rule, and the log then takes
  // record DWs 4 to 7 as the header
  assign header_offset = (input_prefix > 3'd4) ? 4'd4 : {1'b0, input_prefix};

  always_comb begin
    for (int dw = 0; dw < 4; dw++) begin
      header_dw[dw] = input_dw[header_offset + 4'(dw)];
    end
    after_header_be = input_dw[header_offset + 4'd4][31:24];
  end

  assign header_type   = header_dw[0][7:0];
  assign traffic_class = header_dw[0][15:13];
  assign ohc_a         = header_dw[0][8];
  assign length_field  = {header_dw[0][17:16], header_dw[0][31:24]};
  assign length_dws    = {(length_field == 10'd0), length_field};

  // The address DW ends the header base and OHC-A follows it
  assign address_dws  = header_type[5] ? {header_dw[3][19:16], header_dw[3][31:26]}
                                       : {header_dw[2][19:16], header_dw[2][31:26]};
  assign byte_enables = header_type[5] ? after_header_be : header_dw[3][31:24];

  // Word 3 of a 3-DW header base is logged as zero, because the DW after the
  // base may lie in a flit that has not arrived. Record DWs 4 to 7 stand in
  // for the header when P exceeds 4, and are all logged.
  assign logged_dw3 = (header_type[5] || (input_prefix > 3'd4)) ? header_dw[3] : 32'd0;

  assign end_dws  = {1'b0, address_dws} + length_dws;
  assign first_be = byte_enables[3:0];
  assign last_be  = byte_enables[7:4];

  assign memory_request = (header_type == 8'h03) || (header_type == 8'h20) ||
                          (header_type == 8'h40) || (header_type == 8'h60);

  always_comb begin
    case (mps)
      3'd0:    mps_dws = 11'd32;
      3'd1:    mps_dws = 11'd64;
      3'd2:    mps_dws = 11'd128;
      3'd3:    mps_dws = 11'd256;
      3'd4:    mps_dws = 11'd512;
      default: mps_dws = 11'd1024;
    endcase
  end

  // Prefix DW kinds
  always_comb begin
    for (int dw = 0; dw < 4; dw++) begin
      prefix_nop[dw]     = (input_dw[dw][7:0] == 8'h00) && (dw < input_prefix);
      prefix_local[dw]   = (input_dw[dw][7:4] == 4'h8) && (dw < input_prefix);
      prefix_end_end[dw] = (input_dw[dw][7:4] == 4'h9) && (dw < input_prefix);
    end
  end

  assign nop_in_prefix = |prefix_nop;

  always_comb begin
    local_after_end_end = 1'b0;
    for (int later = 1; later < 4; later++) begin
      for (int earlier = 0; earlier < later; earlier++) begin
        if (prefix_end_end[earlier] && prefix_local[later]) begin
          local_after_end_end = 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Stage 1: rules
  // ==========================================================================

  always_comb begin
    fails[RULE_LENGTH] = header_type[6] && (length_dws > mps_dws);
    fails[RULE_BE]     = memory_request && ohc_a &&
                         ((length_field == 10'd1) ? (last_be != 4'd0)
                                                  : ((first_be == 4'd0) || (last_be == 4'd0)));
    fails[RULE_4KB]    = memory_request && (end_dws > 11'd1024);
    fails[RULE_TC]     = !tc_map[traffic_class];
    fails[RULE_PREFIX] = (input_prefix > 3'd4) || nop_in_prefix || local_after_end_end;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= input_valid;
    end
  end

  // The configuration is sampled here, in the cycle the record enters stage 1
  always_ff @(posedge clk) begin
    stage_seq    <= input_seq;
    stage_pos    <= input_pos;
    stage_prefix <= input_prefix;
    stage_header <= {logged_dw3, header_dw[2], header_dw[1], header_dw[0]};
    stage_fails  <= fails;
    stage_enable <= rule_enable;
  end

  // ==========================================================================
  // Stage 2: verdict
  // ==========================================================================

  // A failed prefix rule leaves the header fields meaningless, so it clears
  // the other four bits whether or not it is enabled itself
  always_comb begin
    code = stage_fails & stage_enable;
    if (stage_fails[RULE_PREFIX]) begin
      code[RULE_TC:RULE_LENGTH] = 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_seq    <= stage_seq;
    verdict_pos    <= stage_pos;
    verdict_drop   <= (code != 5'd0);
    verdict_code   <= code;
    verdict_prefix <= stage_prefix;
    verdict_header <= stage_header;
  end

  assign busy = input_valid || stage_valid || verdict_valid;

endmodule
