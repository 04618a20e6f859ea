// ============================================================================
// tlpchk_walk.sv
// Framing walk over the next-TLP tables
// ============================================================================

module tlpchk_walk import tlpchk_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Walk tables of the flit under walk
  input  logic                          table_valid,
  output logic                          table_free,
  input  logic [SEQ_BITS-1:0]           table_seq,
  input  logic [5:0]                    table_tail,
  input  logic [TLP_DWS-1:0][15:0]      table_next,
  input  logic [TLP_DWS-1:0][5:0]       table_start,
  input  logic [TLP_DWS-1:0]            table_late,
  input  logic [TLP_DWS-1:0]            table_open,
  input  logic [TLP_DWS-1:0][10:0]      table_count,
  input  logic [TLP_DWS-1:0]            table_through,
  input  logic [TLP_DWS-1:0]            table_exact,
  input  logic [TLP_DWS-1:0]            table_done,
  input  logic [TLP_DWS-1:0][5:0]       table_jump,

  // Group of starts to the gather, in walk order
  output logic                          group_valid,
  output logic                          group_last,
  output logic [LANES-1:0]              group_slot_valid,
  output logic [LANES-1:0][5:0]         group_start,
  output logic [LANES-1:0][5:0]         group_end,
  output logic [LANES-1:0]              group_late,
  input  logic                          group_take,

  // Walk result of a flit
  output logic                          walk_valid,
  output logic [SEQ_BITS-1:0]           walk_seq,
  output logic [TLP_DWS-1:0]            walk_sop,
  output logic [TLP_DWS-1:0]            walk_eop,
  output logic [TLP_DWS-1:0]            walk_lead,
  output logic [5:0]                    walk_starts,

  output logic                          busy
);

  // Positions run from 0 to 59, and 59 ends the walk of a flit. Inside the
  // loop a position is held as two one-hot digits, bits 7:0 for p[2:0] and
  // bits 15:8 for p[5:3], so that each hop is a single AND-OR select.
  //
  // Every walk cycle takes up to LANES TLPs, from the search position that
  // follows the last TLP of the previous cycle. That position is LANES hops
  // on. At three and four lanes the loop reaches it, and every slot its
  // search position, with at most two selects: one hop and the two-hop
  // column, or the two-hop column from the head. The starts, ends and carried state are all picked in the walk
  // cycle itself, so the last walk cycle of a flit frees its tables and the
  // next flit walks in the following cycle.
  localparam int         ENTRIES = TLP_DWS + 1;
  localparam int         HOPS    = LANES - 1;
  localparam logic [5:0] DONE    = 6'(TLP_DWS);
  localparam int         LEAD_LEVELS = $clog2(TLP_DWS);

  // The loop state is held in copies, each with its own share of the head's
  // load: copies 0 to 3 pick a quarter of hop 1 each, one copy the done flag,
  // one the slot 0 fields and one the jump to hop 2
  localparam int         COPIES    = 7;
  localparam int         DONE_COPY = 4;
  localparam int         SLOT_COPY = 5;
  localparam int         JUMP_COPY = 6;

  typedef struct packed {
    logic        open;
    logic        exact;
    logic        through;
    logic [10:0] count;
  } ending_t;

  // Loop state copies
  logic [COPIES-1:0][15:0]       head;
  logic                          first;

  // Carried stream state
  logic [10:0]                   carry_count;
  logic                          carry_open;
  logic                          carry_ends;
  logic [10:0]                   carry_rest;
  logic [5:0]                    rest_point;

  // Tables with the end entry
  logic [ENTRIES-1:0][15:0]      next_column;
  logic [ENTRIES-1:0][5:0]       jump_column;
  logic [ENTRIES-1:0]            done_column;
  logic [ENTRIES-1:0][5:0]       start_column;
  logic [ENTRIES-1:0]            late_column;
  ending_t [ENTRIES-1:0]         ending_column;

  // Walk cycle
  logic                          fire;
  logic                          done;
  logic [HOPS+1:0][15:0]         hop;
  logic [HOPS:0]                 hop_live;
  ending_t [HOPS:0]              hop_ending;
  logic [LANES-1:0]              slot_valid;
  logic [LANES-1:0][5:0]         slot_start;
  logic [LANES-1:0]              slot_late;
  logic [LANES-2:0][15:0]        slot_end;
  logic                          end_before;
  logic                          group_clk;

  // Carry update
  logic                          any_slot;
  ending_t                       last_ending;
  logic [10:0]                   next_count;
  logic                          next_open;
  logic [5:0]                    next_point;
  logic                          end_at_last;

  // Group register
  logic                          group_fresh;
  logic                          group_end_before;
  logic                          group_end_at_last;
  logic [15:0]                   group_head;
  logic [LANES-1:0][15:0]        group_end_hot;
  logic [LANES-2:0][15:0]        group_end_held;
  logic [SEQ_BITS-1:0]           group_seq;

  // Marks
  logic [TLP_DWS-1:0]            acc_sop;
  logic [TLP_DWS-1:0]            acc_eop;
  logic [4:0]                    acc_starts;
  logic [TLP_DWS-1:0]            new_sop;
  logic [TLP_DWS-1:0]            new_eop;
  logic [4:0]                    new_starts;
  logic                          result;
  logic [TLP_DWS-1:0]            flit_sop;
  logic [TLP_DWS-1:0]            flit_eop;
  logic [TLP_DWS-1:0]            flit_lead;
  logic                          result_clk;

  function automatic logic [15:0] to_hot(input logic [5:0] value);
    logic [15:0] hot;
    hot                     = '0;
    hot[{1'b0, value[2:0]}] = 1'b1;
    hot[{1'b1, value[5:3]}] = 1'b1;
    return hot;
  endfunction

  function automatic logic [5:0] from_hot(input logic [15:0] hot);
    logic [5:0] value;
    value = '0;
    for (int digit = 0; digit < 8; digit++) begin
      if (hot[digit]) begin
        value[2:0] = value[2:0] | 3'(digit);
      end
      if (hot[8 + digit]) begin
        value[5:3] = value[5:3] | 3'(digit);
      end
    end
    return value;
  endfunction

  function automatic logic is_at(input logic [15:0] hot, input int value);
    return hot[value % 8] && hot[8 + value / 8];
  endfunction

  function automatic logic below(input logic [15:0] hot, input logic [5:0] limit);
    logic value;
    value = 1'b0;
    for (int digit = 0; digit < 8; digit++) begin
      if (3'(digit) < limit[5:3]) begin
        value = value | hot[8 + digit];
      end
      if (3'(digit) < limit[2:0]) begin
        value = value | (hot[digit] && hot[8 + 32'(limit[5:3])]);
      end
    end
    return value;
  endfunction

  // The low digit of the result is selected high digit first and the high
  // digit low digit first, so both digits of the index carry the same load
  function automatic logic [15:0] pick_hot(input logic [ENTRIES-1:0][15:0] column,
                                           input logic [15:0]              index);
    logic [15:0] value;
    value = '0;
    for (int outer = 0; outer < 8; outer++) begin
      logic [7:0] by_high;
      logic [7:0] by_low;
      by_high = '0;
      by_low  = '0;
      for (int inner = 0; inner < 8; inner++) begin
        if (8 * inner + outer < ENTRIES) begin
          by_high = by_high | ({8{index[8 + inner]}} & column[8 * inner + outer][7:0]);
        end
        if (8 * outer + inner < ENTRIES) begin
          by_low = by_low | ({8{index[inner]}} & column[8 * outer + inner][15:8]);
        end
      end
      value[7:0]  = value[7:0] | ({8{index[outer]}} & by_high);
      value[15:8] = value[15:8] | ({8{index[8 + outer]}} & by_low);
    end
    return value;
  endfunction

  // The wider selects take their low bits low digit first and their high
  // bits high digit first, for the same reason. Synthesis drops the unused
  // half of each form.
  function automatic ending_t pick_ending(input ending_t [ENTRIES-1:0] column,
                                          input logic [15:0]          index);
    ending_t by_low;
    ending_t by_high;
    by_low  = '0;
    by_high = '0;
    for (int outer = 0; outer < 8; outer++) begin
      ending_t low_group;
      ending_t high_group;
      low_group  = '0;
      high_group = '0;
      for (int inner = 0; inner < 8; inner++) begin
        if (8 * outer + inner < ENTRIES) begin
          low_group = low_group | ({$bits(ending_t){index[inner]}} & column[8 * outer + inner]);
        end
        if (8 * inner + outer < ENTRIES) begin
          high_group = high_group | ({$bits(ending_t){index[8 + inner]}} & column[8 * inner + outer]);
        end
      end
      by_low  = by_low | ({$bits(ending_t){index[8 + outer]}} & low_group);
      by_high = by_high | ({$bits(ending_t){index[outer]}} & high_group);
    end
    return {by_high[$bits(ending_t)-1:7], by_low[6:0]};
  endfunction

  function automatic logic [5:0] pick_start(input logic [ENTRIES-1:0][5:0] column,
                                            input logic [15:0]             index);
    logic [5:0] by_low;
    logic [5:0] by_high;
    by_low  = '0;
    by_high = '0;
    for (int outer = 0; outer < 8; outer++) begin
      logic [5:0] low_group;
      logic [5:0] high_group;
      low_group  = '0;
      high_group = '0;
      for (int inner = 0; inner < 8; inner++) begin
        if (8 * outer + inner < ENTRIES) begin
          low_group = low_group | ({6{index[inner]}} & column[8 * outer + inner]);
        end
        if (8 * inner + outer < ENTRIES) begin
          high_group = high_group | ({6{index[8 + inner]}} & column[8 * inner + outer]);
        end
      end
      by_low  = by_low | ({6{index[8 + outer]}} & low_group);
      by_high = by_high | ({6{index[outer]}} & high_group);
    end
    return {by_high[5:3], by_low[2:0]};
  endfunction

  function automatic logic pick_bit(input logic [ENTRIES-1:0] column,
                                    input logic [15:0]        index);
    logic value;
    value = 1'b0;
    for (int high = 0; high < 8; high++) begin
      logic group;
      group = 1'b0;
      for (int low = 0; low < 8; low++) begin
        if (8 * high + low < ENTRIES) begin
          group = group | (index[low] && column[8 * high + low]);
        end
      end
      value = value | (index[8 + high] && group);
    end
    return value;
  endfunction

  // ==========================================================================
  // Tables
  // ==========================================================================

  // Entry 59 absorbs every hop after the end of the flit
  always_comb begin
    for (int entry = 0; entry < TLP_DWS; entry++) begin
      next_column[entry]           = table_next[entry];
      start_column[entry]          = table_start[entry];
      late_column[entry]           = table_late[entry];
      ending_column[entry].open    = table_open[entry];
      ending_column[entry].exact   = table_exact[entry];
      ending_column[entry].through = table_through[entry];
      ending_column[entry].count   = table_count[entry];
    end
    next_column[TLP_DWS]   = to_hot(DONE);
    start_column[TLP_DWS]  = DONE;
    late_column[TLP_DWS]   = 1'b0;
    ending_column[TLP_DWS] = '0;
  end

  // The scan registers the position two hops on and the done flag of each
  // position with the tables
  assign jump_column = {DONE, table_jump};
  assign done_column = {1'b1, table_done};

  // ==========================================================================
  // Walk loop
  // ==========================================================================

  assign fire = table_valid && (!group_valid || group_take);

  // Position and group register share a gate on fire
  tlpchk_clock_gate u_entry_gate_group (
    .clk         (clk),
    .enable      (fire),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  // A flit's first cycle starts where the carried TLP ends: at the carried
  // count, or for an open prefix run at the end of the TLP found from DW 0.
  // Each copy is kept apart with keep, because synthesis merges equal flops
  // otherwise.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic        first_flag;
    logic        head_open;
    logic        head_point;
    logic [5:0]  carry_point;
    logic [15:0] position;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        first_flag  <= 1'b1;
        head_open   <= 1'b0;
        head_point  <= 1'b1;
        carry_point <= '0;
      end else if (fire) begin
        first_flag  <= done;
        head_open   <= done && next_open;
        head_point  <= done && !next_open;
        carry_point <= next_point;
      end
    end

    (* keep *)
    always_ff @(posedge group_clk) begin
      position <= hop[HOPS+1];
    end

    assign head[copy] = ({16{!first_flag}} & position) |
                        ({16{head_open}} & table_next[0]) |
                        ({16{head_point}} & to_hot(carry_point));
  end

  assign first = g_copy[SLOT_COPY].first_flag;

  // Hop k is the search position of slot k. Every hop from the second on is
  // taken two at a time with the jump column, so no output of the walk cycle
  // is more than two selects after the head.
  for (genvar step = 0; step <= HOPS + 1; step++) begin : g_hop
    logic [15:0] at;

    if (step == 0) begin : g_head
      assign at = head[SLOT_COPY];
    end else if (step == 1) begin : g_first
      assign at = (pick_hot(next_column, head[0]) & 16'h000f) |
                  (pick_hot(next_column, head[1]) & 16'h00f0) |
                  (pick_hot(next_column, head[2]) & 16'h0f00) |
                  (pick_hot(next_column, head[3]) & 16'hf000);
    end else if (step == 2) begin : g_second
      assign at = to_hot(pick_start(jump_column, head[JUMP_COPY]));
    end else begin : g_jump
      assign at = to_hot(pick_start(jump_column, g_hop[step-2].at));
    end

    assign hop[step] = at;
  end

  always_comb begin
    for (int step = 0; step <= HOPS; step++) begin
      hop_live[step]   = below(hop[step], table_tail);
      hop_ending[step] = pick_ending(ending_column, hop[step]);
    end

    for (int index = 0; index < LANES; index++) begin
      slot_valid[index] = hop_live[index];
      slot_start[index] = pick_start(start_column, hop[index]);
      slot_late[index]  = pick_bit(late_column, hop[index]);
      if (index < LANES - 1) begin
        slot_end[index] = hop[index+1];
      end
    end
  end

  // A group ends the flit when no TLP starts after its last search position.
  // The done flag frees the tables and so enables the scan and decode
  // registers. It is one select by the head of the done column, which holds
  // for each position the last flag of the TLP found HOPS hops on.
  assign done        = pick_bit(done_column, head[DONE_COPY]);
  assign end_before  = first && (carry_open ? !is_at(head[SLOT_COPY], TLP_DWS) : carry_ends);

  assign table_free = fire && done;

  // ==========================================================================
  // Carried state after the last walk cycle of a flit
  // ==========================================================================

  // The last TLP of the flit is the one found from the last live search
  // position, or from DW 0 when an open prefix run takes the whole flit. The
  // scan has folded what it leaves to the next flit into that position's
  // entry, and the entries of the other live positions are zero, so the
  // live entries are simply ORed.
  //
  // The carried state is written in every walk cycle, to keep the end of the
  // loop off its enable. Only a flit's first cycle reads it, and the cycle
  // before that is always the last one of the previous flit.
  assign carry_ends = (carry_count != '0) && (carry_count <= 11'(TLP_DWS));
  assign carry_rest = (carry_count > 11'(TLP_DWS)) ? carry_count - 11'(TLP_DWS) : '0;
  assign rest_point = (carry_rest >= 11'(TLP_DWS)) ? DONE : carry_rest[5:0];

  // Hops never move back, so slot 0 is live whenever any slot is. An entry
  // at or past the tail holds no end, so only its open flag needs the live
  // mask.
  always_comb begin
    any_slot    = slot_valid[0];
    last_ending = '0;
    for (int step = 0; step <= HOPS; step++) begin
      last_ending = last_ending | hop_ending[step];
    end
    last_ending.open = 1'b0;
    for (int step = 0; step <= HOPS; step++) begin
      last_ending.open = last_ending.open || (hop_live[step] && hop_ending[step].open);
    end
    if (!any_slot) begin
      last_ending = ending_column[0];
    end

    if (any_slot || carry_open) begin
      next_open   = last_ending.open;
      next_count  = last_ending.count;
      next_point  = last_ending.through ? DONE : last_ending.count[5:0];
      end_at_last = last_ending.exact;
    end else begin
      next_open   = 1'b0;
      next_count  = carry_rest;
      next_point  = rest_point;
      end_at_last = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_count <= '0;
      carry_open  <= 1'b0;
    end else if (fire) begin
      carry_count <= next_count;
      carry_open  <= next_open;
    end
  end

  // ==========================================================================
  // Group register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_fresh <= 1'b0;
    end else begin
      group_fresh <= fire;
      if (fire) begin
        group_valid <= 1'b1;
      end else if (group_take) begin
        group_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge group_clk) begin
    group_last        <= done;
    group_slot_valid  <= slot_valid;
    group_start       <= slot_start;
    group_late        <= slot_late;
    group_head        <= head[SLOT_COPY];
    group_end_before  <= end_before;
    group_end_at_last <= end_at_last && done;
    group_seq         <= table_seq;
  end

  // The last slot's end is the next search position, so it is read from a
  // position copy, which keeps a register load off the end of the loop
  always_ff @(posedge group_clk) begin
    group_end_held <= slot_end;
  end

  assign group_end_hot = {g_copy[DONE_COPY].position, group_end_held};

  // Position after each slot's TLP, 59 when it runs to the end of the flit,
  // for the drop marks of egress
  for (genvar index = 0; index < LANES; index++) begin : g_end
    assign group_end[index] = from_hot(group_end_hot[index]);
  end

  // ==========================================================================
  // Start and end marks
  // ==========================================================================

  // A TLP ends before the search position that follows it. An end on DW 58
  // shows as position 59, which an open or crossing TLP also reaches, so it
  // is marked only from the carried count or the exact flag of the last TLP.
  always_comb begin
    new_sop    = '0;
    new_eop    = '0;
    new_starts = '0;
    for (int index = 0; index < LANES; index++) begin
      if (group_slot_valid[index]) begin
        new_sop[group_start[index]] = 1'b1;
      end
    end
    for (int entry = 0; entry < TLP_DWS - 1; entry++) begin
      if (group_end_before && is_at(group_head, entry + 1)) begin
        new_eop[entry] = 1'b1;
      end
      for (int index = 0; index < LANES; index++) begin
        if (group_slot_valid[index] && is_at(group_end_hot[index], entry + 1)) begin
          new_eop[entry] = 1'b1;
        end
      end
    end
    if (group_end_before && is_at(group_head, TLP_DWS)) begin
      new_eop[TLP_DWS-1] = 1'b1;
    end
    if (group_end_at_last) begin
      new_eop[TLP_DWS-1] = 1'b1;
    end
    for (int index = 0; index < LANES; index++) begin
      new_starts = new_starts + {4'd0, group_slot_valid[index]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_sop    <= '0;
      acc_eop    <= '0;
      acc_starts <= '0;
    end else if (group_fresh && group_last) begin
      acc_sop    <= '0;
      acc_eop    <= '0;
      acc_starts <= '0;
    end else if (group_fresh) begin
      acc_sop    <= acc_sop | new_sop;
      acc_eop    <= acc_eop | new_eop;
      acc_starts <= acc_starts + new_starts;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_valid <= 1'b0;
    end else begin
      walk_valid <= group_fresh && group_last;
    end
  end

  assign result = group_fresh && group_last;

  // The DWs ahead of the first start and of the DW after the first end
  // belong to a TLP from an earlier flit, and take its drop mark at egress.
  // A prefix OR in six levels finds them.
  assign flit_sop = acc_sop | new_sop;
  assign flit_eop = acc_eop | new_eop;

  always_comb begin
    logic [TLP_DWS-1:0] seen [LEAD_LEVELS+1];

    seen[0][0] = flit_sop[0];
    for (int dw = 1; dw < TLP_DWS; dw++) begin
      seen[0][dw] = flit_sop[dw] || flit_eop[dw-1];
    end
    for (int level = 0; level < LEAD_LEVELS; level++) begin
      for (int dw = 0; dw < TLP_DWS; dw++) begin
        seen[level+1][dw] = seen[level][dw];
        if (dw >= (1 << level)) begin
          seen[level+1][dw] = seen[level][dw] || seen[level][dw - (1 << level)];
        end
      end
    end
    flit_lead = ~seen[LEAD_LEVELS];
  end

  tlpchk_clock_gate u_entry_gate_walk (
    .clk         (clk),
    .enable      (result),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    walk_seq    <= group_seq;
    walk_sop    <= flit_sop;
    walk_eop    <= flit_eop;
    walk_lead   <= flit_lead;
    walk_starts <= {1'b0, acc_starts + new_starts};
  end

  assign busy = table_valid || group_valid || group_fresh || walk_valid;

endmodule
