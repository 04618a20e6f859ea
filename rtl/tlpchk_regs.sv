// ============================================================================
// tlpchk_regs.sv
// Control, status, counters and log read pointer
// ============================================================================

module tlpchk_regs import tlpchk_pkg::*; (
  input  logic             clk,
  input  logic             rst_n,

  // Access from the bridge
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [11:0]      access_address,
  input  logic [10:0]      access_wdata,
  output logic [31:0]      access_rdata,

  // Events
  input  logic [LANES-1:0] verdict_valid,
  input  logic [LANES-1:0] verdict_drop,
  input  logic [2:0]       lost_events,
  input  logic             frame_error,
  input  logic             overflow,
  input  logic [6:0]       backlog,

  // Log pointers
  input  logic [8:0]       log_write_pointer,
  input  logic             log_write_advance,
  output logic [8:0]       log_read_pointer,

  // Configuration and time
  output logic [4:0]       rule_enable,
  output logic [2:0]       mps,
  output logic [7:0]       tc_map,
  output logic [15:0]      timestamp
);

  // ==========================================================================
  // Register map, word offsets
  // ==========================================================================

  localparam logic [11:0] ID_WORD          = 12'h000;
  localparam logic [11:0] CTRL_WORD        = 12'h001;
  localparam logic [11:0] TC_MAP_WORD      = 12'h002;
  localparam logic [11:0] STATUS_WORD      = 12'h003;
  localparam logic [11:0] TLP_COUNT_WORD   = 12'h004;
  localparam logic [11:0] LOG_WR_WORD      = 12'h009;
  localparam logic [11:0] LOG_RD_WORD      = 12'h00A;
  localparam logic [11:0] TIMESTAMP_WORD   = 12'h00B;
  localparam logic [11:0] BACKLOG_WORD     = 12'h00C;

  localparam logic [31:0] ID_VALUE         = 32'h544C_5043;
  localparam logic [4:0]  RULE_ENABLE_INIT = 5'h1F;
  localparam logic [2:0]  MPS_INIT         = 3'd0;
  localparam logic [7:0]  TC_MAP_INIT      = 8'h01;

  // Counters in map order: TLP, DROP, LOST, FRAME_ERR, OVERFLOW
  localparam int COUNTERS = 5;

  function automatic logic [2:0] count_ones(input logic [LANES-1:0] bits);
    logic [2:0] total;
    total = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total = total + 3'(bits[lane]);
    end
    return total;
  endfunction

  logic        write_ctrl;
  logic        write_tc_map;
  logic        write_status;
  logic        write_log_rd;
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0][2:0]  counter_increment;
  logic [COUNTERS-1:0]       counter_clear;
  logic        overflow_seen;
  logic        frame_error_seen;
  logic        lost_seen;
  logic        log_full;
  logic        log_nonempty;
  logic [8:0]  log_write_next;
  logic [8:0]  log_distance;

  // ==========================================================================
  // Write decode
  // ==========================================================================

  assign write_ctrl   = access_valid && access_write && (access_address == CTRL_WORD);
  assign write_tc_map = access_valid && access_write && (access_address == TC_MAP_WORD);
  assign write_status = access_valid && access_write && (access_address == STATUS_WORD);
  assign write_log_rd = access_valid && access_write && (access_address == LOG_RD_WORD);

  // ==========================================================================
  // Configuration
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rule_enable <= RULE_ENABLE_INIT;
      mps         <= MPS_INIT;
      tc_map      <= TC_MAP_INIT;
    end else begin
      if (write_ctrl) begin
        rule_enable <= access_wdata[4:0];
        mps         <= access_wdata[10:8];
      end
      if (write_tc_map) begin
        tc_map <= access_wdata[7:0];
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // Events are registered before the adders, so an event counts one cycle
  // after it is seen, and the 32-bit carry does not follow the lane counts.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int index = 0; index < COUNTERS; index++) begin
        counter_increment[index] <= '0;
      end
    end else begin
      counter_increment[0] <= count_ones(verdict_valid);
      counter_increment[1] <= count_ones(verdict_valid & verdict_drop);
      counter_increment[2] <= lost_events;
      counter_increment[3] <= 3'(frame_error);
      counter_increment[4] <= 3'(overflow);
    end
  end

  // A clear in the same cycle as an increment leaves the increment
  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n) begin
        counter[index] <= '0;
      end else if (counter_clear[index]) begin
        counter[index] <= 32'(counter_increment[index]);
      end else begin
        counter[index] <= counter[index] + 32'(counter_increment[index]);
      end
    end
  end

  always_comb begin
    for (int index = 0; index < COUNTERS; index++) begin
      counter_clear[index] = access_valid
                          && access_write
                          && (access_address == TLP_COUNT_WORD + 12'(index));
    end
  end

  // ==========================================================================
  // Status
  // ==========================================================================

  // Sticky bits, an event wins over a write of 1 in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen    <= 1'b0;
      frame_error_seen <= 1'b0;
      lost_seen        <= 1'b0;
    end else begin
      overflow_seen    <= (overflow_seen && !(write_status && access_wdata[2]))
                       || overflow;
      frame_error_seen <= (frame_error_seen && !(write_status && access_wdata[3]))
                       || frame_error;
      lost_seen        <= (lost_seen && !(write_status && access_wdata[4]))
                       || (lost_events != 3'd0);
    end
  end

  assign log_full     = (log_write_pointer ^ log_read_pointer) == 9'h100;
  assign log_nonempty = log_write_pointer != log_read_pointer;

  // ==========================================================================
  // Log read pointer
  // ==========================================================================

  // The limit is checked against LOG_WR after this cycle's advance, so a
  // record stored in the same cycle cannot take the log past 256 entries.
  assign log_write_next = log_write_pointer + 9'(log_write_advance);
  assign log_distance   = log_write_next - access_wdata[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_read_pointer <= '0;
    end else if (write_log_rd && (log_distance <= 9'd256)) begin
      log_read_pointer <= access_wdata[8:0];
    end
  end

  // ==========================================================================
  // Timestamp
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timestamp <= '0;
    end else begin
      timestamp <= timestamp + 16'd1;
    end
  end

  // ==========================================================================
  // Read
  // ==========================================================================

  always_comb begin
    access_rdata = '0;
    case (access_address)
      ID_WORD:        access_rdata = ID_VALUE;
      CTRL_WORD:      access_rdata = {21'd0, mps, 3'd0, rule_enable};
      TC_MAP_WORD:    access_rdata = {24'd0, tc_map};
      STATUS_WORD:    access_rdata = {27'd0, lost_seen, frame_error_seen, overflow_seen,
                                      log_nonempty, log_full};
      LOG_WR_WORD:    access_rdata = {23'd0, log_write_pointer};
      LOG_RD_WORD:    access_rdata = {23'd0, log_read_pointer};
      TIMESTAMP_WORD: access_rdata = {16'd0, timestamp};
      BACKLOG_WORD:   access_rdata = {25'd0, backlog};
      default: begin
        for (int index = 0; index < COUNTERS; index++) begin
          if (access_address == TLP_COUNT_WORD + 12'(index)) begin
            access_rdata = counter[index];
          end
        end
      end
    endcase
  end

endmodule
