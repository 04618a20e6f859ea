// ============================================================================
// tlpchk_extractor.sv
// Beat front: input select, decode, walk and gather
// ============================================================================

module tlpchk_extractor import tlpchk_pkg::*; (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Beat bus from ingress
  input  logic                                beat_valid,
  input  logic                                beat_index,
  input  logic [BEAT_DWS*32-1:0]              beat_data,
  input  logic                                beat_discard,
  output logic                                direct,
  output logic                                bypass,

  // Hold-buffer read-back
  input  logic                                waiting,
  input  logic                                all_read,
  input  logic [1:0]                          read_valid,
  input  logic [BEAT_DWS*32-1:0]              read_data,
  output logic [1:0]                          read_taken,
  output logic                                release_flit,

  // Flit records
  input  logic                                record_free,
  output logic                                load_valid,
  output logic [SEQ_BITS-1:0]                 load_seq,

  // Drop queue entries returned by the log
  input  logic [2:0]                          log_release,

  // Lane records
  output logic [LANES-1:0]                    record_valid,
  output logic [LANES-1:0][KEPT_DWS*32-1:0]   record_dws,
  output logic [LANES-1:0][2:0]               record_prefix,
  output logic [LANES-1:0][SEQ_BITS-1:0]      record_seq,
  output logic [LANES-1:0][5:0]               record_pos,

  // Walk result of one beat
  output logic                                walk_valid,
  output logic [SEQ_BITS-1:0]                 walk_seq,
  output logic                                walk_index,
  output logic [BEAT_DWS-1:0]                 walk_sop,
  output logic [BEAT_DWS-1:0]                 walk_eop,
  output logic [3:0]                          walk_starts,

  // Beat move to egress capture
  output logic                                move_valid,
  output logic [BEAT_DWS*32-1:0]              move_data,
  output logic [SEQ_BITS-1:0]                 move_seq,
  output logic                                move_index,
  input  logic                                move_ready,

  output logic                                busy
);

  localparam int GROUP_BITS  = 32;
  localparam int BEAT_GROUPS = BEAT_DWS * 32 / GROUP_BITS;
  localparam int SIDE_DEPTH  = 4;
  localparam int QUEUE_DEPTH = 2;
  localparam int SIDE_BITS   = SEQ_BITS + 1 + BEAT_DWS;

  // Read registers
  logic [1:0]                          read_held;
  logic [1:0]                          read_held_next;
  logic [BEAT_DWS*32-1:0]              read_beat [2][2];
  logic [1:0]                          read_count [2];
  logic [1:0]                          read_count_next [2];
  logic [1:0]                          read_out;
  logic [1:0]                          read_out_next;
  logic [1:0]                          read_take;
  logic [1:0]                          read_slot;
  logic [1:0]                          beat_slot;
  logic [1:0]                          room;
  logic [1:0]                          beat_load;
  logic [1:0]                          read_left [2];

  // Input select
  logic                                expect_index;
  logic                                expect_index_next;
  logic [1:0]                          read_next;
  logic                                beat_eligible;
  logic                                pending_read;
  logic                                replace;
  logic                                head_blocked;
  logic                                candidate_valid;
  logic                                candidate_index;
  logic [BEAT_DWS*32-1:0]              candidate_data;
  logic                                enter;
  logic                                enter_start;

  // Flit tags
  logic                                pending;
  logic                                discard_front;
  logic [SEQ_BITS-1:0]                 flit_seq;
  logic [SEQ_BITS-1:0]                 next_seq;
  logic [SEQ_BITS-1:0]                 start_seq;
  logic [SEQ_BITS-1:0]                 enter_seq;
  logic [SEQ_BITS:0]                   in_flight;
  logic                                tag_free;

  // Decode register, the input of the decoded-beat queue
  logic                                stage_valid;
  logic                                stage_index;
  logic [SEQ_BITS-1:0]                 stage_seq;
  logic                                stage_free;
  logic                                stage_drop;
  logic                                stage_push;
  logic [BEAT_DWS-1:0]                 stage_nop;
  logic [BEAT_DWS-1:0]                 stage_header;
  logic [BEAT_DWS-1:0][10:0]           stage_end;
  logic [BEAT_DWS-1:0]                 stage_late;

  // Ring of decoded beats behind the decode register
  logic [1:0]                          queue_count;
  logic [1:0]                          queue_count_next;
  logic                                queue_read;
  logic                                queue_read_next;
  logic                                queue_write;
  logic                                queue_write_next;
  logic                                queue_add;
  logic                                queue_pop;
  logic                                queue_drop;
  logic [BEAT_DWS-1:0]                 queue_nop    [QUEUE_DEPTH];
  logic [BEAT_DWS-1:0]                 queue_header [QUEUE_DEPTH];
  logic [BEAT_DWS-1:0][10:0]           queue_end    [QUEUE_DEPTH];
  logic [BEAT_DWS-1:0]                 queue_late   [QUEUE_DEPTH];
  logic [SEQ_BITS-1:0]                 queue_seq    [QUEUE_DEPTH];
  logic                                queue_index  [QUEUE_DEPTH];

  // Walk input, the queue head or else the decode register
  logic                                feed_from_queue;
  logic                                feed_valid;
  logic                                feed_behind;
  logic                                feed_index;
  logic [SEQ_BITS-1:0]                 feed_seq;
  logic [BEAT_DWS-1:0]                 feed_late;
  logic [BEAT_DWS-1:0]                 feed_nop;
  logic [BEAT_DWS-1:0]                 feed_header;
  logic [BEAT_DWS-1:0][10:0]           feed_end;

  // Walk
  logic                                walk_in_valid;
  logic                                walk_in_ready;
  logic                                walk_fire;
  logic                                group_valid;
  logic                                group_ready;
  logic [2:0]                          group_count;
  logic [3:0][4:0]                     group_start;
  // Ends reach the sequencer in beat_eop, so the group ends stay open
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][4:0]                     group_end;
  logic [3:0]                          group_ends_here;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                                group_last;
  logic [BEAT_DWS-1:0]                 beat_sop;
  logic [BEAT_DWS-1:0]                 beat_eop;
  logic                                walked_index;

  // Skid register of one group between the walk and the gather
  logic                                skid_valid;
  logic                                skid_clk;
  logic [2:0]                          skid_count;
  logic [3:0][4:0]                     skid_start;
  logic                                skid_last;
  logic [BEAT_DWS-1:0]                 skid_sop;
  logic [BEAT_DWS-1:0]                 skid_eop;
  logic                                skid_index;

  // Side queue beside the walk, in stream order
  logic [SIDE_DEPTH-1:0][SIDE_BITS-1:0] side;
  logic [2:0]                          side_count;
  logic [2:0]                          side_fill;
  logic                                side_full;
  logic                                side_pop;
  logic [SEQ_BITS-1:0]                 head_seq;
  logic                                head_index;
  logic [BEAT_DWS-1:0]                 head_late;

  // Gather input, the skid register or else the walk's group
  logic                                gather_valid;
  logic                                gather_ready;
  logic                                gather_take;
  logic                                gather_done;
  logic [2:0]                          gather_count;
  logic [3:0][4:0]                     gather_start;
  logic                                gather_last;
  logic [BEAT_DWS-1:0]                 gather_sop;
  logic [BEAT_DWS-1:0]                 gather_eop;
  logic                                gather_index;
  logic                                next_flit_ready;
  logic [1:0]                          lane_base;
  logic [DROP_BITS-1:0]                drop_room;
  logic [3:0]                          started;
  logic                                result_clk;

  // Window
  logic                                window_room;
  logic [VIEW_DWS*32-1:0]              view;
  logic [VIEW_DWS-1:0]                 view_header;
  logic [2:0]                          ungathered;
  logic                                move_fire;
  logic                                window_busy;

  // ==========================================================================
  // Read registers
  // ==========================================================================

  // Each set has two read registers, and read_out names the one that holds
  // the older beat. A read lands in a free register and a beat from the beat
  // bus in the other one, register 1 when both are free, so each register
  // has a single 2:1 select. A start that discards a held beat 0 takes the
  // register of the newest beat. The hold buffer counts reads and bus loads
  // of a set against the two registers and frees one on each read_taken
  // pulse.
  for (genvar set = 0; set < 2; set++) begin : g_read
    logic                   read_clk_0;
    logic                   read_clk_1;
    logic [BEAT_DWS*32-1:0] data_0;
    logic [BEAT_DWS*32-1:0] data_1;

    assign read_slot[set] = (read_count[set] != 2'd0) && !read_out[set];
    assign room[set]      = (read_count[set] == 2'd0) || ((read_count[set] == 2'd1) && !read_valid[set]);

    always_comb begin
      case (read_count[set])
        2'd0:    beat_slot[set] = 1'b1;
        2'd1:    beat_slot[set] = read_out[set] ~^ replace;
        default: beat_slot[set] = !read_out[set];
      endcase
    end

    tlpchk_clock_gate u_entry_gate_read_0 (
      .clk         (clk),
      .enable      ((read_valid[set] && !read_slot[set]) || (beat_load[set] && !beat_slot[set])),
      .test_enable (scan_en),
      .gated_clk   (read_clk_0)
    );

    tlpchk_clock_gate u_entry_gate_read_1 (
      .clk         (clk),
      .enable      ((read_valid[set] && read_slot[set]) || (beat_load[set] && beat_slot[set])),
      .test_enable (scan_en),
      .gated_clk   (read_clk_1)
    );

    // The selects come from flops only, so beat_data passes one 2:1 select
    always_ff @(posedge read_clk_0) begin
      data_0 <= (read_valid[set] && !read_slot[set]) ? read_data : beat_data;
    end

    always_ff @(posedge read_clk_1) begin
      data_1 <= (read_valid[set] && read_slot[set]) ? read_data : beat_data;
    end

    assign read_beat[set][0] = data_0;
    assign read_beat[set][1] = data_1;

    // Older beat after the take and the loads
    assign read_left[set]       = read_count[set] - 2'(read_take[set]);
    assign read_held[set]       = read_count[set] != 2'd0;
    assign read_count_next[set] = read_left[set] + 2'(read_valid[set]) + 2'(beat_load[set] && !replace);
    assign read_held_next[set]  = read_count_next[set] != 2'd0;
    assign read_out_next[set]   = (read_left[set] != 2'd0) ? (read_out[set] ^ read_take[set]) :
                                  (read_valid[set] ? read_slot[set] : beat_slot[set]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count[0] <= '0;
      read_count[1] <= '0;
      read_out      <= '0;
      read_taken    <= '0;
    end else begin
      read_count[0] <= read_count_next[0];
      read_count[1] <= read_count_next[1];
      read_out      <= read_out_next;
      read_taken    <= read_take;
    end
  end

  // ==========================================================================
  // Input select
  // ==========================================================================

  // Beats enter in stream order, which alternates beat 0 and beat 1. The
  // ingress beat is taken directly only when no earlier beat waits, is being
  // read or lies in a read register.
  assign read_next[0]    = read_held[0] && !expect_index && !head_blocked;
  assign read_next[1]    = read_held[1] && expect_index;
  assign beat_eligible   = beat_valid && !waiting && !(|read_valid) && !(|read_held);
  assign candidate_valid = (|read_next) || beat_eligible;
  assign candidate_index = (|read_next) ? read_next[1] : beat_index;

  // The newest beat 0 can be discarded only while it is the newest beat in
  // the front, having entered directly, in the decode register or else at
  // the tail of the queue
  assign discard_front = beat_discard && pending;
  assign tag_free      = (in_flight != (SEQ_BITS+1)'(FLITS)) || discard_front;

  // The decode register is free when the queue can take its beat, counted
  // from the registered queue count only. A queue entry that the walk frees
  // in the same cycle is not counted, which keeps the walk's in_ready off
  // the entry decision and the decode load.
  assign stage_free  = !stage_valid || (queue_count != 2'(QUEUE_DEPTH)) || discard_front;

  assign enter       = candidate_valid && window_room && stage_free && (candidate_index || tag_free);
  assign enter_start = enter && !candidate_index;
  assign read_take   = {2{enter}} & read_next;
  assign direct      = enter && !(|read_next);

  // Once every earlier beat has had its read, a beat that cannot enter
  // directly loads a free register of its set from the beat bus instead of
  // waiting for a read of its own. A start that discards a beat 0 held there
  // takes its register and its credit. Any other discarding start waits, so
  // that the hold buffer counts a credit for each bypass without a discard.
  assign replace   = beat_valid && beat_discard && pending_read;
  assign beat_load = {2{bypass}} & {beat_index, !beat_index};

  always_comb begin
    bypass = replace;
    if (beat_valid && !beat_discard && !beat_eligible && all_read && room[beat_index]) begin
      bypass = 1'b1;
    end
  end

  // A beat 0 that took the beat bus waits in its register for its beat 1,
  // which comes next on the bus, so that a discard never reaches the walk
  assign head_blocked = pending_read && (read_count[0] == 2'd1) && !(beat_valid && beat_index);

  assign expect_index_next = enter ? !candidate_index : (expect_index && !discard_front);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expect_index <= 1'b0;
      pending      <= 1'b0;
      pending_read <= 1'b0;
    end else begin
      expect_index <= expect_index_next;
      if (beat_valid) begin
        pending      <= direct && !beat_index;
        pending_read <= bypass && !beat_index;
      end
    end
  end

  // The data select follows registered copies, one for each 32-bit group
  for (genvar group = 0; group < BEAT_GROUPS; group++) begin : g_select
    localparam int LOW = group * GROUP_BITS;

    logic [3:0] select;

    (* keep *)
    always_ff @(posedge clk) begin
      select[0] <= read_held_next[0] && !expect_index_next && !read_out_next[0];
      select[1] <= read_held_next[0] && !expect_index_next && read_out_next[0];
      select[2] <= read_held_next[1] && expect_index_next && !read_out_next[1];
      select[3] <= read_held_next[1] && expect_index_next && read_out_next[1];
    end

    assign candidate_data[LOW +: GROUP_BITS] =
      ({GROUP_BITS{select[0]}} & read_beat[0][0][LOW +: GROUP_BITS]) |
      ({GROUP_BITS{select[1]}} & read_beat[0][1][LOW +: GROUP_BITS]) |
      ({GROUP_BITS{select[2]}} & read_beat[1][0][LOW +: GROUP_BITS]) |
      ({GROUP_BITS{select[3]}} & read_beat[1][1][LOW +: GROUP_BITS]) |
      ({GROUP_BITS{!(|select)}} & beat_data[LOW +: GROUP_BITS]);
  end

  // ==========================================================================
  // Flit tags and record clear
  // ==========================================================================

  // A discarded beat 0 hands its tag to the next flit. A tag is given out
  // only while fewer than FLITS flits are between the front and the egress
  // output register.
  assign start_seq = discard_front ? flit_seq : next_seq;
  assign enter_seq = candidate_index ? flit_seq : start_seq;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flit_seq   <= '0;
      next_seq   <= '0;
      in_flight  <= '0;
      load_valid <= 1'b0;
    end else begin
      if (enter_start) begin
        flit_seq <= start_seq;
        next_seq <= start_seq + SEQ_BITS'(1);
      end else if (discard_front) begin
        next_seq <= flit_seq;
      end
      in_flight  <= in_flight + (SEQ_BITS+1)'(enter_start) - (SEQ_BITS+1)'(discard_front) -
                    (SEQ_BITS+1)'(record_free);
      load_valid <= enter_start;
    end
  end

  always_ff @(posedge clk) begin
    if (enter_start) begin
      load_seq <= start_seq;
    end
  end

  // ==========================================================================
  // Decode, one cycle after the beat is registered
  // ==========================================================================

  tlpchk_decode u_decode (
    .clk        (clk),
    .scan_en    (scan_en),
    .load       (enter),
    .beat_index (candidate_index),
    .beat_data  (candidate_data),
    .out_nop    (stage_nop),
    .out_header (stage_header),
    .out_end    (stage_end),
    .out_late   (stage_late)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= enter || (stage_valid && !stage_push && !stage_drop);
    end
  end

  always_ff @(posedge clk) begin
    if (enter) begin
      stage_index <= candidate_index;
      stage_seq   <= enter_seq;
    end
  end

  // ==========================================================================
  // Window
  // ==========================================================================

  tlpchk_window u_window (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_valid   (enter),
    .load_data    (candidate_data),
    .load_seq     (enter_seq),
    .load_index   (candidate_index),
    .discard      (discard_front),
    .room         (window_room),
    .view_index   (head_index),
    .gather_done  (gather_done),
    .view         (view),
    .view_header  (view_header),
    .ungathered   (ungathered),
    .move_valid   (move_valid),
    .move_data    (move_data),
    .move_seq     (move_seq),
    .move_index   (move_index),
    .move_ready   (move_ready),
    .busy         (window_busy)
  );

  assign move_fire = move_valid && move_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_flit <= 1'b0;
    end else begin
      release_flit <= move_fire && move_index;
    end
  end

  // ==========================================================================
  // Queue of decoded beats
  // ==========================================================================

  // The decode register is copied into the ring entry at the write pointer
  // whenever the ring has room, counted from the registered count, whether
  // or not the walk takes it. A beat that the walk takes from the decode
  // register is popped from the ring in the same cycle, so the walk's
  // in_ready moves only the pointers and the count. A beat 0 passes to the
  // walk only when a later beat is behind it in the front or its beat 1 is
  // entering, so a discarded beat 0 never reaches the walk.
  assign feed_from_queue = (queue_count != 2'd0);
  assign feed_valid      = feed_from_queue || (stage_valid && !stage_drop);
  assign feed_behind     = feed_from_queue && ((queue_count == 2'(QUEUE_DEPTH)) || stage_valid);
  assign feed_index      = feed_from_queue ? queue_index[queue_read] : stage_index;
  assign feed_seq        = feed_from_queue ? queue_seq[queue_read]   : stage_seq;
  assign feed_late       = feed_from_queue ? queue_late[queue_read]  : stage_late;

  assign walk_in_valid = feed_valid && !side_full &&
                         (feed_index || feed_behind || (enter && candidate_index));
  assign walk_fire     = walk_in_valid && walk_in_ready;

  // The newest beat 0 is dropped from the decode register, or else from the
  // ring's tail
  assign stage_drop = discard_front && stage_valid;
  assign stage_push = stage_valid && (queue_count != 2'(QUEUE_DEPTH));
  assign queue_add  = stage_push && !stage_drop;
  assign queue_drop = discard_front && !stage_valid;
  assign queue_pop  = walk_fire;

  assign queue_count_next = queue_count + 2'(queue_add) - 2'(queue_pop) - 2'(queue_drop);
  assign queue_read_next  = queue_read ^ queue_pop;
  assign queue_write_next = queue_write ^ (queue_add || queue_drop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_read  <= 1'b0;
      queue_write <= 1'b0;
    end else begin
      queue_count <= queue_count_next;
      queue_read  <= queue_read_next;
      queue_write <= queue_write_next;
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic                      queue_clk;
    logic [BEAT_DWS-1:0]       nop;
    logic [BEAT_DWS-1:0]       header;
    logic [BEAT_DWS-1:0][10:0] tlp_end;
    logic [BEAT_DWS-1:0]       late;
    logic [SEQ_BITS-1:0]       seq;
    logic                      index;

    tlpchk_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (stage_push && (queue_write == 1'(entry))),
      .test_enable (scan_en),
      .gated_clk   (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      nop     <= stage_nop;
      header  <= stage_header;
      tlp_end <= stage_end;
      late    <= stage_late;
      seq     <= stage_seq;
      index   <= stage_index;
    end

    assign queue_nop[entry]    = nop;
    assign queue_header[entry] = header;
    assign queue_end[entry]    = tlp_end;
    assign queue_late[entry]   = late;
    assign queue_seq[entry]    = seq;
    assign queue_index[entry]  = index;
  end

  // Each slot of the walk input reads its own copies of the head select,
  // kept apart with keep as for the input select. The decode register is
  // the head when neither ring entry is.
  for (genvar slot = 0; slot < BEAT_DWS; slot++) begin : g_feed
    logic [1:0] select;
    logic       from_stage;

    (* keep *)
    always_ff @(posedge clk) begin
      select[0] <= (queue_count_next != 2'd0) && !queue_read_next;
      select[1] <= (queue_count_next != 2'd0) && queue_read_next;
    end

    assign from_stage = !(|select);

    assign feed_nop[slot]    = (select[0] && queue_nop[0][slot]) || (select[1] && queue_nop[1][slot]) ||
                               (from_stage && stage_nop[slot]);
    assign feed_header[slot] = (select[0] && queue_header[0][slot]) || (select[1] && queue_header[1][slot]) ||
                               (from_stage && stage_header[slot]);
    assign feed_end[slot]    = ({11{select[0]}} & queue_end[0][slot]) | ({11{select[1]}} & queue_end[1][slot]) |
                               ({11{from_stage}} & stage_end[slot]);
  end

  // ==========================================================================
  // Walk, tables and groups
  // ==========================================================================

  tlpchk_walk u_walk (
    .clk             (clk),
    .rst_n           (rst_n),
    .in_valid        (walk_in_valid),
    .in_ready        (walk_in_ready),
    .in_beat         (feed_index),
    .in_nop          (feed_nop),
    .in_header       (feed_header),
    .in_end          (feed_end),
    .group_valid     (group_valid),
    .group_ready     (group_ready),
    .group_count     (group_count),
    .group_start     (group_start),
    .group_end       (group_end),
    .group_ends_here (group_ends_here),
    .group_last      (group_last),
    .beat_sop        (beat_sop),
    .beat_eop        (beat_eop),
    .beat_index      (walked_index)
  );

  // Tag, index and late flags of each beat in the walk, head in entry 0
  assign side_full  = (side_count == 3'(SIDE_DEPTH));
  assign side_pop   = gather_done;
  assign head_seq   = side[0][SIDE_BITS-1 -: SEQ_BITS];
  assign head_index = side[0][BEAT_DWS];
  assign head_late  = side[0][BEAT_DWS-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_count <= '0;
    end else begin
      side_count <= side_count + 3'(walk_fire) - 3'(side_pop);
    end
  end

  assign side_fill = side_count - 3'(side_pop);

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < SIDE_DEPTH; entry++) begin
      if (walk_fire && (side_fill == 3'(entry))) begin
        side[entry] <= {feed_seq, feed_index, feed_late};
      end else if (side_pop) begin
        side[entry] <= (entry + 1 < SIDE_DEPTH) ? side[(entry + 1) % SIDE_DEPTH] : side[entry];
      end
    end
  end

  // ==========================================================================
  // Skid register
  // ==========================================================================

  // The walk sees the group taken whenever the skid register is empty, and
  // a group that the gather does not take waits there. The register loads
  // each group while it is empty, so only its valid flag follows the
  // gather's wait test.
  assign group_ready = !skid_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !gather_ready;
    end else begin
      skid_valid <= group_valid && !gather_ready;
    end
  end

  tlpchk_clock_gate u_entry_gate_skid (
    .clk         (clk),
    .enable      (group_valid && !skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_count <= group_count;
    skid_start <= group_start;
    skid_last  <= group_last;
    skid_sop   <= beat_sop;
    skid_eop   <= beat_eop;
    skid_index <= walked_index;
  end

  assign gather_valid = skid_valid || group_valid;
  assign gather_count = skid_valid ? skid_count : group_count;
  assign gather_start = skid_valid ? skid_start : group_start;
  assign gather_last  = skid_valid ? skid_last  : group_last;
  assign gather_sop   = skid_valid ? skid_sop   : beat_sop;
  assign gather_eop   = skid_valid ? skid_eop   : beat_eop;
  assign gather_index = skid_valid ? skid_index : walked_index;

  // ==========================================================================
  // Gather, lane records registered by the lanes
  // ==========================================================================

  // A late beat 1 start needs the next flit's first eight DWs. It waits until
  // that beat 0 is in the window and can no longer be discarded, which holds
  // once its beat 1 has entered the front or has been taken by ingress.
  assign next_flit_ready = (ungathered > 3'd2) || ((ungathered == 3'd2) && !pending);
  assign gather_ready    = !(gather_last && (|(gather_sop & head_late)) && !next_flit_ready)
                        && (drop_room >= DROP_BITS'(LANES));
  assign gather_take     = gather_valid && gather_ready;
  assign gather_done     = gather_take && gather_last;

  tlpchk_gather u_gather (
    .group_take    (gather_take),
    .group_count   (gather_count),
    .group_start   (gather_start),
    .lane_base     (lane_base),
    .group_seq     (head_seq),
    .group_index   (head_index),
    .view          (view),
    .view_header   (view_header),
    .record_valid  (record_valid),
    .record_dws    (record_dws),
    .record_prefix (record_prefix),
    .record_seq    (record_seq),
    .record_pos    (record_pos)
  );

  // Drop queue entries not yet promised, one taken for each start that
  // enters the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_room <= DROP_BITS'(DROP_DEPTH);
    end else begin
      drop_room <= drop_room + DROP_BITS'(log_release) - (gather_take ? DROP_BITS'(gather_count) : '0);
    end
  end

  // Beat 1 groups start at the lane after the last start of beat 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_base <= '0;
      started   <= '0;
    end else if (gather_take) begin
      lane_base <= (gather_last && gather_index) ? 2'd0 : lane_base + gather_count[1:0];
      started   <= gather_last ? 4'd0 : started + 4'(gather_count);
    end
  end

  // ==========================================================================
  // Walk result to the sequencer
  // ==========================================================================

  tlpchk_clock_gate u_entry_gate_result (
    .clk         (clk),
    .enable      (gather_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    walk_seq    <= head_seq;
    walk_index  <= gather_index;
    walk_sop    <= gather_sop;
    walk_eop    <= gather_eop;
    walk_starts <= started + 4'(gather_count);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= gather_done;
    end
  end

  // The flit count needs the front clock until every flit has left egress,
  // and the drop room until every promised entry has come back
  assign busy = stage_valid || (queue_count != 2'd0) || (|read_held) || window_busy || walk_valid ||
                load_valid || release_flit || (in_flight != '0) || (drop_room != DROP_BITS'(DROP_DEPTH));

endmodule
