// ============================================================================
// walk_tables_proof.sv
// Forward-hop invariant of the walk tables
// ============================================================================

// The decode and scan stages in functional mode, with every other input
// free. Shift loads the registers through the chains, so any state is
// reachable there and nothing is claimed for it. The output holds in every
// reachable state from a start of zeros when every table entry is zero or
// points forward: the TLP found from entry p ends at p + 3 or later, or the
// entry holds 59. The ends held in the scan's first stage obey the same
// bound, and while it is valid its next positions agree with those ends,
// which the induction needs because that stage can hold a flit for any
// number of cycles. The scan's done and jump columns select over all 60
// entries for every p, and their terms for a lower position can therefore
// never change an output.
module walk_tables_proof import tlpchk_pkg::*; #(
  parameter int HOP = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flit_valid,
  input  logic [TLP_DWS*32-1:0] flit_data,
  input  logic [SEQ_BITS-1:0]   flit_seq,
  input  logic                  table_free,
  output logic                  holds
);

  localparam int NONE = TLP_DWS;

  // Decode stage
  logic                         flit_take;
  logic                         out_valid;
  logic                         out_take;
  logic [SEQ_BITS-1:0]          out_seq;
  logic [TLP_DWS-1:0]           out_nop;
  logic [TLP_DWS-1:0]           out_header;
  logic [TLP_DWS-1:0][10:0]     out_end;
  logic [TLP_DWS-1:0]           out_past;
  logic [TLP_DWS-1:0]           out_late;
  logic [5:0]                   out_tail;
  logic                         decode_busy;

  // Walk tables
  logic                         table_valid;
  logic [SEQ_BITS-1:0]          table_seq;
  logic [5:0]                   table_tail;
  logic [TLP_DWS-1:0][15:0]     table_next;
  logic [TLP_DWS-1:0][5:0]      table_start;
  logic [TLP_DWS-1:0]           table_late;
  logic [TLP_DWS-1:0]           table_open;
  logic [TLP_DWS-1:0][10:0]     table_count;
  logic [TLP_DWS-1:0]           table_through;
  logic [TLP_DWS-1:0]           table_exact;
  logic [TLP_DWS-1:0]           table_done;
  logic [TLP_DWS-1:0][5:0]      table_jump;
  logic                         scan_busy;

  logic                         ends_forward;
  logic                         scanned_forward;
  logic                         tables_forward;

  tlpchk_decode u_decode (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .flit_valid (flit_valid),
    .flit_data  (flit_data),
    .flit_seq   (flit_seq),
    .flit_take  (flit_take),
    .out_valid  (out_valid),
    .out_take   (out_take),
    .out_seq    (out_seq),
    .out_nop    (out_nop),
    .out_header (out_header),
    .out_end    (out_end),
    .out_past   (out_past),
    .out_late   (out_late),
    .out_tail   (out_tail),
    .busy       (decode_busy)
  );

  tlpchk_scan u_scan (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .in_valid      (out_valid),
    .in_seq        (out_seq),
    .in_nop        (out_nop),
    .in_header     (out_header),
    .in_end        (out_end),
    .in_past       (out_past),
    .in_late       (out_late),
    .in_tail       (out_tail),
    .in_take       (out_take),
    .table_valid   (table_valid),
    .table_free    (table_free),
    .table_seq     (table_seq),
    .table_tail    (table_tail),
    .table_next    (table_next),
    .table_start   (table_start),
    .table_late    (table_late),
    .table_open    (table_open),
    .table_count   (table_count),
    .table_through (table_through),
    .table_exact   (table_exact),
    .table_done    (table_done),
    .table_jump    (table_jump),
    .busy          (scan_busy)
  );

  // Decoded ends
  always_comb begin
    ends_forward = 1'b1;
    for (int position = 0; position < TLP_DWS; position++) begin
      if (out_header[position] && !out_past[position] &&
          !(out_end[position] >= 11'(position + HOP) && out_end[position] < 11'(TLP_DWS))) begin
        ends_forward = 1'b0;
      end
    end
  end

  // Scanned ends
  always_comb begin
    scanned_forward = 1'b1;
    for (int position = 0; position < TLP_DWS; position++) begin
      if (u_scan.scanned_found[position] && !u_scan.scanned_past[position] &&
          !(u_scan.scanned_end[position] >= 11'(position + HOP) &&
            u_scan.scanned_end[position] < 11'(TLP_DWS))) begin
        scanned_forward = 1'b0;
      end
      if (u_scan.scanned_valid && u_scan.scanned_next[position] !=
          ((u_scan.scanned_found[position] && !u_scan.scanned_past[position]) ?
           u_scan.scanned_end[position][5:0] : 6'(NONE))) begin
        scanned_forward = 1'b0;
      end
    end
  end

  // Table entries
  always_comb begin
    tables_forward = 1'b1;
    for (int entry = 0; entry < TLP_DWS; entry++) begin
      logic [7:0] low;
      logic [7:0] high;
      logic       point;

      low  = table_next[entry][7:0];
      high = table_next[entry][15:8];
      if (!(table_next[entry] == '0 || (low != '0 && (low & (low - 8'd1)) == '0 &&
                                        high != '0 && (high & (high - 8'd1)) == '0))) begin
        tables_forward = 1'b0;
      end

      for (int digit_high = 0; digit_high < 8; digit_high++) begin
        for (int digit_low = 0; digit_low < 8; digit_low++) begin
          point = high[digit_high] && low[digit_low];
          if (point && 8 * digit_high + digit_low < entry + HOP && 8 * digit_high + digit_low != NONE) begin
            tables_forward = 1'b0;
          end
        end
      end
    end
  end

  assign holds = ends_forward && scanned_forward && tables_forward;

endmodule
