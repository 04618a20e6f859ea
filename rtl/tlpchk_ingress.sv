// ============================================================================
// tlpchk_ingress.sv
// Beat registers, beat 0 staging and flit assembly
// ============================================================================

module tlpchk_ingress import tlpchk_pkg::*; (
  input  logic                     clk,
  input  logic                     port_clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     in_valid,
  input  logic                     in_flit_start,
  input  logic [BEAT_DWS*32-1:0]   in_data,
  input  logic [BEAT_DWS*4-1:0]    in_tlp_mask,

  output logic                     flit_valid,
  output logic [FLIT_DWS*32-1:0]   flit_data,
  output logic                     frame_error,
  output logic                     busy
);

  // Legal mask of beat 1: flit bytes 128 to 235 carry TLP bytes
  localparam int BEAT1_TLP_BYTES = TLP_DWS * 4 - BEAT_DWS * 4;

  logic                     beat_valid;
  logic                     beat_start;
  logic [BEAT_DWS*32-1:0]   beat_data;
  logic [BEAT_DWS*4-1:0]    beat_mask;

  logic                     expect_second;
  logic                     expect_second_next;
  logic                     flit_ready;
  logic                     stage_clk;
  logic [BEAT_DWS*32-1:0]   stage_data;
  logic                     stage_mask_ok;

  logic                     first_mask_ok;
  logic                     second_mask_ok;
  logic                     take_first;
  logic                     take_second;
  logic                     sequence_error;

  // ==========================================================================
  // Beat registers
  // ==========================================================================

  // The beat registers and the beat sequence run on the ungated clock, so
  // that in_valid reaches no gate enable. The beat fields load in every
  // cycle and are read only with beat_valid.
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid;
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

  assign take_first  = beat_valid && beat_start;
  assign take_second = beat_valid && !beat_start && expect_second;

  // A start while beat 1 is expected drops the waiting beat 0, and a lone
  // beat 1 is dropped
  assign sequence_error = beat_valid && (beat_start == expect_second);

  always_comb begin
    expect_second_next = expect_second;
    if (take_first) begin
      expect_second_next = 1'b1;
    end else if (take_second) begin
      expect_second_next = 1'b0;
    end
  end

  // flit_valid is decided from the port one cycle ahead, so the hold-buffer
  // write and macro address see a flop and not the beat decode
  always_ff @(posedge port_clk) begin
    if (!rst_n) begin
      expect_second <= 1'b0;
      flit_ready    <= 1'b0;
    end else begin
      expect_second <= expect_second_next;
      flit_ready    <= in_valid && !in_flit_start && expect_second_next;
    end
  end

  // ==========================================================================
  // Beat 0 staging
  // ==========================================================================

  // A local gate on take_first replaces the load multiplexer of every bit
  tlpchk_clock_gate u_entry_gate_stage (
    .clk         (clk),
    .enable      (take_first),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_data    <= beat_data;
    stage_mask_ok <= first_mask_ok;
  end

  // ==========================================================================
  // Flit out
  // ==========================================================================

  assign flit_valid  = flit_ready;
  assign flit_data   = {beat_data, stage_data};
  assign frame_error = sequence_error || (take_second && !(stage_mask_ok && second_mask_ok));

  // The staging register only waits for the next beat, which enables the
  // clock itself, so it is left out of the gate enable
  assign busy = beat_valid;

endmodule
