// ============================================================================
// tlpchk_hold_buffer.sv
// Hold-buffer macros, flit addresses and beat read-back
// ============================================================================

module tlpchk_hold_buffer import tlpchk_pkg::*; (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     set0_clk,
  input  logic                     set1_clk,

  // Beat bus from ingress
  input  logic                     beat_valid,
  input  logic                     beat_index,
  input  logic [BEAT_DWS*32-1:0]   beat_data,
  input  logic                     beat_discard,
  input  logic                     direct,

  // Flit release from the front
  input  logic                     flit_release,

  // Read-back to the front
  input  logic [1:0]               read_taken,
  output logic [1:0]               read_valid,
  output logic [BEAT_DWS*32-1:0]   read_data,

  // Status and gate enable
  output logic                     waiting,
  output logic [HOLD_BITS:0]       backlog,
  output logic                     hold_full,
  output logic                     clock_enable
);

  localparam int                   SLICES      = 4;
  localparam int                   SLICE_BITS  = BEAT_DWS * 32 / SLICES;
  localparam int                   POS_BITS    = HOLD_BITS + 2;
  localparam logic [HOLD_BITS:0]   FULL_COUNT  = (HOLD_BITS+1)'(HOLD_FLITS);
  localparam logic [POS_BITS-1:0]  ONE_BEAT    = 1;
  localparam logic [POS_BITS-1:0]  TWO_BEATS   = 2;
  localparam logic [POS_BITS-1:0]  THREE_BEATS = 3;

  // Flit ring and waiting beats
  logic [HOLD_BITS:0]       write_flit;
  logic                     pending;
  logic [HOLD_BITS:0]       release_flit;
  logic [POS_BITS-1:0]      head;
  logic                     skipped;

  // Read candidates, one a set
  logic [1:0]               candidate_valid;
  logic [1:0]               candidate_head;
  logic [HOLD_BITS-1:0]     candidate_address [2];

  // Cycle decisions
  logic [1:0]               write;
  logic [1:0]               read;
  logic                     read_head;
  logic                     read_next;

  // Next state
  logic [HOLD_BITS:0]       write_flit_next;
  logic                     pending_next;
  logic [HOLD_BITS:0]       release_flit_next;
  logic [HOLD_BITS:0]       count_next;
  logic [POS_BITS-1:0]      write_position;
  logic [POS_BITS-1:0]      write_position_next;
  logic [POS_BITS-1:0]      rewound_head;
  logic [POS_BITS-1:0]      read_head_next;
  logic [POS_BITS-1:0]      head_next;
  logic                     skipped_next;
  logic [POS_BITS-1:0]      unread_next;
  logic [HOLD_BITS-1:0]     following_address;
  logic                     head_ready;
  logic                     following_ready;
  logic [1:0]               candidate_valid_next;
  logic [1:0]               outstanding [2];
  logic [1:0]               outstanding_next [2];
  logic [1:0]               candidate_head_next;
  logic [HOLD_BITS-1:0]     candidate_address_next [2];
  logic [HOLD_BITS:0]       backlog_next;

  // Macro pins and read bus
  logic [1:0]               access;
  logic [HOLD_BITS-1:0]     address [2];
  logic [BEAT_DWS*32-1:0]   set_data [2];

  // ==========================================================================
  // Access decision
  // ==========================================================================

  // A write always wins its set. The candidates were chosen in the previous
  // cycle, so in this cycle only the write of the beat register decides
  // between the head and the beat after it, which lies in the other set.
  assign write[0] = beat_valid && !beat_index;
  assign write[1] = beat_valid && beat_index;

  for (genvar set = 0; set < 2; set++) begin : g_decide
    assign read[set] = candidate_valid[set] && !write[set] &&
                       (candidate_head[set] || !(candidate_valid[1-set] && !write[1-set]));
  end

  assign read_head = |(read & candidate_head);
  assign read_next = |(read & ~candidate_head);

  // ==========================================================================
  // Flit ring
  // ==========================================================================

  // The pending beat 0 holds the address at the write pointer. A discard
  // leaves the pointer, so the new beat 0 overwrites that address.
  assign write_flit_next   = write_flit + (HOLD_BITS+1)'(write[1]);
  assign pending_next      = write[0] || (pending && !write[1] && !beat_discard);
  assign release_flit_next = release_flit + (HOLD_BITS+1)'(flit_release);
  assign count_next        = write_flit_next - release_flit_next + (HOLD_BITS+1)'(pending_next);

  // ==========================================================================
  // Waiting beats
  // ==========================================================================

  // Positions count beats in stream order, flit address above the beat
  // index. The waiting beats lie from the head to the write position, less
  // the one beat after the head when it was read first.
  assign write_position      = {write_flit, pending};
  assign write_position_next = {write_flit_next, pending_next};

  // A discarded beat 0 that was taken directly leaves the head one beat
  // past the address that the new beat 0 takes
  assign rewound_head = (beat_discard && (head == write_position)) ? {write_flit, 1'b0} : head;

  assign read_head_next = rewound_head + (skipped ? TWO_BEATS : ONE_BEAT);

  always_comb begin
    head_next    = rewound_head;
    skipped_next = skipped;
    if (read_head) begin
      head_next    = read_head_next;
      skipped_next = 1'b0;
    end else if (read_next) begin
      skipped_next = 1'b1;
    end
    if (beat_valid && direct) begin
      head_next = write_position_next;
    end
  end

  assign unread_next       = write_position_next - head_next;
  assign following_address = head_next[HOLD_BITS:1] + HOLD_BITS'(head_next[0]);

  // A beat 0 is read only once its beat 1 is written, so that no read-back
  // beat can be discarded
  assign head_ready      = head_next[0] ? (unread_next >= ONE_BEAT) : (unread_next >= TWO_BEATS);
  assign following_ready = !skipped_next && (head_next[0] ? (unread_next >= THREE_BEATS) : (unread_next >= TWO_BEATS));

  // The front holds two read registers for each set. Each read counts
  // against them until the front reports the beat taken, and a set is never
  // read in two cycles in a row.
  for (genvar set = 0; set < 2; set++) begin : g_candidate
    logic head_set;

    assign head_set = head_next[0] == 1'(set);

    assign outstanding_next[set]       = outstanding[set] + 2'(read[set]) - 2'(read_taken[set]);
    assign candidate_head_next[set]    = head_set;
    assign candidate_valid_next[set]   = (outstanding_next[set] != 2'd2) && !read[set] && (head_set ? head_ready : following_ready);
    assign candidate_address_next[set] = head_set ? head_next[HOLD_BITS:1] : following_address;
  end

  // Flits with a beat still waiting. The beat read first after the head is
  // never the last waiting beat of its flit.
  assign backlog_next = (unread_next == '0) ? '0 : (write_flit_next + (HOLD_BITS+1)'(pending_next)) - head_next[POS_BITS-1:1];

  // ==========================================================================
  // State
  // ==========================================================================

  // A read issued in this cycle keeps waiting high in the next, while its
  // data is on the read bus and not yet in a read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_flit      <= '0;
      pending         <= 1'b0;
      release_flit    <= '0;
      head            <= '0;
      skipped         <= 1'b0;
      candidate_valid <= '0;
      outstanding[0]  <= '0;
      outstanding[1]  <= '0;
      read_valid      <= '0;
      waiting         <= 1'b0;
      backlog         <= '0;
      hold_full       <= 1'b0;
    end else begin
      write_flit      <= write_flit_next;
      pending         <= pending_next;
      release_flit    <= release_flit_next;
      head            <= head_next;
      skipped         <= skipped_next;
      candidate_valid <= candidate_valid_next;
      outstanding[0]  <= outstanding_next[0];
      outstanding[1]  <= outstanding_next[1];
      read_valid      <= read;
      waiting         <= (unread_next != '0) || read_head || read_next;
      backlog         <= backlog_next;
      hold_full       <= count_next == FULL_COUNT;
    end
  end

  always_ff @(posedge clk) begin
    candidate_head       <= candidate_head_next;
    candidate_address[0] <= candidate_address_next[0];
    candidate_address[1] <= candidate_address_next[1];
  end

  // The write opens the gate from the beat register, and a read only from a
  // candidate registered in the previous cycle
  assign clock_enable = beat_valid || (|candidate_valid);

  // ==========================================================================
  // Macro access
  // ==========================================================================

  // Each set takes its write address from its own copy of the write
  // pointer, placed by the set. The copies are kept apart with keep, because
  // synthesis merges equal flops otherwise.
  for (genvar set = 0; set < 2; set++) begin : g_access
    logic [HOLD_BITS-1:0] write_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_copy <= '0;
      end else begin
        write_copy <= write_flit_next[HOLD_BITS-1:0];
      end
    end

    assign access[set]  = write[set] || read[set];
    assign address[set] = write[set] ? write_copy : candidate_address[set];
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  // Set k holds beat k of every flit, slice j bytes 32j to 32j+31 of the
  // beat. The instances are written out so that their names carry set and
  // slice.
  tlpchk_sram_64x256 u_set0_slice0 (
    .clk        (set0_clk),
    .ce         (access[0]),
    .we         (write[0]),
    .addr       (address[0]),
    .write_data (beat_data[0*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[0][0*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set0_slice1 (
    .clk        (set0_clk),
    .ce         (access[0]),
    .we         (write[0]),
    .addr       (address[0]),
    .write_data (beat_data[1*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[0][1*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set0_slice2 (
    .clk        (set0_clk),
    .ce         (access[0]),
    .we         (write[0]),
    .addr       (address[0]),
    .write_data (beat_data[2*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[0][2*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set0_slice3 (
    .clk        (set0_clk),
    .ce         (access[0]),
    .we         (write[0]),
    .addr       (address[0]),
    .write_data (beat_data[3*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[0][3*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set1_slice0 (
    .clk        (set1_clk),
    .ce         (access[1]),
    .we         (write[1]),
    .addr       (address[1]),
    .write_data (beat_data[0*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[1][0*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set1_slice1 (
    .clk        (set1_clk),
    .ce         (access[1]),
    .we         (write[1]),
    .addr       (address[1]),
    .write_data (beat_data[1*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[1][1*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set1_slice2 (
    .clk        (set1_clk),
    .ce         (access[1]),
    .we         (write[1]),
    .addr       (address[1]),
    .write_data (beat_data[2*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[1][2*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set1_slice3 (
    .clk        (set1_clk),
    .ce         (access[1]),
    .we         (write[1]),
    .addr       (address[1]),
    .write_data (beat_data[3*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[1][3*SLICE_BITS +: SLICE_BITS])
  );

  // ==========================================================================
  // Read bus
  // ==========================================================================

  // Each slice takes its set select from its own copy of the read flag, to
  // bound the fanout of each flop
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_read
    localparam int LOW = slice * SLICE_BITS;

    logic select_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      select_copy <= read[1];
    end

    assign read_data[LOW +: SLICE_BITS] = select_copy ? set_data[1][LOW +: SLICE_BITS] : set_data[0][LOW +: SLICE_BITS];
  end

endmodule
