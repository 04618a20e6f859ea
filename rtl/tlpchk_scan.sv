// ============================================================================
// tlpchk_scan.sv
// Suffix scans that fold NOPs and prefixes into walk tables
// ============================================================================

module tlpchk_scan import tlpchk_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Decoded flit
  input  logic                          in_valid,
  input  logic [SEQ_BITS-1:0]           in_seq,
  input  logic [TLP_DWS-1:0]            in_nop,
  input  logic [TLP_DWS-1:0]            in_header,
  input  logic [TLP_DWS-1:0][10:0]      in_end,
  input  logic [TLP_DWS-1:0]            in_past,
  input  logic [TLP_DWS-1:0]            in_late,
  input  logic [5:0]                    in_tail,
  output logic                          in_take,

  // Walk tables, indexed by search position
  output logic                          table_valid,
  input  logic                          table_free,
  output logic [SEQ_BITS-1:0]           table_seq,
  output logic [5:0]                    table_tail,
  output logic [TLP_DWS-1:0][15:0]      table_next,
  output logic [TLP_DWS-1:0][5:0]       table_start,
  output logic [TLP_DWS-1:0]            table_late,
  output logic [TLP_DWS-1:0]            table_open,
  output logic [TLP_DWS-1:0][10:0]      table_count,
  output logic [TLP_DWS-1:0]            table_through,
  output logic [TLP_DWS-1:0]            table_exact,
  output logic [TLP_DWS-1:0]            table_done,
  output logic [TLP_DWS-1:0][5:0]       table_jump,

  output logic                          busy
);

  localparam int         LEVELS  = 6;
  localparam int         HOPS    = LANES - 1;
  localparam logic [5:0] NONE    = 6'(TLP_DWS);

  logic [TLP_DWS-1:0]            start_found [LEVELS+1];
  logic [TLP_DWS-1:0][5:0]       start_value [LEVELS+1];
  logic [TLP_DWS-1:0]            start_late  [LEVELS+1];
  logic [TLP_DWS-1:0]            end_found   [LEVELS+1];
  logic [TLP_DWS-1:0][11:0]      end_value   [LEVELS+1];

  // Scan results
  logic [TLP_DWS-1:0][5:0]       start;
  logic [TLP_DWS-1:0]            late;
  logic [TLP_DWS-1:0]            found;
  logic [TLP_DWS-1:0][10:0]      tlp_end;
  logic [TLP_DWS-1:0]            past;
  logic [TLP_DWS-1:0]            found_last;
  logic [TLP_DWS-1:0][5:0]       found_next;

  // Scanned stage register
  logic                          scanned_valid;
  logic                          scanned_load;
  logic                          scanned_clk;
  logic [SEQ_BITS-1:0]           scanned_seq;
  logic [5:0]                    scanned_tail;
  logic [TLP_DWS-1:0]            scanned_late;
  logic [TLP_DWS-1:0]            scanned_found;
  logic [TLP_DWS-1:0][10:0]      scanned_end;
  logic [TLP_DWS-1:0]            scanned_past;
  logic [TLP_DWS-1:0]            scanned_last;
  logic [TLP_DWS-1:0][5:0]       scanned_next;

  // Walk columns
  logic [TLP_DWS-1:0][5:0]       next;
  logic [TLP_DWS-1:0][15:0]      next_hot;
  logic [TLP_DWS-1:0]            open;
  logic [TLP_DWS-1:0][10:0]      count;
  logic [TLP_DWS-1:0]            through;
  logic [TLP_DWS-1:0]            exact;
  logic [TLP_DWS-1:0]            done;
  logic [TLP_DWS-1:0][5:0]       jump;
  logic                          table_load;
  logic                          table_clk;

  // The scanned stage moves on when the table register is empty or freed in
  // the same cycle, and the decoded flit moves in behind it
  assign table_load = scanned_valid && (!table_valid || table_free);
  assign in_take    = in_valid && (!scanned_valid || table_load);

  // ==========================================================================
  // Segmented suffix scans, cycle 4
  // ==========================================================================

  // start: first DW at or after p that is not a NOP, with its late flag.
  // end: end of the TLP whose header DW0 is the first DW at or after p that
  // is neither a NOP nor a prefix, with its past flag.
  always_comb begin
    for (int position = 0; position < TLP_DWS; position++) begin
      start_found[0][position] = !in_nop[position];
      start_value[0][position] = 6'(position);
      start_late[0][position]  = in_late[position];
      end_found[0][position]   = in_header[position];
      end_value[0][position]   = {in_past[position], in_end[position]};
    end

    for (int level = 0; level < LEVELS; level++) begin
      for (int position = 0; position < TLP_DWS; position++) begin
        start_found[level+1][position] = start_found[level][position];
        start_value[level+1][position] = start_value[level][position];
        start_late[level+1][position]  = start_late[level][position];
        end_found[level+1][position]   = end_found[level][position];
        end_value[level+1][position]   = end_value[level][position];

        if (position + (1 << level) < TLP_DWS) begin
          if (!start_found[level][position]) begin
            start_found[level+1][position] = start_found[level][position + (1 << level)];
            start_value[level+1][position] = start_value[level][position + (1 << level)];
            start_late[level+1][position]  = start_late[level][position + (1 << level)];
          end
          if (!end_found[level][position]) begin
            end_found[level+1][position] = end_found[level][position + (1 << level)];
            end_value[level+1][position] = end_value[level][position + (1 << level)];
          end
        end
      end
    end

    for (int position = 0; position < TLP_DWS; position++) begin
      start[position]     = start_found[LEVELS][position] ? start_value[LEVELS][position] : NONE;
      late[position]      = start_found[LEVELS][position] && start_late[LEVELS][position];
      found[position]     = end_found[LEVELS][position];
      past[position]      = end_value[LEVELS][position][11];
      tlp_end[position]   = end_value[LEVELS][position][10:0];
    end
  end

  // The TLP found from p is the last of the flit when it runs past DW 58, or
  // when its end is at or past the tail, which the decode stage registers
  // with the flit
  always_comb begin
    for (int position = 0; position < TLP_DWS; position++) begin
      found_last[position] = !found[position] || past[position] || (tlp_end[position][5:0] >= in_tail);
      found_next[position] = (!found[position] || past[position]) ? NONE : tlp_end[position][5:0];
    end
  end

  // ==========================================================================
  // Scanned stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scanned_valid <= 1'b0;
    end else if (in_take) begin
      scanned_valid <= 1'b1;
    end else if (table_load) begin
      scanned_valid <= 1'b0;
    end
  end

  assign scanned_load = in_take;

  tlpchk_clock_gate u_entry_gate_scanned (
    .clk         (clk),
    .enable      (scanned_load),
    .test_enable (scan_en),
    .gated_clk   (scanned_clk)
  );

  always_ff @(posedge scanned_clk) begin
    scanned_seq   <= in_seq;
    scanned_tail  <= in_tail;
    scanned_late  <= late;
    scanned_found <= found;
    scanned_end   <= tlp_end;
    scanned_past  <= past;
    scanned_last  <= found_last;
    scanned_next  <= found_next;
  end

  // ==========================================================================
  // Walk columns, cycle 5
  // ==========================================================================

  // The walk pointer is the end saturated at 59, held as two one-hot digits:
  // bits 7:0 one-hot of p[2:0] and bits 15:8 one-hot of p[5:3]. Past the tail
  // every DW is a NOP, so a hop that lands there ends the walk of the flit.
  always_comb begin
    for (int position = 0; position < TLP_DWS; position++) begin
      next[position] = scanned_next[position];

      next_hot[position]                              = '0;
      next_hot[position][{1'b0, next[position][2:0]}] = 1'b1;
      next_hot[position][{1'b1, next[position][5:3]}] = 1'b1;
    end
  end

  // What the next flit inherits when the TLP found from p is the last one of
  // the flit: a prefix run still open, or the DWs left of a TLP that runs
  // past DW 58, through all of the next flit's TLP DWs when 59 or more.
  // Exact marks an end on DW 58. All of them are zero for a TLP that is not
  // the last, because it ends before the tail.
  //
  // The DWs left are the end less 59, formed as the low six bits plus 5 and
  // a borrow from the high bits, which is shorter than an 11-bit subtraction.
  always_comb begin
    for (int position = 0; position < TLP_DWS; position++) begin
      logic [6:0] low;

      low               = {1'b0, scanned_end[position][5:0]} + 7'd5;
      open[position]    = !scanned_found[position];
      count[position]   = '0;
      through[position] = 1'b0;
      exact[position]   = 1'b0;
      if (scanned_found[position] && scanned_past[position]) begin
        count[position]   = {scanned_end[position][10:6] - {4'd0, !low[6]}, low[5:0]};
        through[position] = (scanned_end[position] >= 11'(2 * TLP_DWS));
        exact[position]   = (scanned_end[position] == 11'(TLP_DWS));
      end
    end
  end

  // The done column holds, for each position, the last flag of the TLP found
  // HOPS hops on, so a walk cycle that starts there ends the flit when it is
  // set. The jump column holds the position two hops on. Both are built here
  // from the columns above and registered with them, which keeps every
  // select over the tables off the walk's first cycle of a flit. Position 59
  // absorbs every hop after the end of the flit.
  function automatic logic pick_column_bit(input logic [TLP_DWS:0] column,
                                           input logic [15:0]      index);
    logic value;
    value = 1'b0;
    for (int high = 0; high < 8; high++) begin
      logic group;
      group = 1'b0;
      for (int low = 0; low < 8; low++) begin
        if (8 * high + low <= TLP_DWS) begin
          group = group | (index[low] && column[8 * high + low]);
        end
      end
      value = value | (index[8 + high] && group);
    end
    return value;
  endfunction

  function automatic logic [5:0] pick_column_value(input logic [TLP_DWS:0][5:0] column,
                                                   input logic [15:0]           index);
    logic [5:0] value;
    value = '0;
    for (int high = 0; high < 8; high++) begin
      logic [5:0] group;
      group = '0;
      for (int low = 0; low < 8; low++) begin
        if (8 * high + low <= TLP_DWS) begin
          group = group | ({6{index[low]}} & column[8 * high + low]);
        end
      end
      value = value | ({6{index[8 + high]}} & group);
    end
    return value;
  endfunction

  for (genvar step = 0; step <= HOPS; step++) begin : g_ahead
    logic [TLP_DWS-1:0] column;

    if (step == 0) begin : g_last
      assign column = scanned_last;
    end else begin : g_hop
      for (genvar entry = 0; entry < TLP_DWS; entry++) begin : g_entry
        assign column[entry] = pick_column_bit({1'b1, g_ahead[step-1].column}, next_hot[entry]);
      end
    end
  end

  assign done = g_ahead[HOPS].column;

  for (genvar entry = 0; entry < TLP_DWS; entry++) begin : g_jump
    assign jump[entry] = pick_column_value({NONE, next}, next_hot[entry]);
  end

  // ==========================================================================
  // Table register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else if (table_load) begin
      table_valid <= 1'b1;
    end else if (table_free) begin
      table_valid <= 1'b0;
    end
  end

  // The table register is clocked through a gate on its load, so the walk's
  // done flag drives one gate enable instead of a select on every bit
  tlpchk_clock_gate u_entry_gate_table (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_seq     <= scanned_seq;
    table_tail    <= scanned_tail;
    table_next    <= next_hot;
    table_late    <= scanned_late;
    table_open    <= open;
    table_count   <= count;
    table_through <= through;
    table_exact   <= exact;
    table_done    <= done;
    table_jump    <= jump;
  end

  // A start found at or after p lies between p and NONE, so the high bits
  // that p shares with NONE never change and only the low bits are held, in
  // both registers
  for (genvar position = 0; position < TLP_DWS; position++) begin : g_start
    localparam int VARY = $clog2((position ^ TLP_DWS) + 1);

    logic [VARY-1:0] scanned_held;
    logic [VARY-1:0] held;

    always_ff @(posedge scanned_clk) begin
      scanned_held <= start[position][VARY-1:0];
    end

    always_ff @(posedge table_clk) begin
      held <= scanned_held;
    end

    if (VARY < 6) begin : g_fixed
      assign table_start[position] = {NONE[5:VARY], held};
    end else begin : g_free
      assign table_start[position] = held;
    end
  end

  assign busy = scanned_valid;

endmodule
