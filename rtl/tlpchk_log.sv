// ============================================================================
// tlpchk_log.sv
// Drop queue, header log and error reports
// ============================================================================

module tlpchk_log import tlpchk_pkg::*; (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    gate_reset,
  input  logic                    scan_en,

  // Verdicts of one walk group
  input  logic [LANES-1:0]        verdict_valid,
  input  logic [LANES-1:0][5:0]   verdict_pos,
  input  logic [LANES-1:0]        verdict_drop,
  input  logic [LANES-1:0][4:0]   verdict_code,
  input  logic [LANES-1:0][2:0]   verdict_prefix,
  input  logic [LANES-1:0][127:0] verdict_header,
  input  logic [15:0]             timestamp,

  // Log pointers
  input  logic [8:0]              log_read_pointer,
  output logic [8:0]              log_write_pointer,
  output logic                    log_write_advance,
  output logic [2:0]              lost_events,
  output logic [2:0]              log_release,

  // Error reports
  output logic                    err_valid,
  output logic [4:0]              err_code,
  output logic [2:0]              err_lane,
  output logic [7:0]              err_index,
  output logic                    err_lost,

  // Log reads
  input  logic                    read_valid,
  input  logic [7:0]              read_entry,
  input  logic [2:0]              read_word,
  input  logic                    read_cancel,
  output logic                    read_done,
  output logic [31:0]             read_data
);

  // The front promises an entry to every start that it passes to the lanes
  // and takes a group only while LANES entries are unpromised, so the queue
  // never overflows. 24 entries cover the groups of the four cycles between
  // the promise and its return, so only records that pile up make it wait.
  localparam int QUEUE_DEPTH = DROP_DEPTH;
  localparam int QUEUE_BITS  = $clog2(QUEUE_DEPTH);

  // Entries equal modulo BANKS share one record select. That needs BANKS to
  // divide the depth, so a lane count that does not gets a select per entry.
  localparam int BANKS       = (QUEUE_DEPTH % LANES == 0) ? LANES : QUEUE_DEPTH;

  typedef struct packed {
    logic [127:0]          header;
    logic [15:0]           timestamp;
    logic [2:0]            prefix;
    logic [LANE_BITS-1:0]  lane;
    logic [4:0]            code;
  } record_t;

  function automatic logic [LANE_BITS-1:0] count_ones(input logic [LANES-1:0] bits);
    logic [LANE_BITS-1:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + LANE_BITS'(bits[lane]);
    end
    return total;
  endfunction

  logic                    log_clk;
  logic                    log_clock_enable;

  record_t                 arriving [LANES];
  logic [LANES-1:0]        arrive;
  logic [LANE_BITS-1:0]    rank [LANES];
  logic [LANE_BITS-1:0]    arrived_count;
  logic [LANE_BITS-1:0]    passed_count;

  record_t                 queue [QUEUE_DEPTH];
  record_t                 bank_record [BANKS];
  logic [QUEUE_DEPTH-1:0]  entry_write;
  logic [QUEUE_BITS-1:0]   queue_head;
  logic [QUEUE_BITS-1:0]   queue_tail;
  logic [QUEUE_BITS-1:0]   queue_tail_next;
  logic [QUEUE_BITS:0]     queue_count;
  logic                    queue_pop;

  logic                    stage_clk;
  record_t                 stage_record;
  logic                    stage_valid;
  logic                    stage_lost;
  logic [7:0]              stage_index;

  logic                    log_full;
  logic                    write_now;
  logic [31:0]             info_word;
  logic [127:0]            header_read;
  logic [31:0]             info_read;

  logic                    read_pending;
  logic                    read_issue;
  logic                    read_issued;
  logic [7:0]              read_entry_held;
  logic [2:0]              read_word_held;

  // ==========================================================================
  // Log clock gate
  // ==========================================================================

  // The reset term is the top level's register, shared with the other
  // regional gates
  assign log_clock_enable = gate_reset
                         || (arrive != '0)
                         || queue_pop
                         || stage_valid
                         || read_pending
                         || read_issued;

  tlpchk_clock_gate u_gate_log (
    .clk         (clk),
    .enable      (log_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (log_clk)
  );

  // ==========================================================================
  // Drop records
  // ==========================================================================

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      arrive[lane]   = verdict_valid[lane] && verdict_drop[lane];
      arriving[lane] = {verdict_header[lane],
                        timestamp,
                        verdict_prefix[lane],
                        LANE_BITS'(lane),
                        verdict_code[lane]};
    end
  end

  // Rank of each record among this cycle's records, in TLP order. The lanes
  // of a later group start at a rotating lane, so the order comes from the
  // start positions, which rise within the one flit that a group belongs to.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (arrive[other] && (verdict_pos[other] < verdict_pos[lane])) begin
          rank[lane] = rank[lane] + LANE_BITS'(1);
        end
      end
    end
  end

  // ==========================================================================
  // Drop queue
  // ==========================================================================

  assign queue_pop     = queue_count != '0;
  assign arrived_count = count_ones(arrive);
  assign passed_count  = count_ones(verdict_valid & ~verdict_drop);

  always_comb begin
    logic [QUEUE_BITS:0] sum;
    sum             = (QUEUE_BITS+1)'(queue_tail) + (QUEUE_BITS+1)'(arrived_count);
    queue_tail_next = (sum >= (QUEUE_BITS+1)'(QUEUE_DEPTH)) ? QUEUE_BITS'(sum - (QUEUE_BITS+1)'(QUEUE_DEPTH))
                                                            : QUEUE_BITS'(sum);
  end

  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        queue_head <= (queue_head == QUEUE_BITS'(QUEUE_DEPTH - 1)) ? '0 : queue_head + QUEUE_BITS'(1);
      end
      queue_tail  <= queue_tail_next;
      queue_count <= queue_count - (QUEUE_BITS+1)'(queue_pop) + (QUEUE_BITS+1)'(arrived_count);
    end
  end

  // Entries returned to the front, one for each verdict that drops nothing
  // and one for each record that leaves. The register runs on the free clock
  // so that it falls back to zero.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_release <= '0;
    end else begin
      log_release <= 3'(passed_count) + 3'(queue_pop);
    end
  end

  // Records of one cycle take consecutive entries from the tail, so each bank
  // takes at most one of them, the record whose rank is the bank's distance
  // from the tail. The selects and write enables are decoded from the tail
  // and the count, which keeps the wide fan-out off the rank adders.
  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      int offset;
      offset             = (entry + QUEUE_DEPTH - int'(queue_tail)) % QUEUE_DEPTH;
      entry_write[entry] = offset < int'(arrived_count);
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2:0] distance;
      distance          = 3'((bank + QUEUE_DEPTH - int'(queue_tail)) % BANKS);
      bank_record[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (arrive[lane] && (3'(rank[lane]) == distance)) begin
          bank_record[bank] = bank_record[bank] | arriving[lane];
        end
      end
    end
  end

  // Every entry is clocked through its own gate on its write enable, so its
  // flops need no load multiplexer
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic    entry_clk;
    record_t record;

    tlpchk_clock_gate u_entry_gate (
      .clk         (log_clk),
      .enable      (entry_write[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      record <= bank_record[entry % BANKS];
    end

    assign queue[entry] = record;
  end

  // ==========================================================================
  // Write stage and error report
  // ==========================================================================

  assign log_full          = (log_write_pointer ^ log_read_pointer) == 9'h100;
  assign log_write_advance = queue_pop && !log_full;
  assign lost_events       = 3'(queue_pop && log_full);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_write_pointer <= '0;
    end else if (log_write_advance) begin
      log_write_pointer <= log_write_pointer + 9'd1;
    end
  end

  always_ff @(posedge log_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_lost  <= 1'b0;
    end else begin
      stage_valid <= queue_pop;
      stage_lost  <= queue_pop && log_full;
    end
  end

  tlpchk_clock_gate u_entry_gate_stage (
    .clk         (log_clk),
    .enable      (queue_pop),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_record <= queue[queue_head];
    stage_index  <= log_write_pointer[7:0];
  end

  assign err_valid = stage_valid;
  assign err_code  = stage_record.code;
  assign err_lane  = stage_record.lane;
  assign err_index = stage_index;
  assign err_lost  = stage_lost;

  // ==========================================================================
  // Log macros
  // ==========================================================================

  assign write_now = stage_valid && !stage_lost;
  assign info_word = {stage_record.timestamp,
                      5'd0,
                      stage_record.prefix,
                      stage_record.lane,
                      stage_record.code};

  tlpchk_sram_256x128 u_log_header (
    .clk        (log_clk),
    .ce         (write_now || read_issue),
    .we         (write_now),
    .addr       (write_now ? stage_index : read_entry_held),
    .write_data (stage_record.header),
    .read_data  (header_read)
  );

  tlpchk_sram_256x32 u_log_info (
    .clk        (log_clk),
    .ce         (write_now || read_issue),
    .we         (write_now),
    .addr       (write_now ? stage_index : read_entry_held),
    .write_data (info_word),
    .read_data  (info_read)
  );

  // ==========================================================================
  // Log reads
  // ==========================================================================

  // A read waits for a cycle without a record write, starting in the cycle
  // after the request.
  assign read_issue = read_pending && !write_now;

  always_ff @(posedge clk) begin
    if (!rst_n || read_cancel) begin
      read_pending <= 1'b0;
      read_issued  <= 1'b0;
      read_done    <= 1'b0;
    end else begin
      read_issued <= read_issue;
      read_done   <= read_issued;
      if (read_valid) begin
        read_pending <= 1'b1;
      end else if (read_issue) begin
        read_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      read_entry_held <= read_entry;
      read_word_held  <= read_word;
    end
  end

  // Take the macro output in the cycle after the read, before a write in that
  // cycle can change it.
  always_ff @(posedge log_clk) begin
    if (read_issued) begin
      case (read_word_held)
        3'd0:    read_data <= header_read[31:0];
        3'd1:    read_data <= header_read[63:32];
        3'd2:    read_data <= header_read[95:64];
        3'd3:    read_data <= header_read[127:96];
        default: read_data <= info_read;
      endcase
    end
  end

endmodule
