// ============================================================================
// tlpchk_walk.sv
// Beat walk with direct hops from the head
// ============================================================================

module tlpchk_walk (
  input  logic                          clk,
  input  logic                          rst_n,

  // Decoded beat
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic                          in_beat,
  input  logic [31:0]                   in_nop,
  input  logic [31:0]                   in_header,
  input  logic [31:0][10:0]             in_end,

  // Start groups
  output logic                          group_valid,
  input  logic                          group_ready,
  output logic [2:0]                    group_count,
  output logic [3:0][4:0]               group_start,
  output logic [3:0][4:0]               group_end,
  output logic [3:0]                    group_ends_here,
  output logic                          group_last,
  output logic [31:0]                   beat_sop,
  output logic [31:0]                   beat_eop,
  output logic                          beat_index
);

  localparam int          LANES   = 4;
  localparam int          SLOTS   = 32;
  localparam int          COPIES  = 16;
  localparam int          LEVELS  = 5;
  localparam logic [10:0] LONG_L  = 11'd32;
  localparam logic [10:0] SHORT_L = 11'd27;

  // Scan
  logic [10:0]                   length;
  logic [SLOTS-1:0]              start_found [LEVELS+1];
  logic [SLOTS-1:0][4:0]         start_value [LEVELS+1];
  logic [SLOTS-1:0]              next_found  [LEVELS+1];
  logic [SLOTS-1:0][10:0]        next_value  [LEVELS+1];
  logic [SLOTS-1:0]              next_fits;
  logic [SLOTS-1:0]              next_inside;

  // Table entries
  logic [1:0]                    entry_valid;
  logic                          write_slot;
  logic                          read_slot;
  logic [1:0][COPIES-1:0]        entry_free;
  logic [COPIES-1:0]             read_copy;
  logic [1:0]                    entry_beat;
  logic [1:0][SLOTS-1:0]         entry_start_found;
  logic [1:0][SLOTS-1:0][4:0]    entry_start;
  logic [1:0][SLOTS-1:0]         entry_next_found;
  logic [1:0][SLOTS-1:0]         entry_next_fits;
  logic [1:0][SLOTS-1:0]         entry_next_inside;
  logic [1:0][SLOTS-1:0][10:0]   entry_next;
  logic [1:0]                    entry_valid_next;

  // Tables seen by the walk
  logic                          table_valid;
  logic                          table_beat;
  logic [SLOTS-1:0]              table_start_found;
  logic [SLOTS-1:0][4:0]         table_start;
  logic [SLOTS-1:0]              table_next_found;
  logic [SLOTS-1:0]              table_next_fits;
  logic [SLOTS-1:0]              table_next_inside;
  logic [SLOTS-1:0][10:0]        table_next;

  // Carried state
  logic                          walking;
  logic [SLOTS-1:0]              head;
  logic [10:0]                   left;
  logic                          open;
  logic [SLOTS-1:0]              sop_held;
  logic [SLOTS-1:0]              eop_held;

  // Walk
  logic [10:0]                   walk_length;
  logic                          walk_fire;
  logic                          walk_more;
  logic [SLOTS-1:0]              step_head   [LANES+1];
  logic                          step_active [LANES+1];
  logic [LANES-1:0]              step_record;
  logic [LANES-1:0][4:0]         step_start;
  logic [LANES-1:0][4:0]         step_end;
  logic [LANES-1:0]              step_ends_here;
  logic [2:0]                    step_count;
  logic [SLOTS-1:0]              head_next;
  logic [10:0]                   left_next;
  logic                          open_next;
  logic [SLOTS-1:0]              sop_next;
  logic [SLOTS-1:0]              eop_next;

  // ==========================================================================
  // Suffix scans
  // ==========================================================================

  // Slots at or above the beat length are neither starts nor headers
  assign length = in_beat ? SHORT_L : LONG_L;

  always_comb begin
    for (int p = 0; p < SLOTS; p++) begin
      start_found[0][p] = !in_nop[p] && (11'(p) < length);
      start_value[0][p] = 5'(p);
      next_found[0][p]  = in_header[p] && !in_nop[p] && (11'(p) < length);
      next_value[0][p]  = in_end[p];
    end

    for (int level = 0; level < LEVELS; level++) begin
      start_found[level+1] = start_found[level];
      start_value[level+1] = start_value[level];
      next_found[level+1]  = next_found[level];
      next_value[level+1]  = next_value[level];
      for (int p = 0; p < SLOTS; p++) begin
        if (p + (1 << level) < SLOTS) begin
          if (!start_found[level][p]) begin
            start_found[level+1][p] = start_found[level][p + (1 << level)];
            start_value[level+1][p] = start_value[level][p + (1 << level)];
          end
          if (!next_found[level][p]) begin
            next_found[level+1][p] = next_found[level][p + (1 << level)];
            next_value[level+1][p] = next_value[level][p + (1 << level)];
          end
        end
      end
    end

    for (int p = 0; p < SLOTS; p++) begin
      next_fits[p]   = next_found[LEVELS][p] && (next_value[LEVELS][p] <= length);
      next_inside[p] = next_found[LEVELS][p] && (next_value[LEVELS][p] < length);
    end
  end

  // ==========================================================================
  // Table entries
  // ==========================================================================

  // Two entries let the input handshake run from registers. A free entry
  // loads on every cycle, so neither in_valid nor the walk result has to
  // reach the enables of the table flops.
  assign in_ready    = !entry_valid[write_slot];
  assign table_valid = entry_valid[read_slot];

  always_comb begin
    entry_valid_next = entry_valid;
    if (walk_fire && !walk_more) begin
      entry_valid_next[read_slot] = 1'b0;
    end
    if (in_valid && in_ready) begin
      entry_valid_next[write_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
      if (in_valid && in_ready) begin
        write_slot <= !write_slot;
      end
      if (walk_fire && !walk_more) begin
        read_slot <= !read_slot;
      end
    end
  end

  // Copies of the free flags and the read slot keep every enable and select
  // net near forty loads, as the mapped netlist gets no buffer trees.
  for (genvar c = 0; c < COPIES; c++) begin : copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        entry_free[0][c] <= 1'b1;
        entry_free[1][c] <= 1'b1;
        read_copy[c]     <= 1'b0;
      end else begin
        entry_free[0][c] <= !entry_valid_next[0];
        entry_free[1][c] <= !entry_valid_next[1];
        if (walk_fire && !walk_more) begin
          read_copy[c] <= !read_slot;
        end
      end
    end
  end

  for (genvar i = 0; i < 2; i++) begin : entry
    always_ff @(posedge clk) begin
      if (entry_free[i][0]) begin
        entry_beat[i] <= in_beat;
      end
    end

    for (genvar p = 0; p < SLOTS; p++) begin : slot
      always_ff @(posedge clk) begin
        if (entry_free[i][p % COPIES]) begin
          entry_start_found[i][p] <= start_found[LEVELS][p];
          entry_start[i][p]       <= start_value[LEVELS][p];
          entry_next_found[i][p]  <= next_found[LEVELS][p];
          entry_next_fits[i][p]   <= next_fits[p];
          entry_next_inside[i][p] <= next_inside[p];
          entry_next[i][p]        <= next_value[LEVELS][p];
        end
      end
    end
  end

  // Read slot
  always_comb begin
    table_beat = entry_beat[read_slot];
    for (int p = 0; p < SLOTS; p++) begin
      logic at;

      at                   = read_copy[p % COPIES];
      table_start_found[p] = at ? entry_start_found[1][p] : entry_start_found[0][p];
      table_start[p]       = at ? entry_start[1][p] : entry_start[0][p];
      table_next_found[p]  = at ? entry_next_found[1][p] : entry_next_found[0][p];
      table_next_fits[p]   = at ? entry_next_fits[1][p] : entry_next_fits[0][p];
      table_next_inside[p] = at ? entry_next_inside[1][p] : entry_next_inside[0][p];
      table_next[p]        = at ? entry_next[1][p] : entry_next[0][p];
    end
  end

  // ==========================================================================
  // Walk
  // ==========================================================================

  assign walk_length = table_beat ? SHORT_L : LONG_L;
  assign walk_fire   = table_valid && (!group_valid || group_ready);

  always_comb begin
    left_next      = left;
    open_next      = open;
    sop_next       = walking ? sop_held : '0;
    eop_next       = walking ? eop_held : '0;
    step_head[0]   = head;
    step_active[0] = 1'b1;

    // Entry of a new beat
    if (!walking) begin
      step_head[0] = SLOTS'(1);
      if (left != '0) begin
        if (left <= walk_length) begin
          eop_next[left[5:0] - 6'd1] = 1'b1;
          step_head[0]               = SLOTS'(1) << left[4:0];
          step_active[0]             = left < walk_length;
          left_next                  = '0;
        end else begin
          step_active[0] = 1'b0;
          left_next      = left - walk_length;
        end
      end else if (open) begin
        step_active[0] = 1'b0;
        if (table_next_found[0]) begin
          open_next = 1'b0;
          if (table_next_fits[0]) begin
            eop_next[table_next[0][5:0] - 6'd1] = 1'b1;
            step_head[0]                        = SLOTS'(1) << table_next[0][4:0];
            step_active[0]                      = table_next_inside[0];
          end else begin
            left_next = table_next[0] - walk_length;
          end
        end
      end
    end

    // Hops from the head, each an AND-OR select by the one-hot head
    for (int k = 0; k < LANES; k++) begin
      logic        start_found;
      logic [4:0]  start;
      logic        next_found;
      logic        next_fits;
      logic        next_inside;
      logic [10:0] next;

      start_found = 1'b0;
      start       = '0;
      next_found  = 1'b0;
      next_fits   = 1'b0;
      next_inside = 1'b0;
      next        = '0;
      for (int p = 0; p < SLOTS; p++) begin
        if (step_head[k][p]) begin
          start_found = start_found | table_start_found[p];
          start       = start | table_start[p];
          next_found  = next_found | table_next_found[p];
          next_fits   = next_fits | table_next_fits[p];
          next_inside = next_inside | table_next_inside[p];
          next        = next | table_next[p];
        end
      end

      step_record[k]    = step_active[k] && start_found;
      step_start[k]     = step_record[k] ? start : '0;
      step_end[k]       = '0;
      step_ends_here[k] = 1'b0;
      step_head[k+1]    = SLOTS'(1) << next[4:0];
      step_active[k+1]  = step_record[k] && next_inside;

      if (step_record[k]) begin
        sop_next[start] = 1'b1;
        if (!next_found) begin
          open_next = 1'b1;
        end else if (next_fits) begin
          step_end[k]                = next[4:0] - 5'd1;
          step_ends_here[k]          = 1'b1;
          eop_next[next[5:0] - 6'd1] = 1'b1;
        end else begin
          left_next = next - walk_length;
        end
      end
    end

    walk_more = step_active[LANES] && |(step_head[LANES] & table_start_found);
    head_next = step_head[LANES];

    step_count = '0;
    for (int k = 0; k < LANES; k++) begin
      step_count = step_count + 3'(step_record[k]);
    end
  end

  // ==========================================================================
  // Carried state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      left    <= '0;
      open    <= 1'b0;
    end else if (walk_fire) begin
      walking <= walk_more;
      left    <= left_next;
      open    <= open_next;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_fire) begin
      head     <= head_next;
      sop_held <= sop_next;
      eop_held <= eop_next;
    end
  end

  // ==========================================================================
  // Group register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else if (!group_valid || group_ready) begin
      group_valid <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_fire) begin
      group_count     <= step_count;
      group_start     <= step_start;
      group_end       <= step_end;
      group_ends_here <= step_ends_here;
      group_last      <= !walk_more;
      beat_sop        <= sop_next;
      beat_eop        <= eop_next;
      beat_index      <= table_beat;
    end
  end

endmodule
