// ============================================================================
// tlpchk_walk.sv
// Framing walk over four segments with a carried entry
// ============================================================================

module tlpchk_walk (
  input  logic                    clk,
  input  logic                    rst_n,

  // Decoded beats
  input  logic                    in_valid,
  output logic                    in_ready,
  input  logic                    in_beat,
  input  logic [31:0]             in_nop,
  input  logic [31:0]             in_header,
  input  logic [31:0][10:0]       in_end,

  // Groups of starts
  output logic                    group_valid,
  input  logic                    group_ready,
  output logic [2:0]              group_count,
  output logic [3:0][4:0]         group_start,
  output logic [3:0][4:0]         group_end,
  output logic [3:0]              group_ends_here,
  output logic                    group_last,
  output logic [31:0]             beat_sop,
  output logic [31:0]             beat_eop,
  output logic                    beat_index
);

  localparam int SLOTS    = 32;
  localparam int SEGMENTS = 4;
  localparam int WIDTH    = 8;
  localparam int LANES    = 4;
  localparam int LEVELS   = 5;
  localparam int ENTRIES  = 10;
  localparam int START    = 8;
  localparam int OPEN     = 9;
  localparam int SHORT    = 27;

  // Handshake copies, one for each pair of table entries, one for the loop
  // and beat registers, one for the group register and one for the marks
  localparam int TABLE_COPIES = SEGMENTS * ENTRIES / 2;
  localparam int LOOP_COPY    = TABLE_COPIES;
  localparam int GROUP_COPY   = TABLE_COPIES + 1;
  localparam int MARK_COPY    = TABLE_COPIES + 2;
  localparam int COPIES       = TABLE_COPIES + 3;

  // Where the walk goes on after a segment. A landing names the entry of a
  // later segment, that is the offset of the DW that ends the TLP or the
  // start entry, as one bit for each segment and entry, so that a segment
  // reads its entry without a decode. A landing in the next beat names the
  // segment and the entry apart, counted from the first slot of that beat.
  typedef struct packed {
    logic                      open;
    logic [3:0][8:0]           target;
    logic [3:0]                next_beat;
    logic [8:0]                entry;
    logic [10:0]               left;
    logic                      beyond_short;
    logic                      beyond_full;
  } landing_t;

  typedef struct packed {
    logic        open;
    logic        first;
    logic [8:0]  entry;
  } head_t;

  // Starts of a walk are counted in thermometer code, bit k set when there
  // are more than k
  typedef struct packed {
    logic [2:0]  starts;
    logic [7:0]  sop;
    logic [7:0]  eop;
    landing_t    land;
  } walk_t;

  // A header end as the scan carries it, with the last DW of the TLP
  // decoded ahead for a TLP that ends in the beat
  typedef struct packed {
    logic        found;
    logic        here;
    logic [4:0]  last;
    logic [10:0] finish;
  } header_t;

  // Saturating count, bit k set when the count exceeds k
  typedef logic [LANES-1:0] count_t;

  localparam landing_t STREAM_START = '{
    open:         1'b0,
    target:       '0,
    next_beat:    4'b0001,
    entry:        9'(1) << START,
    left:         11'd0,
    beyond_short: 1'b0,
    beyond_full:  1'b0
  };

  localparam head_t HEAD_START = '{
    open:  1'b0,
    first: 1'b1,
    entry: 9'(1) << START
  };

  // Input stage
  logic [SLOTS-1:0]                          beat_slot;
  logic [SEGMENTS-1:0][WIDTH:0]              beat_hop;
  logic [SLOTS-1:0]                          nop_live;
  logic [SLOTS-1:0]                          header_live;
  header_t [LEVELS:0][SLOTS-1:0]             header_scan;
  walk_t [SEGMENTS-1:0][ENTRIES-1:0]         table_next;

  // Handshake copies
  logic [COPIES-1:0]                         table_valid;
  logic [COPIES-1:0]                         held_valid;
  logic [COPIES-1:0]                         output_valid;
  logic [COPIES-1:0]                         group_load;
  logic [COPIES-1:0]                         beat_take;
  logic [COPIES-1:0]                         loop_fire;
  logic [COPIES-1:0]                         table_load;
  logic [COPIES-1:0]                         last_group;

  // Table register
  logic                                      table_beat;
  walk_t [SEGMENTS-1:0][ENTRIES-1:0]         table_held;

  // Walk loop
  landing_t                                  carried;
  head_t                                     head_fast;
  head_t                                     head_slow;
  logic [SEGMENTS-1:0][ENTRIES-1:0]          pick_slow;
  landing_t [SEGMENTS:0]                     reach;
  logic [SEGMENTS-1:0][ENTRIES-1:0]          pick;
  logic                                      beyond;
  landing_t                                  passed;
  logic [SLOTS-1:0]                          walk_sop;
  logic [SLOTS-1:0]                          walk_eop;
  logic [SEGMENTS-1:0][2:0]                  walk_starts;
  logic                                      walk_single;

  // Beat register
  logic [SLOTS-1:0]                          held_sop;
  logic [SLOTS-1:0]                          held_eop;
  logic                                      held_beat;
  logic [SLOTS-1:0]                          remaining;

  // Group selection
  logic [SLOTS-1:0]                          tail_eop;
  count_t [SLOTS-1:0]                        start_rank;
  count_t [SLOTS-1:0]                        end_rank;
  logic [LANES-1:0][SLOTS-1:0]               start_hot;
  logic [LANES-1:0][SLOTS-1:0]               end_hot;
  logic [LANES-1:0]                          lane_valid;
  logic [SLOTS-1:0]                          remaining_next;
  logic [2:0]                                lane_count;
  logic                                      next_single;
  logic [5:0]                                remaining_count;

  // ==========================================================================
  // Functions
  // ==========================================================================

  // Carried state for a TLP with left DWs still to come, left at least one
  function automatic landing_t carry_of(input logic [10:0] left);
    landing_t   value;
    logic [10:0] last;
    value              = '0;
    last               = left - 11'd1;
    value.left         = left;
    value.beyond_short = left > 11'(SHORT);
    value.beyond_full  = left > 11'(SLOTS);
    value.entry        = 9'(1) << last[2:0];
    if (last < 11'(SLOTS)) begin
      value.next_beat = 4'(1) << last[4:3];
    end
    return value;
  endfunction

  // Landing of a TLP whose next free position in the beat is position. The
  // short beat is taken as a full beat with its position moved on by the
  // five link-layer slots, which keeps the beat flag to two adder bits and
  // off the wide compares.
  function automatic landing_t land_at(input logic [10:0] position,
                                       input logic        short_beat);
    landing_t    value;
    logic [10:0] last;
    logic [10:0] moved;
    last  = position - 11'd1;
    moved = position + {8'd0, short_beat, 1'b0, short_beat};
    if (moved > 11'(SLOTS)) begin
      value = carry_of(moved - 11'(SLOTS));
    end else begin
      value                   = '0;
      value.target[last[4:3]] = 9'(1) << last[2:0];
    end
    return value;
  endfunction

  // The last segment hands a walk between TLPs to slot 0 of the next beat
  function automatic landing_t land_between(input int segment);
    landing_t value;
    value              = '0;
    if (segment == SEGMENTS - 1) begin
      value.next_beat[0] = 1'b1;
      value.entry[START] = 1'b1;
    end else begin
      value.target[segment+1][START] = 1'b1;
    end
    return value;
  endfunction

  function automatic count_t merge_count(input count_t low, input count_t high);
    count_t value;
    for (int k = 0; k < LANES; k++) begin
      value[k] = low[k] || high[k];
      for (int i = 0; i < k; i++) begin
        value[k] = value[k] || (low[i] && high[k-1-i]);
      end
    end
    return value;
  endfunction

  // Sum of two thermometer counts of up to three
  function automatic logic [5:0] add_starts(input logic [2:0] low, input logic [2:0] high);
    logic [5:0] value;
    for (int k = 0; k < 6; k++) begin
      value[k] = (k < 3 && (low[k] || high[k]));
      for (int i = 0; i < 3; i++) begin
        if (k - 1 - i >= 0 && k - 1 - i < 3) begin
          value[k] = value[k] || (low[i] && high[k-1-i]);
        end
      end
    end
    return value;
  endfunction

  function automatic logic [3:0] count_eight(input logic [WIDTH-1:0] bits);
    logic [1:0][1:0][1:0] pair;
    logic [1:0][2:0]      quad;
    for (int i = 0; i < 4; i++) begin
      pair[i/2][i%2] = 2'(bits[2*i]) + 2'(bits[2*i+1]);
    end
    for (int i = 0; i < 2; i++) begin
      quad[i] = 3'(pair[i][0]) + 3'(pair[i][1]);
    end
    return 4'(quad[0]) + 4'(quad[1]);
  endfunction

  // Count of set bits below each slot
  function automatic count_t [SLOTS-1:0] rank_of(input logic [SLOTS-1:0] bits);
    count_t [LEVELS:0][SLOTS-1:0] scan;
    count_t [SLOTS-1:0]           rank;
    for (int slot = 0; slot < SLOTS; slot++) begin
      scan[0][slot] = count_t'(bits[slot]);
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (slot >= (1 << level)) begin
          scan[level+1][slot] = merge_count(scan[level][slot - (1 << level)], scan[level][slot]);
        end else begin
          scan[level+1][slot] = scan[level][slot];
        end
      end
    end
    rank[0] = '0;
    for (int slot = 1; slot < SLOTS; slot++) begin
      rank[slot] = scan[LEVELS][slot-1];
    end
    return rank;
  endfunction

  function automatic logic [LANES-1:0][SLOTS-1:0] lanes_of(input logic [SLOTS-1:0] bits,
                                                         input count_t [SLOTS-1:0] rank);
    logic [LANES-1:0][SLOTS-1:0] hot;
    for (int slot = 0; slot < SLOTS; slot++) begin
      logic [LANES:0] reached;
      reached = {rank[slot], 1'b1};
      for (int lane = 0; lane < LANES; lane++) begin
        hot[lane][slot] = bits[slot] && reached[lane] && !reached[lane+1];
      end
    end
    return hot;
  endfunction

  function automatic logic [4:0] encode(input logic [SLOTS-1:0] hot);
    logic [4:0] value;
    value = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      value = value | ({5{hot[slot]}} & 5'(slot));
    end
    return value;
  endfunction

  // ==========================================================================
  // Segment tables
  // ==========================================================================

  // The tables take the beat index from copies of a flag that follows the
  // accepted beats, which alternate. Each slot and each hop has its own
  // copy, because the input flag would load over a hundred gates and the
  // flow maps without buffers. The walk loop and the outputs keep the input
  // flag.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_slot <= '0;
      beat_hop  <= '0;
    end else if (in_valid && in_ready) begin
      beat_slot <= ~beat_slot;
      beat_hop  <= ~beat_hop;
    end
  end

  // Link-layer slots of beat 1 are taken as NOPs that are never headers, so
  // no walk starts or ends there and a walk that reaches them lands between
  // TLPs
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      nop_live[slot]    = in_nop[slot] || (beat_slot[slot] && slot >= SHORT);
      header_live[slot] = in_header[slot] && !(beat_slot[slot] && slot >= SHORT);
    end
  end

  // End of the first header at or after each slot. Whether the TLP ends in
  // the beat and its last DW are worked out before the scan, beside the
  // header flags, so that the walks inside a segment can pick their next
  // entry as soon as the scan is done.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        short_header;
    logic [10:0] moved;
    logic [10:0] last;

    assign short_header = beat_slot[slot] && in_header[slot];
    assign moved        = in_end[slot] + {8'd0, short_header, 1'b0, short_header};
    assign last         = in_end[slot] - 11'd1;

    assign header_scan[0][slot] = '{
      found:  header_live[slot],
      here:   moved <= 11'(SLOTS),
      last:   last[4:0],
      finish: in_end[slot]
    };

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      if (slot + (1 << level) >= SLOTS) begin : g_edge
        assign header_scan[level+1][slot] = header_scan[level][slot];
      end else begin : g_step
        assign header_scan[level+1][slot] = header_scan[level][slot].found ? header_scan[level][slot]
                                                                             : header_scan[level][slot + (1 << level)];
      end
    end
  end

  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_segment
    localparam int BASE = WIDTH * segment;

    logic [WIDTH-1:0][WIDTH-1:0]  first_hot;
    logic [WIDTH-1:0]             start_found;
    header_t [WIDTH-1:0]          header;
    logic [WIDTH-1:0][WIDTH-1:0]  next_hot;
    landing_t [WIDTH-1:0]         hop;
    logic [WIDTH-1:0]             header_hot;
    header_t                      open_header;
    logic [WIDTH-1:0]             open_next_hot;
    landing_t                     open_hop;
    walk_t [WIDTH-1:0]            from_offset;
    walk_t [WIDTH-1:0]            after_end;
    walk_t                        open_walk;

    // First TLP from each offset
    always_comb begin
      for (int offset = 0; offset < WIDTH; offset++) begin
        logic skipped;
        skipped           = 1'b1;
        first_hot[offset] = '0;
        for (int slot = offset; slot < WIDTH; slot++) begin
          first_hot[offset][slot] = skipped && !nop_live[BASE + slot];
          skipped                 = skipped && nop_live[BASE + slot];
        end
        start_found[offset] = !skipped;
        header[offset]      = '0;
        for (int slot = offset; slot < WIDTH; slot++) begin
          header[offset] = header[offset] | ({$bits(header_t){first_hot[offset][slot]}} & header_scan[LEVELS][BASE + slot]);
        end
        hop[offset] = land_at(header[offset].finish, beat_hop[segment][offset]);
        for (int entry = 0; entry < WIDTH; entry++) begin
          next_hot[offset][entry] = header[offset].here && header[offset].last == 5'(BASE + entry);
        end
      end
    end

    // First header of the segment, for a TLP open at its first slot
    always_comb begin
      logic missed;
      missed      = 1'b1;
      open_header = '0;
      for (int slot = 0; slot < WIDTH; slot++) begin
        header_hot[slot] = missed && header_live[BASE + slot];
        missed           = missed && !header_live[BASE + slot];
        open_header      = open_header | ({$bits(header_t){header_hot[slot]}} & header_scan[0][BASE + slot]);
      end
      open_hop = land_at(open_header.finish, beat_hop[segment][WIDTH]);
      for (int entry = 0; entry < WIDTH; entry++) begin
        open_next_hot[entry] = open_header.here && open_header.last == 5'(BASE + entry);
      end
    end

    // Walks inside the segment, last offset first. A TLP found from offset
    // q ends at q + 2 or later, so each walk reads only tables already built.
    always_comb begin
      for (int offset = WIDTH - 1; offset >= 0; offset--) begin
        logic stay;

        // Walk from offset
        stay                = next_hot[offset] != '0;
        from_offset[offset] = '0;
        if (!start_found[offset]) begin
          from_offset[offset].land = land_between(segment);
        end else if (!header[offset].found) begin
          from_offset[offset].land.open = 1'b1;
        end else if (!stay) begin
          from_offset[offset].land = hop[offset];
        end else begin
          for (int entry = offset + 2; entry < WIDTH; entry++) begin
            from_offset[offset] = from_offset[offset] | ({$bits(walk_t){next_hot[offset][entry]}} & after_end[entry]);
          end
        end
        if (start_found[offset]) begin
          from_offset[offset].sop    = from_offset[offset].sop | first_hot[offset];
          from_offset[offset].starts = {from_offset[offset].starts[1:0], 1'b1};
        end

        // Walk after a TLP that ends at offset
        if (offset == WIDTH - 1) begin
          after_end[offset]      = '0;
          after_end[offset].land = land_between(segment);
        end else begin
          after_end[offset] = from_offset[offset+1];
        end
        after_end[offset].eop[offset] = 1'b1;
      end
    end

    always_comb begin
      logic stay;
      stay      = open_next_hot != '0;
      open_walk = '0;
      if (header_hot == '0) begin
        open_walk.land.open = 1'b1;
      end else if (!stay) begin
        open_walk.land = open_hop;
      end else begin
        for (int entry = 2; entry < WIDTH; entry++) begin
          open_walk = open_walk | ({$bits(walk_t){open_next_hot[entry]}} & after_end[entry]);
        end
      end
    end

    always_comb begin
      for (int entry = 0; entry < WIDTH; entry++) begin
        table_next[segment][entry] = after_end[entry];
      end
      table_next[segment][START] = from_offset[0];
      table_next[segment][OPEN]  = open_walk;
    end
  end

  // ==========================================================================
  // Handshake
  // ==========================================================================

  // The table register takes over a thousand flops, so its load enable is
  // built in copies from copies of the valid and last group flops, each with
  // a share of the load. Each copy is kept apart with keep, because
  // synthesis merges equal flops otherwise. The last group flag is worked
  // out a cycle ahead, from the start counts of the tables for a new beat
  // and from the remaining starts for the next group of a held one.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    assign group_load[copy] = held_valid[copy] && (!output_valid[copy] || group_ready);
    assign beat_take[copy]  = !held_valid[copy] || (group_load[copy] && last_group[copy]);
    assign loop_fire[copy]  = table_valid[copy] && beat_take[copy];
    assign table_load[copy] = !table_valid[copy] || beat_take[copy];

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        table_valid[copy]  <= 1'b0;
        held_valid[copy]   <= 1'b0;
        last_group[copy]   <= 1'b1;
        output_valid[copy] <= 1'b0;
      end else begin
        if (table_load[copy]) begin
          table_valid[copy] <= in_valid;
        end
        if (beat_take[copy]) begin
          held_valid[copy] <= table_valid[copy];
        end
        if (loop_fire[copy]) begin
          last_group[copy] <= walk_single;
        end else if (group_load[copy]) begin
          last_group[copy] <= next_single;
        end
        if (group_load[copy]) begin
          output_valid[copy] <= 1'b1;
        end else if (group_ready) begin
          output_valid[copy] <= 1'b0;
        end
      end
    end
  end

  assign in_ready    = table_load[LOOP_COPY];
  assign group_valid = output_valid[GROUP_COPY];

  // ==========================================================================
  // Table register
  // ==========================================================================

  // A table register loads whenever it is free, valid or not
  for (genvar segment = 0; segment < SEGMENTS; segment++) begin : g_table
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      always_ff @(posedge clk) begin
        if (table_load[(segment * ENTRIES + entry) / 2]) begin
          table_held[segment][entry] <= table_next[segment][entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (table_load[LOOP_COPY]) begin
      table_beat <= in_beat;
    end
  end

  // ==========================================================================
  // Walk loop
  // ==========================================================================

  // A landing names one entry of one later segment, and a segment takes an
  // entry only when it is named, so the landings of the segments are simply
  // ORed along the chain and no segment has to pass its input through. The
  // open flag alone is taken from the last segment. A TLP that covers the
  // whole beat takes no entry, and its carried state is formed at the head.
  //
  // The marks and the landings in the next beat are off the chain, so they
  // take their picks from a second set, to keep their load off the chain.
  // Segment 0 has its own copy of the head flops for it. The later segments
  // gate a copy with the valid flag, because the flow maps without buffers
  // and would otherwise merge the copy with the chain. Neither result is
  // used unless the table is valid.
  assign beyond = table_beat ? carried.beyond_short : carried.beyond_full;
  assign passed = carry_of(carried.left - (table_beat ? 11'(SHORT) : 11'(SLOTS)));

  always_comb begin
    reach[0]      = {$bits(landing_t){beyond}} & passed;
    reach[0].open = carried.open;
    for (int segment = 0; segment < SEGMENTS; segment++) begin
      reach[0].target[segment] = {9{carried.next_beat[segment]}} & carried.entry;
    end
    reach[0].target[SEGMENTS-1] = {9{!beyond}} & reach[0].target[SEGMENTS-1];

    for (int entry = 0; entry < OPEN; entry++) begin
      pick[0][entry]      = head_fast.first && head_fast.entry[entry];
      pick_slow[0][entry] = head_slow.first && head_slow.entry[entry];
    end
    pick[0][OPEN]      = head_fast.open;
    pick_slow[0][OPEN] = head_slow.open;

    for (int segment = 0; segment < SEGMENTS; segment++) begin
      landing_t taken;
      landing_t taken_slow;

      if (segment > 0) begin
        pick[segment][OPEN-1:0] = reach[segment].target[segment];
        pick[segment][OPEN]     = reach[segment].open;
        pick_slow[segment]      = {ENTRIES{table_valid[MARK_COPY]}} & pick[segment];
      end

      taken      = '0;
      taken_slow = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        taken      = taken | ({$bits(landing_t){pick[segment][entry]}} & table_held[segment][entry].land);
        taken_slow = taken_slow | ({$bits(landing_t){pick_slow[segment][entry]}} & table_held[segment][entry].land);
      end

      // The last segment's landing in the next beat ends the chain
      if (segment < SEGMENTS - 1) begin
        taken.next_beat    = taken_slow.next_beat;
        taken.entry        = taken_slow.entry;
        taken.left         = taken_slow.left;
        taken.beyond_short = taken_slow.beyond_short;
        taken.beyond_full  = taken_slow.beyond_full;
      end
      reach[segment+1]      = reach[segment] | taken;
      reach[segment+1].open = taken.open;

      walk_sop[WIDTH*segment +: WIDTH] = '0;
      walk_eop[WIDTH*segment +: WIDTH] = '0;
      walk_starts[segment]             = '0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        walk_starts[segment]             = walk_starts[segment] | ({3{pick_slow[segment][entry]}} & table_held[segment][entry].starts);
        walk_sop[WIDTH*segment +: WIDTH] = walk_sop[WIDTH*segment +: WIDTH] | ({WIDTH{pick_slow[segment][entry]}} & table_held[segment][entry].sop);
        walk_eop[WIDTH*segment +: WIDTH] = walk_eop[WIDTH*segment +: WIDTH] | ({WIDTH{pick_slow[segment][entry]}} & table_held[segment][entry].eop);
      end
    end
  end

  always_comb begin
    logic [5:0] front;
    logic [5:0] back;
    logic       over;
    front = add_starts(walk_starts[0], walk_starts[1]);
    back  = add_starts(walk_starts[2], walk_starts[3]);
    over  = front[LANES] || back[LANES];
    for (int i = 0; i < LANES; i++) begin
      over = over || (front[i] && back[LANES-1-i]);
    end
    walk_single = !over;
  end

  // The stream starts between TLPs at slot 0 of beat 0. The head copies are
  // kept apart with keep, because synthesis merges equal flops otherwise.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carried <= STREAM_START;
    end else if (loop_fire[LOOP_COPY]) begin
      carried <= reach[SEGMENTS];
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_fast <= HEAD_START;
      head_slow <= HEAD_START;
    end else if (loop_fire[LOOP_COPY]) begin
      head_fast <= '{open: reach[SEGMENTS].open, first: reach[SEGMENTS].next_beat[0], entry: reach[SEGMENTS].entry};
      head_slow <= '{open: reach[SEGMENTS].open, first: reach[SEGMENTS].next_beat[0], entry: reach[SEGMENTS].entry};
    end
  end

  // ==========================================================================
  // Beat register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (loop_fire[LOOP_COPY]) begin
      held_sop  <= walk_sop;
      held_eop  <= walk_eop;
      held_beat <= table_beat;
      remaining <= walk_sop;
    end else if (group_load[LOOP_COPY]) begin
      remaining <= remaining_next;
    end
  end

  // ==========================================================================
  // Group selection
  // ==========================================================================

  // The ends of the remaining starts are, in order, the end marks after the
  // first remaining start, because TLPs in a beat do not overlap
  always_comb begin
    start_rank = rank_of(remaining);
    for (int slot = 0; slot < SLOTS; slot++) begin
      tail_eop[slot]       = held_eop[slot] && start_rank[slot][0];
      remaining_next[slot] = remaining[slot] && start_rank[slot][LANES-1];
    end
    end_rank   = rank_of(tail_eop);
    start_hot  = lanes_of(remaining, start_rank);
    end_hot    = lanes_of(tail_eop, end_rank);
    remaining_count = (6'(count_eight(remaining[7:0])) + 6'(count_eight(remaining[15:8]))) +
                      (6'(count_eight(remaining[23:16])) + 6'(count_eight(remaining[31:24])));
    next_single     = remaining_count <= 6'(2 * LANES);

    for (int lane = 0; lane < LANES; lane++) begin
      lane_valid[lane] = start_hot[lane] != '0;
    end
    lane_count = 3'(lane_valid[0]) + 3'(lane_valid[1]) + 3'(lane_valid[2]) + 3'(lane_valid[3]);
  end

  always_ff @(posedge clk) begin
    if (group_load[GROUP_COPY]) begin
      group_count <= lane_count;
      group_last  <= last_group[GROUP_COPY];
      beat_sop    <= held_sop;
      beat_eop    <= held_eop;
      beat_index  <= held_beat;
      for (int lane = 0; lane < LANES; lane++) begin
        group_start[lane]     <= encode(start_hot[lane]);
        group_end[lane]       <= encode(end_hot[lane]);
        group_ends_here[lane] <= end_hot[lane] != '0;
      end
    end
  end

endmodule
