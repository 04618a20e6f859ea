// ============================================================================
// xcheck_tb.sv
// Unknown control outputs after reset, four-state
// ============================================================================

`timescale 1ps/1fs

module xcheck_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real LINK_HALF_PS   = 470.588;
  localparam real HOST_HALF_PS   = 1250.0;
  localparam int  RESET_CYCLES   = 10;
  localparam int  SETTLE_CYCLES  = 4;
  localparam int  WAIT_LIMIT     = 100;
  localparam int  REPORT_LIMIT   = 400;
  localparam int  IDLE_CYCLES    = 64;

  localparam logic [31:0] ADDR_ID         = 32'h000;
  localparam logic [31:0] ADDR_CTRL       = 32'h004;
  localparam logic [31:0] ADDR_STATUS     = 32'h00C;
  localparam logic [31:0] ADDR_DROP_COUNT = 32'h014;
  localparam logic [31:0] ADDR_LOG_WR     = 32'h024;
  localparam logic [31:0] ADDR_LOG        = 32'h2000;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam logic [127:0] MASK_BEAT0 = {128{1'b1}};
  localparam logic [127:0] MASK_BEAT1 = {20'h0, {108{1'b1}}};

  // ==========================================================================
  // Ports and design
  // ==========================================================================

  logic          link_clk      = 1'b0;
  logic          hclk          = 1'b0;
  logic          link_rst_n    = 1'b0;
  logic          hresetn       = 1'b0;

  logic          in_valid      = 1'b0;
  logic          in_flit_start = 1'b0;
  logic [1023:0] in_data       = '0;
  logic [127:0]  in_tlp_mask   = '0;

  logic          eg_valid;
  logic          eg_ready      = 1'b1;
  logic [1023:0] eg_data;
  logic [31:0]   eg_dw_valid;
  logic [31:0]   eg_sop;
  logic [31:0]   eg_eop;
  logic [31:0]   eg_drop;

  logic          err_valid;
  logic [4:0]    err_code;
  logic [2:0]    err_lane;
  logic [7:0]    err_index;
  logic          err_lost;

  logic          ahb_hsel      = 1'b0;
  logic [31:0]   ahb_haddr     = '0;
  logic [1:0]    ahb_htrans    = IDLE;
  logic          ahb_hwrite    = 1'b0;
  logic [2:0]    ahb_hsize     = 3'b010;
  logic [2:0]    ahb_hburst    = 3'b000;
  logic [3:0]    ahb_hprot     = 4'b0011;
  logic          ahb_hmastlock = 1'b0;
  logic          ahb_hready;
  logic [31:0]   ahb_hwdata    = '0;
  logic          ahb_hreadyout;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hresp;

  logic          scan_en       = 1'b0;
  logic [15:0]   scan_in       = '0;
  logic [15:0]   scan_out;

  // Single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  tlpchk dut (
    .link_clk      (link_clk),
    .link_rst_n    (link_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .in_valid      (in_valid),
    .in_flit_start (in_flit_start),
    .in_data       (in_data),
    .in_tlp_mask   (in_tlp_mask),
    .eg_valid      (eg_valid),
    .eg_ready      (eg_ready),
    .eg_data       (eg_data),
    .eg_dw_valid   (eg_dw_valid),
    .eg_sop        (eg_sop),
    .eg_eop        (eg_eop),
    .eg_drop       (eg_drop),
    .err_valid     (err_valid),
    .err_code      (err_code),
    .err_lane      (err_lane),
    .err_index     (err_index),
    .err_lost      (err_lost),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hmastlock (ahb_hmastlock),
    .ahb_hready    (ahb_hready),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(LINK_HALF_PS) link_clk = ~link_clk;
  always #(HOST_HALF_PS) hclk = ~hclk;

  // Cycles of each clock, counted from the edge that released its reset
  int link_cycle = -1;
  int host_cycle = -1;

  always @(posedge link_clk) link_cycle = link_rst_n ? link_cycle + 1 : -1;
  always @(posedge hclk) host_cycle = hresetn ? host_cycle + 1 : -1;

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Outputs are sampled at the falling edge of their own clock, half a cycle
  // after the flops that drive them have switched. The fields of egress and
  // of the error port are checked while their valid is high or unknown.
  localparam int OUTPUTS = 13;

  bit    link_checking = 1'b0;
  bit    host_checking = 1'b0;
  int    link_samples  = 0;
  int    host_samples  = 0;
  int    samples_bad   = 0;
  int    outputs_bad   = 0;
  bit    seen_bad [OUTPUTS];
  string first_name    = "";

  initial for (int index = 0; index < OUTPUTS; index++) seen_bad[index] = 1'b0;

  task automatic report_unknown(int index, string name, logic [31:0] value, string clock, int cycles);
    samples_bad++;
    if (seen_bad[index]) return;
    seen_bad[index] = 1'b1;
    outputs_bad++;
    if (first_name == "") first_name = name;
    if (cycles < 0) $display("UNKNOWN %-14s first at %t, in reset of %s, value %h", name, $realtime, clock, value);
    else $display("UNKNOWN %-14s first at %t, %s cycle %0d after its reset rose, value %h", name, $realtime, clock, cycles, value);
  endtask

  always @(negedge link_clk) begin
    if (link_checking) begin
      link_samples++;
      if ($isunknown(eg_valid)) report_unknown(0, "eg_valid", eg_valid, "link_clk", link_cycle);
      if ($isunknown(err_valid)) report_unknown(1, "err_valid", err_valid, "link_clk", link_cycle);
      if (eg_valid !== 1'b0) begin
        if ($isunknown(eg_dw_valid)) report_unknown(2, "eg_dw_valid", eg_dw_valid, "link_clk", link_cycle);
        if ($isunknown(eg_sop)) report_unknown(3, "eg_sop", eg_sop, "link_clk", link_cycle);
        if ($isunknown(eg_eop)) report_unknown(4, "eg_eop", eg_eop, "link_clk", link_cycle);
        if ($isunknown(eg_drop)) report_unknown(5, "eg_drop", eg_drop, "link_clk", link_cycle);
      end
      if (err_valid !== 1'b0) begin
        if ($isunknown(err_code)) report_unknown(6, "err_code", err_code, "link_clk", link_cycle);
        if ($isunknown(err_lane)) report_unknown(7, "err_lane", err_lane, "link_clk", link_cycle);
        if ($isunknown(err_index)) report_unknown(8, "err_index", err_index, "link_clk", link_cycle);
        if ($isunknown(err_lost)) report_unknown(9, "err_lost", err_lost, "link_clk", link_cycle);
      end
    end
  end

  // ahb_hrdata is checked in every cycle once hresetn has risen, and so in
  // every data phase
  always @(negedge hclk) begin
    if (host_checking) begin
      host_samples++;
      if ($isunknown(ahb_hreadyout)) report_unknown(10, "ahb_hreadyout", ahb_hreadyout, "hclk", host_cycle);
      if ($isunknown(ahb_hresp)) report_unknown(11, "ahb_hresp", ahb_hresp, "hclk", host_cycle);
      if (hresetn === 1'b1 && $isunknown(ahb_hrdata)) report_unknown(12, "ahb_hrdata", ahb_hrdata, "hclk", host_cycle);
    end
  end

  // Error reports seen
  int reports = 0;

  always @(negedge link_clk) if (link_checking && err_valid === 1'b1) reports++;

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  // Transfers are driven on falling hclk edges. A transfer that has not
  // completed after WAIT_LIMIT cycles stops the AHB sequence, so that an
  // unknown ahb_hreadyout cannot hang the run.
  int  transfers_issued = 0;
  int  transfers_done   = 0;
  bit  ahb_stuck        = 1'b0;

  task automatic transfer(bit write, logic [31:0] address, logic [31:0] wdata);
    int waits = 0;
    transfers_issued++;
    if (ahb_stuck) return;
    @(negedge hclk);
    ahb_hsel   <= 1'b1;
    ahb_htrans <= NONSEQ;
    ahb_haddr  <= address;
    ahb_hwrite <= write;
    ahb_hsize  <= 3'b010;
    @(negedge hclk);
    ahb_hsel   <= 1'b0;
    ahb_htrans <= IDLE;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= wdata;
    while (ahb_hreadyout !== 1'b1) begin
      @(negedge hclk);
      waits++;
      if (waits >= WAIT_LIMIT) begin
        $display("STUCK %s of %h not complete after %0d hclk cycles", write ? "write" : "read", address, waits);
        ahb_stuck = 1'b1;
        return;
      end
    end
    transfers_done++;
  endtask

  // ==========================================================================
  // Flits
  // ==========================================================================

  // 32-bit memory reads of one DW, address bits 11:2 zero. TC 1 is not
  // mapped by the reset value of TC_MAP, so those reads are dropped.
  logic [31:0] flit_dw [3][64];
  int          drops_sent = 0;

  function automatic void put_read(int flit, int position, int tc);
    flit_dw[flit][position]     = {8'h01, 8'h00, 3'(tc), 5'h00, 8'h03};
    flit_dw[flit][position + 1] = {8'(position), 8'hC3, 8'(flit), 8'h5A};
    flit_dw[flit][position + 2] = {8'h00, 8'h00, 8'(flit), 8'h80 | 8'(position)};
    if (tc == 1) drops_sent++;
  endfunction

  task automatic build_flits();
    for (int flit = 0; flit < 3; flit++) begin
      for (int dw = 0; dw < 59; dw++) flit_dw[flit][dw] = '0;
      for (int dw = 59; dw < 64; dw++) flit_dw[flit][dw] = {8'hD0, 8'(flit), 16'(dw)};
    end
    for (int tlp = 0; tlp < 6; tlp++) put_read(0, 3 * tlp, (tlp % 3 == 1) ? 0 : 1);
    put_read(1, 0, 1);
    put_read(1, 33, 1);
  endtask

  task automatic send_flits();
    for (int flit = 0; flit < 3; flit++) begin
      for (int beat = 0; beat < 2; beat++) begin
        @(negedge link_clk);
        in_valid      <= 1'b1;
        in_flit_start <= (beat == 0);
        in_tlp_mask   <= (beat == 0) ? MASK_BEAT0 : MASK_BEAT1;
        for (int dw = 0; dw < 32; dw++) in_data[32*dw +: 32] <= flit_dw[flit][32*beat + dw];
      end
    end
    @(negedge link_clk);
    in_valid      <= 1'b0;
    in_flit_start <= 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Both resets are held together from time zero. Checking starts once each
  // domain has seen SETTLE_CYCLES reset edges, so the outputs must already be
  // known while reset is still asserted.
  initial begin
    int waited;
    $timeformat(-12, 0, " ps", 0);
    build_flits();
    fork
      begin
        repeat (SETTLE_CYCLES) @(posedge link_clk);
        link_checking = 1'b1;
      end
      begin
        repeat (SETTLE_CYCLES) @(posedge hclk);
        host_checking = 1'b1;
      end
    join

    fork
      begin
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge link_clk);
        link_rst_n <= 1'b1;
      end
      begin
        repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge hclk);
        hresetn <= 1'b1;
      end
    join

    // Registers, from the first cycle after hresetn rose
    transfer(1'b0, ADDR_ID, '0);
    transfer(1'b0, ADDR_CTRL, '0);
    transfer(1'b0, ADDR_STATUS, '0);
    transfer(1'b1, ADDR_ID, 32'h0);
    transfer(1'b1, ADDR_CTRL, 32'h0000_021F);
    transfer(1'b1, ADDR_STATUS, 32'h0000_001C);
    transfer(1'b0, ADDR_CTRL, '0);
    transfer(1'b0, ADDR_ID, '0);

    // Dropped TLPs, then their counters and first log entry
    send_flits();
    waited = 0;
    while (reports < drops_sent && waited < REPORT_LIMIT) begin
      @(posedge link_clk);
      waited++;
    end
    transfer(1'b0, ADDR_STATUS, '0);
    transfer(1'b0, ADDR_DROP_COUNT, '0);
    transfer(1'b0, ADDR_LOG_WR, '0);
    for (int word = 0; word < 5; word++) transfer(1'b0, ADDR_LOG + 4 * word, '0);
    transfer(1'b1, ADDR_CTRL, 32'h0000_001F);
    transfer(1'b0, ADDR_CTRL, '0);

    repeat (IDLE_CYCLES) @(posedge hclk);
    @(negedge hclk);
    #1;

    $display("FIGURE xcheck_link_samples %0d", link_samples);
    $display("FIGURE xcheck_host_samples %0d", host_samples);
    $display("FIGURE xcheck_unknown_samples %0d", samples_bad);
    $display("FIGURE xcheck_unknown_outputs %0d", outputs_bad);
    $display("FIGURE xcheck_transfers_issued %0d", transfers_issued);
    $display("FIGURE xcheck_transfers_done %0d", transfers_done);
    $display("FIGURE xcheck_drops_sent %0d", drops_sent);
    $display("FIGURE xcheck_reports %0d", reports);
    if (first_name != "") $display("FIRST UNKNOWN %s", first_name);
    if (outputs_bad == 0 && link_samples > 0 && host_samples > 0 && transfers_done == transfers_issued
        && reports == drops_sent) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
