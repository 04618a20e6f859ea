// ============================================================================
// tlpchk_hold_buffer.sv
// Hold-buffer macros, backlog pointers and window load
// ============================================================================

module tlpchk_hold_buffer import tlpchk_pkg::*; (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     set0_clk,
  input  logic                     set1_clk,

  // Flits from ingress
  input  logic                     flit_valid,
  input  logic [FLIT_DWS*32-1:0]   flit_data,

  // Window load
  input  logic [1:0]               window_free,
  output logic                     load_valid,
  output logic [FLIT_DWS*32-1:0]   load_data,
  output logic [SEQ_BITS-1:0]      load_seq,

  // Status and gate enables
  output logic                     clock_enable,
  output logic                     read_pending,
  output logic                     overflow,
  output logic [HOLD_BITS:0]       backlog
);

  localparam int                 SLICE_BITS = BEAT_DWS * 32 / 4;
  localparam int                 GROUP_BITS = 128;
  localparam int                 GROUPS     = FLIT_DWS * 32 / GROUP_BITS;
  localparam logic [HOLD_BITS:0] ONE_FLIT   = 1;
  localparam logic [HOLD_BITS:0] LAST_FREE  = {1'b0, {HOLD_BITS{1'b1}}};

  logic [HOLD_BITS-1:0]     write_address;
  logic [HOLD_BITS-1:0]     read_address;
  logic [SEQ_BITS-1:0]      next_seq;

  logic                     full;
  logic                     write;
  logic                     read;
  logic                     direct;
  logic                     commit;
  logic                     read_useful;
  logic                     grow;
  logic                     shrink;
  logic [HOLD_BITS:0]       backlog_next;
  logic                     full_next;
  logic                     waiting_next;
  logic [HOLD_BITS-1:0]     ahead_next;
  logic                     read_pending_next;
  logic [HOLD_BITS-1:0]     write_address_next;
  logic [HOLD_BITS-1:0]     read_address_next;
  logic [1:0]               access;
  logic [1:0]               set_write;
  logic [HOLD_BITS-1:0]     address [2];
  logic [FLIT_DWS*32-1:0]   read_data;
  logic                     load_read_next;

  // ==========================================================================
  // Access decision
  // ==========================================================================

  // Every flit is written in the cycle it is complete, and is also loaded
  // straight into the window when nothing older waits.
  assign full     = backlog[HOLD_BITS];
  assign write    = flit_valid && !full;
  assign overflow = flit_valid && full;
  assign direct   = write && (backlog == '0) && (window_free != 2'd0);

  // A waiting flit is read in every cycle without a write, before it is
  // known whether a window entry will be free. The read data loads only if
  // window_free allows it in the next cycle, and is otherwise dropped and
  // read again; the macro output is never relied on to hold. While a read is
  // pending the next flit is read ahead, and that read is dropped too when
  // the pending one does not load, so the macro pins see only flops.
  assign commit              = read_pending && (window_free != 2'd0);
  assign read                = !write && (backlog != '0);
  assign read_useful         = read && (!read_pending || (commit && (backlog != ONE_FLIT)));

  // The set gates and the chip enables follow the backlog alone, which keeps
  // the window state off their paths
  assign clock_enable = write || (backlog != '0);

  // ==========================================================================
  // Pointers
  // ==========================================================================

  assign read_pending_next  = read_useful;
  assign write_address_next = write_address + HOLD_BITS'(write);
  assign read_address_next  = read_address + HOLD_BITS'(commit || direct);

  assign grow   = write && !direct && !commit;
  assign shrink = commit && !write;

  always_comb begin
    backlog_next = backlog;
    if (grow) begin
      backlog_next = backlog + 1'b1;
    end else if (shrink) begin
      backlog_next = backlog - 1'b1;
    end
  end

  // Copy inputs, with the late commit kept to a final select
  assign full_next    = grow ? (backlog == LAST_FREE) : (!shrink && full);
  assign waiting_next = grow || (shrink ? (backlog != ONE_FLIT) : (backlog != '0));
  assign ahead_next   = (commit || direct) ? read_address + HOLD_BITS'(2) : read_address + HOLD_BITS'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address  <= '0;
      backlog       <= '0;
      read_pending  <= 1'b0;
      next_seq      <= '0;
    end else begin
      read_pending  <= read_pending_next;
      read_address  <= read_address_next;
      backlog       <= backlog_next;
      if (load_valid) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Macro access
  // ==========================================================================

  // Each set decodes its address and enables from its own copies of the
  // pointer state, placed by the set, so no pin sees more than a 2-input
  // and and one multiplexer from a flop. The copies are kept apart with
  // keep, because synthesis merges equal flops otherwise.
  for (genvar set = 0; set < 2; set++) begin : g_access
    logic [HOLD_BITS-1:0] write_copy;
    logic [HOLD_BITS-1:0] issue_copy;
    logic                 full_copy;
    logic                 waiting_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_copy   <= '0;
        issue_copy   <= '0;
        full_copy    <= 1'b0;
        waiting_copy <= 1'b0;
      end else begin
        write_copy   <= write_address_next;
        issue_copy   <= read_pending_next ? ahead_next : read_address_next;
        full_copy    <= full_next;
        waiting_copy <= waiting_next;
      end
    end

    assign set_write[set] = flit_valid && !full_copy;
    assign access[set]    = set_write[set] || waiting_copy;
    assign address[set]   = set_write[set] ? write_copy : issue_copy;
  end

  // The write pointer is the copy of set 0, so that no equal register is
  // left for synthesis to merge into the copies
  assign write_address = g_access[0].write_copy;

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Set 0 holds beat 0 and set 1 beat 1, slice k holds beat bytes 32k to 32k+31.
  // The instances are written out so that their names carry set and slice.
  tlpchk_sram_64x256 u_set0_slice0 (
    .clk        (set0_clk),
    .ce         (access[0]),
    .we         (set_write[0]),
    .addr       (address[0]),
    .write_data (flit_data[0*SLICE_BITS +: SLICE_BITS]),
    .read_data  (read_data[0*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set0_slice1 (
    .clk        (set0_clk),
    .ce         (access[0]),
    .we         (set_write[0]),
    .addr       (address[0]),
    .write_data (flit_data[1*SLICE_BITS +: SLICE_BITS]),
    .read_data  (read_data[1*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set0_slice2 (
    .clk        (set0_clk),
    .ce         (access[0]),
    .we         (set_write[0]),
    .addr       (address[0]),
    .write_data (flit_data[2*SLICE_BITS +: SLICE_BITS]),
    .read_data  (read_data[2*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set0_slice3 (
    .clk        (set0_clk),
    .ce         (access[0]),
    .we         (set_write[0]),
    .addr       (address[0]),
    .write_data (flit_data[3*SLICE_BITS +: SLICE_BITS]),
    .read_data  (read_data[3*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set1_slice0 (
    .clk        (set1_clk),
    .ce         (access[1]),
    .we         (set_write[1]),
    .addr       (address[1]),
    .write_data (flit_data[BEAT_DWS*32 + 0*SLICE_BITS +: SLICE_BITS]),
    .read_data  (read_data[BEAT_DWS*32 + 0*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set1_slice1 (
    .clk        (set1_clk),
    .ce         (access[1]),
    .we         (set_write[1]),
    .addr       (address[1]),
    .write_data (flit_data[BEAT_DWS*32 + 1*SLICE_BITS +: SLICE_BITS]),
    .read_data  (read_data[BEAT_DWS*32 + 1*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set1_slice2 (
    .clk        (set1_clk),
    .ce         (access[1]),
    .we         (set_write[1]),
    .addr       (address[1]),
    .write_data (flit_data[BEAT_DWS*32 + 2*SLICE_BITS +: SLICE_BITS]),
    .read_data  (read_data[BEAT_DWS*32 + 2*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set1_slice3 (
    .clk        (set1_clk),
    .ce         (access[1]),
    .we         (set_write[1]),
    .addr       (address[1]),
    .write_data (flit_data[BEAT_DWS*32 + 3*SLICE_BITS +: SLICE_BITS]),
    .read_data  (read_data[BEAT_DWS*32 + 3*SLICE_BITS +: SLICE_BITS])
  );

  // ==========================================================================
  // Window load
  // ==========================================================================

  assign load_valid = direct || commit;
  assign load_seq   = next_seq;

  // Every group of 128 data bits takes its select from its own copy of the
  // read flag, to bound the fanout of each flop. The copies are set from
  // registered state alone, so the window's free count and the reset port
  // stay off their long input net. After a read, any load takes read data,
  // except after the read ahead of the last waiting flit, whose commit can
  // empty the backlog for a straight load. The copies need no reset, because
  // the backlog is cleared in the first reset cycle.
  assign load_read_next = read && !(read_pending && (backlog == ONE_FLIT));

  for (genvar group = 0; group < GROUPS; group++) begin : g_load
    localparam int LOW = group * GROUP_BITS;

    logic read_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      read_copy <= load_read_next;
    end

    assign load_data[LOW +: GROUP_BITS] = read_copy ? read_data[LOW +: GROUP_BITS] : flit_data[LOW +: GROUP_BITS];
  end

endmodule
