// ============================================================================
// tlpchk_control.sv
// Header log, registers and AHB bridge
// ============================================================================

module tlpchk_control import tlpchk_pkg::*; (
  input  logic                    link_clk,
  input  logic                    link_rst_n,
  input  logic                    hclk,
  input  logic                    hresetn,
  input  logic                    gate_reset,
  input  logic                    scan_en,

  // Verdicts
  input  logic [LANES-1:0]        verdict_valid,
  input  logic [LANES-1:0][5:0]   verdict_pos,
  input  logic [LANES-1:0]        verdict_drop,
  input  logic [LANES-1:0][4:0]   verdict_code,
  input  logic [LANES-1:0][2:0]   verdict_prefix,
  input  logic [LANES-1:0][127:0] verdict_header,

  // Data path events and status
  input  logic                    frame_error,
  input  logic                    overflow,
  input  logic [6:0]              backlog,
  output logic [2:0]              log_release,

  // Configuration
  output logic [4:0]              rule_enable,
  output logic [2:0]              mps,
  output logic [7:0]              tc_map,

  // Error reports
  output logic                    err_valid,
  output logic [4:0]              err_code,
  output logic [2:0]              err_lane,
  output logic [7:0]              err_index,
  output logic                    err_lost,

  // AHB-Lite slave
  // verilator lint_off UNUSEDSIGNAL
  // Only haddr[13:2], htrans[1] and hwdata[10:0] are used, because no
  // register holds a higher write bit, and burst, protection and lock have no
  // meaning for this slave.
  input  logic                    ahb_hsel,
  input  logic [31:0]             ahb_haddr,
  input  logic [1:0]              ahb_htrans,
  input  logic                    ahb_hwrite,
  input  logic [2:0]              ahb_hsize,
  input  logic [2:0]              ahb_hburst,
  input  logic [3:0]              ahb_hprot,
  input  logic                    ahb_hmastlock,
  input  logic                    ahb_hready,
  input  logic [31:0]             ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic                    ahb_hreadyout,
  output logic [31:0]             ahb_hrdata,
  output logic                    ahb_hresp
);

  // Request and response fields
  localparam int REQUEST_BITS  = 12 + 11 + 3;
  localparam int RESPONSE_BITS = 32 + 2;

  // Reset crossings
  logic                     link_reset_seen_n;
  logic                     link_reset_launch_n;
  logic                     host_reset_launch_n;
  logic                     host_reset_seen_n;

  // FIFO reset handshake, hclk side
  logic                     host_request;
  logic                     host_reset_previous;
  logic                     host_fifo_reset;
  logic                     host_fifo_reset_next;
  logic                     host_done;
  logic                     host_ack;
  logic                     host_hold;
  logic                     host_clear;
  logic                     link_ack_seen;

  // FIFO reset handshake, link_clk side
  logic                     link_request;
  logic                     link_both_reset;
  logic                     link_start;
  logic                     link_pending;
  logic                     link_fifo_reset;
  logic                     link_fifo_reset_next;
  logic                     link_cleared;
  logic                     link_done;
  logic                     link_hold;
  logic                     link_clear;
  logic                     host_ack_seen;

  logic                     slave_request_valid;
  logic [11:0]              slave_request_address;
  logic [10:0]              slave_request_wdata;
  logic                     slave_request_write;
  logic                     slave_request_size_error;
  logic                     slave_request_epoch;
  logic                     slave_request_full;
  logic                     slave_response_valid;
  logic [31:0]              slave_response_data;
  logic                     slave_response_error;
  logic                     slave_response_epoch;
  logic                     slave_response_ready;

  logic                     bridge_request_valid;
  logic [11:0]              bridge_request_address;
  logic [10:0]              bridge_request_wdata;
  logic                     bridge_request_write;
  logic                     bridge_request_size_error;
  logic                     bridge_request_epoch;
  logic                     bridge_request_ready;
  logic                     bridge_response_full;
  logic                     bridge_response_valid;
  logic [31:0]              bridge_response_data;
  logic                     bridge_response_error;
  logic                     bridge_response_epoch;

  logic                     access_valid;
  logic                     access_write;
  logic [11:0]              access_address;
  logic [10:0]              access_wdata;
  logic [31:0]              access_rdata;

  logic                     log_read_valid;
  logic [7:0]               log_read_entry;
  logic [2:0]               log_read_word;
  logic                     log_read_cancel;
  logic                     log_read_done;
  logic [31:0]              log_read_data;

  logic [8:0]               log_write_pointer;
  logic                     log_write_advance;
  logic [8:0]               log_read_pointer;
  logic [2:0]               lost_events;
  logic [15:0]              timestamp;

  // ==========================================================================
  // Reset crossings
  // ==========================================================================

  // Each reset is launched from a flop of its own clock, because the port's
  // input delay counts from the leaves' clock and leaves no time for the
  // crossing bound.
  always_ff @(posedge link_clk) begin
    link_reset_launch_n <= link_rst_n;
  end

  tlpchk_sync u_link_reset_sync (
    .clk (hclk),
    .d   (link_reset_launch_n),
    .q   (link_reset_seen_n)
  );

  always_ff @(posedge hclk) begin
    host_reset_launch_n <= hresetn;
  end

  tlpchk_sync u_host_reset_sync (
    .clk (link_clk),
    .d   (host_reset_launch_n),
    .q   (host_reset_seen_n)
  );

  // ==========================================================================
  // FIFO reset handshake
  // ==========================================================================

  // A pointer is cleared only while the other side holds, because a Gray
  // pointer that jumps under its synchronizer shows a phantom entry. Each
  // reset runs one four-phase exchange: link_fifo_reset rises once host_ack
  // is seen low, the hclk side clears and raises host_ack, the link side
  // clears and drops link_fifo_reset, and the hclk side leaves after that
  // fall once neither reset is seen.

  // Link side
  // link_fifo_reset stays up through a link reset and link_done blocks a
  // second exchange in a long hresetn. link_done has no reset of its own,
  // so a link reset holds it low.
  // While both resets are seen the side waits, with a new exchange pending,
  // for host_ack to be seen low. The exchange then starts from a known state
  // after a power-up reset, and no pointer moves before the hclk side acks.
  assign link_request    = !link_rst_n || !host_reset_seen_n;
  assign link_both_reset = !link_rst_n && !host_reset_seen_n;
  assign link_start   = link_request && !link_done && !link_fifo_reset;
  assign link_hold    = link_request || link_pending || link_fifo_reset;
  assign link_clear   = link_fifo_reset && host_ack_seen;

  assign link_fifo_reset_next = link_fifo_reset ? !(link_cleared && link_rst_n)
                                                : ((link_start || link_pending) && !host_ack_seen);

  tlpchk_sync u_host_ack_sync (
    .clk (link_clk),
    .d   (host_ack),
    .q   (host_ack_seen)
  );

  always_ff @(posedge link_clk) begin
    if (link_both_reset) begin
      link_pending    <= 1'b1;
      link_fifo_reset <= 1'b0;
      link_cleared    <= 1'b0;
      link_done       <= 1'b0;
    end else begin
      link_pending    <= (link_start || link_pending) && !link_fifo_reset && host_ack_seen;
      link_fifo_reset <= link_fifo_reset_next;
      link_cleared    <= link_fifo_reset && link_fifo_reset_next && (link_cleared || host_ack_seen);
      link_done       <= link_rst_n && link_request && (link_done || (link_fifo_reset && !link_fifo_reset_next));
    end
  end

  // hclk side
  // Only an exchange that ends after hresetn last fell lets this side leave.
  // A finished exchange is forgotten while the link side's FIFO reset is
  // seen, so a new exchange has to end first and a power-up value is cleared.
  assign host_request = !hresetn || !link_reset_seen_n;
  assign host_hold    = host_request || host_fifo_reset;
  assign host_clear   = link_ack_seen;

  assign host_fifo_reset_next = host_request || link_ack_seen || host_ack || (host_fifo_reset && !host_done);

  tlpchk_sync u_link_ack_sync (
    .clk (hclk),
    .d   (link_fifo_reset),
    .q   (link_ack_seen)
  );

  always_ff @(posedge hclk) begin
    host_reset_previous <= hresetn;
    host_fifo_reset     <= host_fifo_reset_next;
    host_ack            <= link_ack_seen;
    host_done           <= host_fifo_reset_next
                        && !(host_reset_previous && !hresetn)
                        && !link_ack_seen
                        && (host_done || host_ack);
  end

  // ==========================================================================
  // hclk side
  // ==========================================================================

  tlpchk_ahb_slave u_ahb_slave (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .host_reset_previous  (host_reset_previous),
    .link_reset_seen_n    (link_reset_seen_n),
    .link_fifo_reset_seen (link_ack_seen),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr[13:2]),
    .ahb_transfer         (ahb_htrans[1]),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hready           (ahb_hready),
    .ahb_hwdata           (ahb_hwdata[10:0]),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hresp            (ahb_hresp),
    .request_valid        (slave_request_valid),
    .request_address      (slave_request_address),
    .request_wdata        (slave_request_wdata),
    .request_write        (slave_request_write),
    .request_size_error   (slave_request_size_error),
    .request_epoch        (slave_request_epoch),
    .request_full         (slave_request_full),
    .response_valid       (slave_response_valid),
    .response_data        (slave_response_data),
    .response_error       (slave_response_error),
    .response_epoch       (slave_response_epoch),
    .response_ready       (slave_response_ready)
  );

  // ==========================================================================
  // Crossing FIFOs
  // ==========================================================================

  tlpchk_async_fifo #(
    .WIDTH     (REQUEST_BITS),
    .ADDR_BITS (1)
  ) u_request_fifo (
    .write_clk   (hclk),
    .write_hold  (host_hold),
    .write_clear (host_clear),
    .write_valid (slave_request_valid),
    .write_data  ({slave_request_epoch,
                   slave_request_size_error,
                   slave_request_write,
                   slave_request_address,
                   slave_request_wdata}),
    .write_full  (slave_request_full),
    .read_clk    (link_clk),
    .read_hold   (link_hold),
    .read_clear  (link_clear),
    .read_ready  (bridge_request_ready),
    .read_valid  (bridge_request_valid),
    .read_data   ({bridge_request_epoch,
                   bridge_request_size_error,
                   bridge_request_write,
                   bridge_request_address,
                   bridge_request_wdata})
  );

  // The hclk side starts to hold here one cycle after it first sees a link
  // reset, so a response that was sent before that reset is still taken.
  tlpchk_async_fifo #(
    .WIDTH     (RESPONSE_BITS),
    .ADDR_BITS (1)
  ) u_response_fifo (
    .write_clk   (link_clk),
    .write_hold  (link_hold),
    .write_clear (link_clear),
    .write_valid (bridge_response_valid),
    .write_data  ({bridge_response_epoch,
                   bridge_response_error,
                   bridge_response_data}),
    .write_full  (bridge_response_full),
    .read_clk    (hclk),
    .read_hold   (!hresetn || host_fifo_reset),
    .read_clear  (host_clear),
    .read_ready  (slave_response_ready),
    .read_valid  (slave_response_valid),
    .read_data   ({slave_response_epoch,
                   slave_response_error,
                   slave_response_data})
  );

  // ==========================================================================
  // link_clk side
  // ==========================================================================

  tlpchk_bridge u_bridge (
    .clk                (link_clk),
    .rst_n              (link_rst_n),
    .host_reset_seen_n  (host_reset_seen_n),
    .request_valid      (bridge_request_valid),
    .request_address    (bridge_request_address),
    .request_wdata      (bridge_request_wdata),
    .request_write      (bridge_request_write),
    .request_size_error (bridge_request_size_error),
    .request_epoch      (bridge_request_epoch),
    .request_ready      (bridge_request_ready),
    .response_full      (bridge_response_full),
    .response_valid     (bridge_response_valid),
    .response_data      (bridge_response_data),
    .response_error     (bridge_response_error),
    .response_epoch     (bridge_response_epoch),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .log_read_valid     (log_read_valid),
    .log_read_entry     (log_read_entry),
    .log_read_word      (log_read_word),
    .log_read_cancel    (log_read_cancel),
    .log_read_done      (log_read_done),
    .log_read_data      (log_read_data)
  );

  tlpchk_regs u_regs (
    .clk               (link_clk),
    .rst_n             (link_rst_n),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .verdict_valid     (verdict_valid),
    .verdict_drop      (verdict_drop),
    .lost_events       (lost_events),
    .frame_error       (frame_error),
    .overflow          (overflow),
    .backlog           (backlog),
    .log_write_pointer (log_write_pointer),
    .log_write_advance (log_write_advance),
    .log_read_pointer  (log_read_pointer),
    .rule_enable       (rule_enable),
    .mps               (mps),
    .tc_map            (tc_map),
    .timestamp         (timestamp)
  );

  tlpchk_log u_log (
    .clk               (link_clk),
    .rst_n             (link_rst_n),
    .gate_reset        (gate_reset),
    .scan_en           (scan_en),
    .verdict_valid     (verdict_valid),
    .verdict_pos       (verdict_pos),
    .verdict_drop      (verdict_drop),
    .verdict_code      (verdict_code),
    .verdict_prefix    (verdict_prefix),
    .verdict_header    (verdict_header),
    .timestamp         (timestamp),
    .log_read_pointer  (log_read_pointer),
    .log_write_pointer (log_write_pointer),
    .log_write_advance (log_write_advance),
    .lost_events       (lost_events),
    .log_release       (log_release),
    .err_valid         (err_valid),
    .err_code          (err_code),
    .err_lane          (err_lane),
    .err_index         (err_index),
    .err_lost          (err_lost),
    .read_valid        (log_read_valid),
    .read_entry        (log_read_entry),
    .read_word         (log_read_word),
    .read_cancel       (log_read_cancel),
    .read_done         (log_read_done),
    .read_data         (log_read_data)
  );

endmodule
