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
  output logic                          in_take,

  // Walk tables, indexed by search position
  output logic                          table_valid,
  input  logic                          table_free,
  output logic [SEQ_BITS-1:0]           table_seq,
  output logic [5:0]                    table_tail,
  output logic [TLP_DWS-1:0][15:0]      table_next,
  output logic [TLP_DWS-1:0][5:0]       table_start,
  output logic [TLP_DWS-1:0]            table_late,
  output logic [TLP_DWS-1:0]            table_last,
  output logic [TLP_DWS-1:0]            table_open,
  output logic [TLP_DWS-1:0][10:0]      table_count,
  output logic [TLP_DWS-1:0]            table_through,
  output logic [TLP_DWS-1:0]            table_exact
);

  localparam int         LEVELS = 6;
  localparam logic [5:0] NONE   = 6'(TLP_DWS);

  logic [TLP_DWS-1:0]            start_found [LEVELS+1];
  logic [TLP_DWS-1:0][5:0]       start_value [LEVELS+1];
  logic [TLP_DWS-1:0]            start_late  [LEVELS+1];
  logic [TLP_DWS-1:0]            end_found   [LEVELS+1];
  logic [TLP_DWS-1:0][11:0]      end_value   [LEVELS+1];

  logic [5:0]                    tail;
  logic [TLP_DWS-1:0][5:0]       start;
  logic [TLP_DWS-1:0]            late;
  logic [TLP_DWS-1:0]            found;
  logic [TLP_DWS-1:0]            any_after;
  logic [TLP_DWS-1:0]            tail_hot;
  logic [TLP_DWS-1:0][10:0]      tlp_end;
  logic [TLP_DWS-1:0]            past;
  logic [TLP_DWS-1:0][5:0]       next;
  logic [TLP_DWS-1:0][15:0]      next_hot;
  logic [TLP_DWS-1:0]            last;
  logic [TLP_DWS-1:0]            open;
  logic [TLP_DWS-1:0][10:0]      count;
  logic [TLP_DWS-1:0]            through;
  logic [TLP_DWS-1:0]            exact;
  logic                          table_clk;

  assign in_take = in_valid && (!table_valid || table_free);

  // ==========================================================================
  // Segmented suffix scans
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
      any_after[position] = start_found[LEVELS][position];
      found[position]     = end_found[LEVELS][position];
      past[position]      = end_value[LEVELS][position][11];
      tlp_end[position]   = end_value[LEVELS][position][10:0];
    end
  end

  // ==========================================================================
  // Walk columns
  // ==========================================================================

  // The walk pointer is the end saturated at 59, held as two one-hot digits:
  // bits 7:0 one-hot of p[2:0] and bits 15:8 one-hot of p[5:3]. Past the tail
  // every DW is a NOP, so a hop that lands there ends the walk of the flit.
  // The tail is encoded from the last DW that is not a NOP, which the start
  // scan finds in six levels, to keep a ripple off the last flags.
  always_comb begin
    for (int position = 0; position < TLP_DWS; position++) begin
      if (position + 1 < TLP_DWS) begin
        tail_hot[position] = !in_nop[position] && !any_after[position + 1];
      end else begin
        tail_hot[position] = !in_nop[position];
      end
    end

    tail = '0;
    for (int position = 0; position < TLP_DWS; position++) begin
      tail = tail | ({6{tail_hot[position]}} & 6'(position + 1));
    end

    for (int position = 0; position < TLP_DWS; position++) begin
      if (!found[position] || past[position]) begin
        next[position] = NONE;
      end else begin
        next[position] = tlp_end[position][5:0];
      end

      next_hot[position]                              = '0;
      next_hot[position][{1'b0, next[position][2:0]}] = 1'b1;
      next_hot[position][{1'b1, next[position][5:3]}] = 1'b1;

      last[position] = (next[position] >= tail);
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

      low               = {1'b0, tlp_end[position][5:0]} + 7'd5;
      open[position]    = !found[position];
      count[position]   = '0;
      through[position] = 1'b0;
      exact[position]   = 1'b0;
      if (found[position] && past[position]) begin
        count[position]   = {tlp_end[position][10:6] - {4'd0, !low[6]}, low[5:0]};
        through[position] = (tlp_end[position] >= 11'(2 * TLP_DWS));
        exact[position]   = (tlp_end[position] == 11'(TLP_DWS));
      end
    end
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_valid <= 1'b0;
    end else if (in_take) begin
      table_valid <= 1'b1;
    end else if (table_free) begin
      table_valid <= 1'b0;
    end
  end

  // The table register is clocked through a gate on in_take, so the walk's
  // done flag drives one gate enable instead of a select on every bit
  tlpchk_clock_gate u_entry_gate_table (
    .clk         (clk),
    .enable      (in_take),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_seq     <= in_seq;
    table_tail    <= tail;
    table_next    <= next_hot;
    table_late    <= late;
    table_last    <= last;
    table_open    <= open;
    table_count   <= count;
    table_through <= through;
    table_exact   <= exact;
  end

  // A start found at or after p lies between p and NONE, so the high bits
  // that p shares with NONE never change and only the low bits are held
  for (genvar position = 0; position < TLP_DWS; position++) begin : g_start
    localparam int VARY = $clog2((position ^ TLP_DWS) + 1);

    logic [VARY-1:0] held;

    always_ff @(posedge table_clk) begin
      held <= start[position][VARY-1:0];
    end

    if (VARY < 6) begin : g_fixed
      assign table_start[position] = {NONE[5:VARY], held};
    end else begin : g_free
      assign table_start[position] = held;
    end
  end

endmodule
