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
  input  logic                     bypass,

  // Flit release from the front
  input  logic                     flit_release,

  // Read-back to the front
  input  logic [1:0]               read_taken,
  output logic [1:0]               read_valid,
  output logic [BEAT_DWS*32-1:0]   read_data,

  // Status and gate enable
  output logic                     waiting,
  output logic                     all_read,
  output logic [HOLD_BITS:0]       backlog,
  output logic                     hold_full,
  output logic                     clock_enable
);

  localparam int                   SLICES     = 4;
  localparam int                   SLICE_BITS = BEAT_DWS * 32 / SLICES;
  localparam int                   POS_BITS   = HOLD_BITS + 2;
  localparam logic [HOLD_BITS:0]   FULL_COUNT = (HOLD_BITS+1)'(HOLD_FLITS);
  localparam logic [POS_BITS-1:0]  ONE_BEAT   = 1;
  localparam logic [POS_BITS-1:0]  TWO_BEATS  = 2;

  // Flit ring and waiting beats
  logic [HOLD_BITS:0]       write_flit;
  logic                     pending;
  logic [HOLD_BITS:0]       release_flit;
  logic [POS_BITS-1:0]      head;
  logic [1:0]               outstanding [2];

  // Write phase and write buffer
  logic                     phase;
  logic                     buffer_valid;
  logic [BEAT_DWS*32-1:0]   buffer_data;

  // Cycle accesses
  logic [1:0]               taken;
  logic [1:0]               loaded;
  logic                     buffer_load;
  logic [1:0]               write;
  logic [1:0]               read;

  // Next state
  logic [HOLD_BITS:0]       write_flit_next;
  logic                     pending_next;
  logic [HOLD_BITS:0]       release_flit_next;
  logic [HOLD_BITS:0]       count_next;
  logic [POS_BITS-1:0]      write_position;
  logic [POS_BITS-1:0]      write_position_next;
  logic [POS_BITS-1:0]      rewound_head;
  logic [POS_BITS-1:0]      head_next;
  logic [POS_BITS-1:0]      unread_next;
  logic                     head_ready;
  logic [1:0]               outstanding_next [2];
  logic [1:0]               read_next;
  logic [HOLD_BITS-1:0]     write_address;
  logic [HOLD_BITS-1:0]     address_next [2];
  logic [HOLD_BITS:0]       backlog_next;

  // Macro pins and buses
  logic [1:0]               access;
  logic [HOLD_BITS-1:0]     address [2];
  logic [BEAT_DWS*32-1:0]   write_data;
  logic [BEAT_DWS*32-1:0]   set_data [2];

  // ==========================================================================
  // Access decision
  // ==========================================================================

  // Set k is written only in the cycles of phase k and read only in the
  // others, so a write never takes a read slot and reads can alternate the
  // sets in every cycle. A beat registered in the other set's phase waits one
  // cycle in the write buffer.
  assign taken[0]    = beat_valid && !beat_index;
  assign taken[1]    = beat_valid && beat_index;
  assign buffer_load = beat_valid && (beat_index != phase);

  // The buffered beat is written in the next cycle, its set's phase, so the
  // buffer is free again for the beat registered then. Only a start that
  // discards the buffered beat 0 can want the same set in that cycle, and it
  // is written in its place at the same address.
  for (genvar set = 0; set < 2; set++) begin : g_decide
    assign write[set] = (phase == 1'(set)) && (buffer_valid || taken[set]);
  end

  // ==========================================================================
  // Flit ring
  // ==========================================================================

  // The pending beat 0 holds the address at the write pointer. A discard
  // leaves the pointer, so the new beat 0 overwrites that address.
  assign write_flit_next   = write_flit + (HOLD_BITS+1)'(taken[1]);
  assign pending_next      = taken[0] || (pending && !taken[1] && !beat_discard);
  assign release_flit_next = release_flit + (HOLD_BITS+1)'(flit_release);
  assign count_next        = write_flit_next - release_flit_next + (HOLD_BITS+1)'(pending_next);

  // ==========================================================================
  // Waiting beats
  // ==========================================================================

  // Positions count beats in stream order, flit address above the beat
  // index. The waiting beats lie from the head to the write position.
  assign write_position      = {write_flit, pending};
  assign write_position_next = {write_flit_next, pending_next};

  // A discarded beat 0 that was taken directly leaves the head one beat
  // past the address that the new beat 0 takes
  assign rewound_head = (beat_discard && (head == write_position)) ? {write_flit, 1'b0} : head;

  always_comb begin
    head_next = rewound_head + POS_BITS'(|read);
    if (beat_valid && (direct || bypass)) begin
      head_next = write_position_next;
    end
  end

  assign unread_next = write_position_next - head_next;

  // A beat 0 is read only once its beat 1 is registered, so that no read-back
  // beat can be discarded. The parity keeps a beat from being read before it
  // is written, as a buffered beat's write falls in its set's phase.
  assign head_ready = head_next[0] ? (unread_next >= ONE_BEAT) : (unread_next >= TWO_BEATS);

  // Write address of the next cycle
  assign write_address = buffer_load ? write_flit[HOLD_BITS-1:0] : write_flit_next[HOLD_BITS-1:0];

  // Reads are decided a cycle ahead, for the set written in this cycle. The
  // front holds two read registers for each set and returns one three cycles
  // after each read, which lets a set be read in every other cycle. A beat
  // that the front loads from the beat bus into a read register takes a
  // credit as a read does, except for a start that takes the register of the
  // beat 0 it discards.
  assign loaded[0] = beat_valid && bypass && !beat_discard && !beat_index;
  assign loaded[1] = beat_valid && bypass && !beat_discard && beat_index;

  for (genvar set = 0; set < 2; set++) begin : g_read_decide
    assign outstanding_next[set] = outstanding[set] + 2'(read[set]) + 2'(loaded[set]) - 2'(read_taken[set]);
    assign read_next[set]        = (phase == 1'(set)) && (head_next[0] == 1'(set)) && head_ready &&
                                   (outstanding_next[set] != 2'd2);
    assign address_next[set]     = (phase == 1'(set)) ? head_next[HOLD_BITS:1] : write_address;
  end

  // Flits with a beat still waiting
  assign backlog_next = (unread_next == '0) ? '0 : (write_flit_next + (HOLD_BITS+1)'(pending_next)) - head_next[POS_BITS-1:1];

  // ==========================================================================
  // State
  // ==========================================================================

  // A read issued in this cycle keeps waiting high in the next, while its
  // data is on the read bus and not yet in a read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_flit     <= '0;
      pending        <= 1'b0;
      release_flit   <= '0;
      head           <= '0;
      outstanding[0] <= '0;
      outstanding[1] <= '0;
      phase          <= 1'b0;
      buffer_valid   <= 1'b0;
      read           <= '0;
      read_valid     <= '0;
      waiting        <= 1'b0;
      all_read       <= 1'b1;
      backlog        <= '0;
      hold_full      <= 1'b0;
    end else begin
      write_flit     <= write_flit_next;
      pending        <= pending_next;
      release_flit   <= release_flit_next;
      head           <= head_next;
      outstanding[0] <= outstanding_next[0];
      outstanding[1] <= outstanding_next[1];
      phase          <= !phase;
      buffer_valid   <= buffer_load;
      read           <= read_next;
      read_valid     <= read;
      waiting        <= (unread_next != '0) || (|read);
      all_read       <= (unread_next == '0) || ((unread_next == ONE_BEAT) && (|read_next));
      backlog        <= backlog_next;
      hold_full      <= count_next == FULL_COUNT;
    end
  end

  // Each set takes its address from its own register, placed by the set
  always_ff @(posedge clk) begin
    address[0] <= address_next[0];
    address[1] <= address_next[1];
  end

  // The write opens the gate from the beat register or the buffer, and a
  // read from its register
  assign clock_enable = beat_valid || buffer_valid || (|read);

  // ==========================================================================
  // Write buffer
  // ==========================================================================

  // The buffer loads on the set 0 clock, whose gate is open in every cycle
  // with a beat, and its beat is needed in the next cycle only
  always_ff @(posedge set0_clk) begin
    buffer_data <= beat_data;
  end

  // Each slice takes its write select from its own copy of the buffer flag.
  // A discarding start replaces the buffered beat 0 in its write.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_write
    localparam int LOW = slice * SLICE_BITS;

    logic buffer_select;

    (* keep *)
    always_ff @(posedge clk) begin
      buffer_select <= buffer_load;
    end

    assign write_data[LOW +: SLICE_BITS] = (buffer_select && !beat_discard) ? buffer_data[LOW +: SLICE_BITS] : beat_data[LOW +: SLICE_BITS];
  end

  // ==========================================================================
  // Macro access
  // ==========================================================================

  for (genvar set = 0; set < 2; set++) begin : g_access
    assign access[set] = write[set] || read[set];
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
    .write_data (write_data[0*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[0][0*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set0_slice1 (
    .clk        (set0_clk),
    .ce         (access[0]),
    .we         (write[0]),
    .addr       (address[0]),
    .write_data (write_data[1*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[0][1*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set0_slice2 (
    .clk        (set0_clk),
    .ce         (access[0]),
    .we         (write[0]),
    .addr       (address[0]),
    .write_data (write_data[2*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[0][2*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set0_slice3 (
    .clk        (set0_clk),
    .ce         (access[0]),
    .we         (write[0]),
    .addr       (address[0]),
    .write_data (write_data[3*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[0][3*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set1_slice0 (
    .clk        (set1_clk),
    .ce         (access[1]),
    .we         (write[1]),
    .addr       (address[1]),
    .write_data (write_data[0*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[1][0*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set1_slice1 (
    .clk        (set1_clk),
    .ce         (access[1]),
    .we         (write[1]),
    .addr       (address[1]),
    .write_data (write_data[1*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[1][1*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set1_slice2 (
    .clk        (set1_clk),
    .ce         (access[1]),
    .we         (write[1]),
    .addr       (address[1]),
    .write_data (write_data[2*SLICE_BITS +: SLICE_BITS]),
    .read_data  (set_data[1][2*SLICE_BITS +: SLICE_BITS])
  );

  tlpchk_sram_64x256 u_set1_slice3 (
    .clk        (set1_clk),
    .ce         (access[1]),
    .we         (write[1]),
    .addr       (address[1]),
    .write_data (write_data[3*SLICE_BITS +: SLICE_BITS]),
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
