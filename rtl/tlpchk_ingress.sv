// ============================================================================
// tlpchk_ingress.sv
// Beat register, beat sequence and mask checks
// ============================================================================

module tlpchk_ingress import tlpchk_pkg::*; (
  input  logic                     port_clk,
  input  logic                     rst_n,

  // Ingress port
  input  logic                     in_valid,
  input  logic                     in_flit_start,
  input  logic [BEAT_DWS*32-1:0]   in_data,
  input  logic [BEAT_DWS*4-1:0]    in_tlp_mask,

  // Hold-buffer state
  input  logic                     hold_full,

  // Beat bus
  output logic                     beat_valid,
  output logic                     beat_index,
  output logic [BEAT_DWS*32-1:0]   beat_data,
  output logic                     beat_discard,

  // Events and status
  output logic                     frame_error,
  output logic                     overflow,
  output logic                     busy
);

  // Legal mask of beat 1: its bytes 0 to 107 carry TLP bytes
  localparam int BEAT1_TLP_BYTES = BEAT1_DWS * 4;

  logic                     beat_present;
  logic                     beat_start;
  logic [BEAT_DWS*4-1:0]    beat_mask;
  logic                     start_taken;
  logic                     second_taken;

  logic                     expect_second;
  logic                     pending_refused;
  logic                     pending_mask_ok;
  logic                     expect_second_next;

  logic                     first_mask_ok;
  logic                     second_mask_ok;
  logic                     stray_second;
  logic                     pending_held;
  logic                     refuse;

  // ==========================================================================
  // Beat register
  // ==========================================================================

  // The take flags are formed from the port one cycle ahead, so that the
  // hold-buffer write enables see a flop and a refusal term only
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      beat_present <= 1'b0;
      start_taken  <= 1'b0;
      second_taken <= 1'b0;
    end else begin
      beat_present <= in_valid;
      start_taken  <= in_valid && in_flit_start;
      second_taken <= in_valid && !in_flit_start && expect_second_next;
    end
  end

  always_ff @(posedge port_clk) begin
    beat_start <= in_flit_start;
    beat_data  <= in_data;
    beat_mask  <= in_tlp_mask;
  end

  // ==========================================================================
  // Beat sequence
  // ==========================================================================

  assign first_mask_ok  = &beat_mask;
  assign second_mask_ok = (&beat_mask[BEAT1_TLP_BYTES-1:0]) && !(|beat_mask[BEAT_DWS*4-1:BEAT1_TLP_BYTES]);

  assign stray_second = beat_present && !beat_start && !expect_second;

  always_comb begin
    expect_second_next = expect_second;
    if (start_taken) begin
      expect_second_next = 1'b1;
    end else if (second_taken) begin
      expect_second_next = 1'b0;
    end
  end

  // A start that discards a held beat 0 frees that flit's address first, so
  // it is refused only when the 64 held flits exclude the discarded one
  assign pending_held = expect_second && !pending_refused;
  assign refuse       = start_taken && hold_full && !pending_held;

  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      expect_second   <= 1'b0;
      pending_refused <= 1'b0;
    end else begin
      expect_second <= expect_second_next;
      if (start_taken) begin
        pending_refused <= refuse;
      end
    end
  end

  always_ff @(posedge port_clk) begin
    if (start_taken) begin
      pending_mask_ok <= first_mask_ok;
    end
  end

  // ==========================================================================
  // Beat bus and events
  // ==========================================================================

  assign beat_valid   = (start_taken && !refuse) || (second_taken && !pending_refused);
  assign beat_index   = !beat_start;
  assign beat_discard = start_taken && pending_held;

  // A refused flit still counts a mask error at its beat 1
  assign frame_error = stray_second || (start_taken && expect_second) ||
                       (second_taken && !(pending_mask_ok && second_mask_ok));
  assign overflow    = refuse;

  assign busy = beat_present;

endmodule
