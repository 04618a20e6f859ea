// ============================================================================
// walk_proof.sv
// Segmented walk against the reference walk, one beat
// ============================================================================

// The walk's table and loop registers start from a free beat and a free
// carried state that agree with the reference's, so one beat stands for
// every beat of every stream, and a run from reset checks the starting
// state. The beat index copies are taken equal to the beat's index, because
// the walk sees beats 0 and 1 in turn.
//
// A single proof of the whole beat does not finish, so STAGE splits it.
// Stage 0 proves the header scan, and stage k from 1 to 4 proves the marks
// of segment k - 1 and the landing handed on from it, assuming the stages
// before it. The claim holds only when every stage passes.
module walk_proof #(
  parameter int STAGE    = 4,
  parameter int END_SLIP = 0
) (
  input  logic              clk,
  input  logic              from_reset,
  input  logic              in_beat,
  input  logic [31:0]       in_nop,
  input  logic [31:0]       in_header,
  input  logic [31:0][10:0] in_end,
  input  logic [10:0]       start_left,
  input  logic              start_open
);

  localparam int SLOTS    = 32;
  localparam int SEGMENTS = 4;
  localparam int WIDTH    = 8;
  localparam int SHORT    = 27;
  localparam int LAST_END = 1070;

  // Carried register of the walk
  typedef struct packed {
    logic                      open;
    logic [3:0][8:0]           target;
    logic [3:0]                next_beat;
    logic [8:0]                entry;
    logic [10:0]               left;
    logic                      beyond_short;
    logic                      beyond_full;
  } carried_t;

  // Harness
  logic [1:0]          cycle = 2'd0;
  logic                rst_n;
  logic                in_valid;
  logic                in_ready;
  logic                reset_run;
  logic                beat_held;
  carried_t            carried;
  carried_t [4:0]      reach;
  logic [31:0]         marks_sop;
  logic [31:0]         marks_eop;
  logic [10:0]         head_state;

  // Walk outputs
  logic                group_valid;
  logic [2:0]          group_count;
  logic [3:0][4:0]     group_start;
  logic [3:0][4:0]     group_end;
  logic [3:0]          group_ends_here;
  logic                group_last;
  logic [31:0]         beat_sop;
  logic [31:0]         beat_eop;
  logic                beat_index;

  // Reference walk
  logic [SLOTS-1:0]         first_found;
  logic [SLOTS-1:0][10:0]   first_finish;
  logic [31:0]              walk_sop;
  logic [31:0]              walk_eop;
  logic [4:0][10:0]         walk_left;
  logic [4:0]               walk_open;
  logic [4:0]               walk_started;
  logic [4:0][4:0]          walk_start;
  logic [31:0]              expect_sop;
  logic [31:0]              expect_eop;
  logic [4:0][10:0]         expect_left;
  logic [4:0]               expect_open;
  logic [4:0]               expect_started;
  logic [4:0][4:0]          expect_start;
  logic [SLOTS-1:0]         expect_found;
  logic [SLOTS-1:0][10:0]   expect_finish;

  // Reference walk of one beat, a slot at a time, with the state at the
  // first slot of each segment and after the beat. The walk keeps the end
  // of the current TLP as a slot of this beat, which can lie past the beat,
  // and records the start of a TLP whose header is still to come.
  function automatic void reference_walk(input  logic              beat,
                                         input  logic [31:0]       nop,
                                         input  logic [31:0]       header,
                                         input  logic [31:0][10:0] tlp_end,
                                         input  logic [10:0]       left_in,
                                         input  logic              open_in,
                                         output logic [31:0]       sop,
                                         output logic [31:0]       eop,
                                         output logic [4:0][10:0]  left_at,
                                         output logic [4:0]        open_at,
                                         output logic [4:0]        started_at,
                                         output logic [4:0][4:0]   start_at);
    logic [10:0] length;
    logic [10:0] finish;
    logic        open;
    logic        started;
    logic [4:0]  start;

    length  = beat ? 11'(SHORT) : 11'(SLOTS);
    sop     = '0;
    eop     = '0;
    finish  = left_in;
    open    = open_in;
    started = 1'b0;
    start   = '0;

    for (int p = 0; p < SLOTS; p++) begin
      if (p % WIDTH == 0) begin
        left_at[p / WIDTH]    = (finish > 11'(p)) ? finish - 11'(p) : 11'd0;
        open_at[p / WIDTH]    = open;
        started_at[p / WIDTH] = started;
        start_at[p / WIDTH]   = start;
      end

      if (11'(p) < length) begin
        if (11'(p) < finish) begin
          if (11'(p + 1) == finish && p + END_SLIP < SLOTS) begin
            eop[p + END_SLIP] = 1'b1;
          end
        end else if (open) begin
          if (header[p]) begin
            open   = 1'b0;
            finish = tlp_end[p];
          end
        end else if (!nop[p]) begin
          sop[p]  = 1'b1;
          started = 1'b1;
          start   = 5'(p);
          if (header[p]) begin
            finish = tlp_end[p];
          end else begin
            open = 1'b1;
          end
        end
      end
    end

    left_at[SEGMENTS]    = (finish > length) ? finish - length : 11'd0;
    open_at[SEGMENTS]    = open;
    started_at[SEGMENTS] = started;
    start_at[SEGMENTS]   = start;
  endfunction

  // Carried state of the walk for a reference state. The target field is
  // left free, because the loop never reads it back from the register.
  function automatic logic carries(input carried_t    state,
                                   input logic [10:0] left,
                                   input logic        open);
    logic [10:0] last;
    logic [3:0]  next_beat;
    logic [8:0]  entry;

    last = left - 11'd1;
    if (open) begin
      next_beat = '0;
      entry     = '0;
    end else if (left == 11'd0) begin
      next_beat = 4'b0001;
      entry     = 9'b1_0000_0000;
    end else begin
      next_beat = (last < 11'(SLOTS)) ? 4'(1) << last[4:3] : 4'd0;
      entry     = 9'(1) << last[2:0];
    end
    return state.open         == open &&
           state.left         == left &&
           state.beyond_short == (left > 11'(SHORT)) &&
           state.beyond_full  == (left > 11'(SLOTS)) &&
           state.next_beat    == next_beat &&
           state.entry        == entry;
  endfunction

  // Landing that the chain hands to a segment for the reference state at
  // its first slot. Targets of earlier segments stay set along the chain
  // and are not compared.
  function automatic logic lands(input carried_t               state,
                                 input int                     segment,
                                 input logic                   beat,
                                 input logic [10:0]            left,
                                 input logic                   open,
                                 input logic                   started,
                                 input logic [4:0]             start,
                                 input logic [SLOTS-1:0]       found,
                                 input logic [SLOTS-1:0][10:0] finish_of);
    logic [10:0]     length;
    logic [10:0]     finish;
    logic [10:0]     last;
    logic [10:0]     carry_last;
    logic            pending;
    carried_t        landing;
    logic            match;

    length = beat ? 11'(SHORT) : 11'(SLOTS);
    finish  = 11'(WIDTH * segment) + left;
    pending = left != 11'd0;
    if (open && started && found[start]) begin
      finish  = finish_of[start];
      pending = 1'b1;
    end
    last    = finish - 11'd1;
    landing = '0;
    if (!pending && open) begin
      landing.open = 1'b1;
    end else if (!pending) begin
      landing.target[segment][WIDTH] = 1'b1;
    end else if (finish <= length) begin
      landing.target[last[4:3]][last[2:0]] = 1'b1;
    end else begin
      landing.left         = finish - length;
      landing.beyond_short = landing.left > 11'(SHORT);
      landing.beyond_full  = landing.left > 11'(SLOTS);
      carry_last          = landing.left - 11'd1;
      landing.entry        = 9'(1) << carry_last[2:0];
      if (carry_last < 11'(SLOTS)) begin
        landing.next_beat = 4'(1) << carry_last[4:3];
      end
    end

    match = state.open         == landing.open &&
            state.left         == landing.left &&
            state.beyond_short == landing.beyond_short &&
            state.beyond_full  == landing.beyond_full &&
            state.next_beat    == landing.next_beat &&
            state.entry        == landing.entry;
    for (int later = segment; later < SEGMENTS; later++) begin
      match = match && state.target[later] == landing.target[later];
    end
    return match;
  endfunction

  // Walk under test
  tlpchk_walk dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (in_valid),
    .in_ready        (in_ready),
    .in_beat         (in_beat),
    .in_nop          (in_nop),
    .in_header       (in_header),
    .in_end          (in_end),
    .group_valid     (group_valid),
    .group_ready     (1'b1),
    .group_count     (group_count),
    .group_start     (group_start),
    .group_end       (group_end),
    .group_ends_here (group_ends_here),
    .group_last      (group_last),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_index      (beat_index)
  );

  assign carried    = dut.carried;
  assign reach      = dut.reach;
  assign marks_sop  = dut.walk_sop;
  assign marks_eop  = dut.walk_eop;
  assign head_state = {carried.open, carried.next_beat[0], carried.entry};
  assign rst_n      = !(cycle == 2'd0 && from_reset);
  assign in_valid   = cycle == 2'd0;

  // First header at or after each slot of the beat
  always_comb begin
    for (int q = 0; q < SLOTS; q++) begin
      first_found[q]  = 1'b0;
      first_finish[q] = '0;
      for (int p = SLOTS - 1; p >= q; p--) begin
        if (in_header[p] && !(in_beat && p >= SHORT)) begin
          first_found[q]  = 1'b1;
          first_finish[q] = in_end[p];
        end
      end
    end
  end

  always_comb begin
    reference_walk(in_beat, in_nop, in_header, in_end, start_left, start_open,
                   walk_sop, walk_eop, walk_left, walk_open, walk_started, walk_start);
  end

  always_ff @(posedge clk) begin
    if (cycle != 2'd3) begin
      cycle <= cycle + 2'd1;
    end
    if (cycle == 2'd0) begin
      reset_run      <= from_reset;
      beat_held      <= in_beat;
      expect_sop     <= walk_sop;
      expect_eop     <= walk_eop;
      expect_left    <= walk_left;
      expect_open    <= walk_open;
      expect_started <= walk_started;
      expect_start   <= walk_start;
      expect_found   <= first_found;
      expect_finish  <= first_finish;
    end
  end

  // Beat and carried state as decode and the walk leave them
  always_comb begin
    if (cycle == 2'd0) begin
      for (int p = 0; p < SLOTS; p++) begin
        if (in_header[p]) begin
          assume (in_end[p] >= 11'(p + 3) && in_end[p] <= 11'(LAST_END));
        end
      end
      assume (start_left <= 11'(LAST_END));
      assume (!(start_left != 11'd0 && start_open));
      if (!from_reset) begin
        assume (dut.table_valid == '0);
        assume (dut.held_valid == '0);
        assume (dut.beat_slot == {SLOTS{in_beat}});
        assume (dut.beat_hop == {SEGMENTS{ {(WIDTH + 1){in_beat}} }});
        assume (carries(carried, start_left, start_open));
        assume (dut.head_fast == head_state);
        assume (dut.head_slow == head_state);
      end
    end
  end

  // Scan and segments proved before this stage
  always_comb begin
    if (cycle == 2'd0 && !from_reset && STAGE > 0) begin
      for (int q = 0; q < SLOTS; q++) begin
        assume (dut.header_scan[5][q].found == first_found[q]);
        assume (!first_found[q] || dut.header_scan[5][q].finish == first_finish[q]);
      end
    end
    if (cycle == 2'd1 && !reset_run) begin
      for (int segment = 1; segment < STAGE; segment++) begin
        assume (lands(reach[segment], segment, beat_held, expect_left[segment], expect_open[segment],
                      expect_started[segment], expect_start[segment], expect_found, expect_finish));
        assume (marks_sop[WIDTH * (segment - 1) +: WIDTH] == expect_sop[WIDTH * (segment - 1) +: WIDTH]);
        assume (marks_eop[WIDTH * (segment - 1) +: WIDTH] == expect_eop[WIDTH * (segment - 1) +: WIDTH]);
      end
    end
  end

  // Segment of this stage
  if (STAGE > 0) begin : g_segment
    localparam int BASE = WIDTH * (STAGE - 1);

    always_comb begin
      if (cycle == 2'd1 && reset_run && STAGE == 1) begin
        assert (carries(carried, 11'd0, 1'b0));
        assert (dut.head_fast == head_state);
        assert (dut.head_slow == head_state);
      end
      if (cycle == 2'd1 && !reset_run) begin
        assert (marks_sop[BASE +: WIDTH] == expect_sop[BASE +: WIDTH]);
        assert (marks_eop[BASE +: WIDTH] == expect_eop[BASE +: WIDTH]);
      end
      if (cycle == 2'd1 && !reset_run && STAGE < SEGMENTS) begin
        assert (lands(reach[STAGE], STAGE, beat_held, expect_left[STAGE], expect_open[STAGE],
                      expect_started[STAGE], expect_start[STAGE], expect_found, expect_finish));
      end
      if (cycle >= 2'd2 && !reset_run && STAGE == SEGMENTS) begin
        assert (carries(carried, expect_left[SEGMENTS], expect_open[SEGMENTS]));
        assert (dut.head_fast == head_state);
        assert (dut.head_slow == head_state);
      end
      if (cycle == 2'd3 && !reset_run && STAGE == SEGMENTS) begin
        assert (group_valid);
        assert (beat_index == beat_held);
        assert (beat_sop == expect_sop);
        assert (beat_eop == expect_eop);
      end
    end

  // Header scan against the first header of each slot
  end else begin : g_scan
    always_comb begin
      if (cycle == 2'd0 && !from_reset) begin
        for (int q = 0; q < SLOTS; q++) begin
          assert (dut.header_scan[5][q].found == first_found[q]);
          assert (!first_found[q] || dut.header_scan[5][q].finish == first_finish[q]);
        end
      end
    end
  end

endmodule
