// ============================================================================
// tlpchk_window.sv
// Six beat entries, gather view and move to egress
// ============================================================================

module tlpchk_window import tlpchk_pkg::*; (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Beat load
  input  logic                                load_valid,
  input  logic [BEAT_DWS*32-1:0]              load_data,
  input  logic [SEQ_BITS-1:0]                 load_seq,
  input  logic                                load_index,
  input  logic                                discard,
  output logic                                room,

  // Gather view of the oldest beat not yet gathered
  input  logic                                view_index,
  input  logic                                gather_done,
  output logic [VIEW_DWS*32-1:0]              view,
  output logic [VIEW_DWS-1:0]                 view_header,
  output logic [2:0]                          ungathered,

  // Move to egress capture
  output logic                                move_valid,
  output logic [BEAT_DWS*32-1:0]              move_data,
  output logic [SEQ_BITS-1:0]                 move_seq,
  output logic                                move_index,
  input  logic                                move_ready,

  output logic                                busy
);

  // The entry decision does not count a moving beat's entry free in the
  // cycle of the move, so the window holds six entries
  localparam int ENTRIES     = WINDOW_BEATS;
  localparam int GROUP_BITS  = 32;
  localparam int BEAT_GROUPS = BEAT_DWS * 32 / GROUP_BITS;
  localparam int NEXT_GROUPS = LOOK_DWS * 32 / GROUP_BITS;

  logic [BEAT_DWS*32-1:0]      entry_data   [ENTRIES];
  logic [BEAT_DWS-1:0]         entry_header [ENTRIES];
  logic [SEQ_BITS-1:0]         entry_seq    [ENTRIES];
  logic                        entry_index  [ENTRIES];
  logic [BEAT_DWS-1:0]         load_header;

  // Ring state
  logic [2:0]                  held;
  logic [2:0]                  held_next;
  logic [2:0]                  ungathered_next;
  logic                        move_fire;

  // One-hot pointers
  logic [ENTRIES-1:0]          head;
  logic [ENTRIES-1:0]          gather;
  logic [ENTRIES-1:0]          tail;
  logic [ENTRIES-1:0]          head_next;
  logic [ENTRIES-1:0]          gather_next;
  logic [ENTRIES-1:0]          next_after_gather;
  logic [ENTRIES-1:0]          tail_back;
  logic [ENTRIES-1:0]          load_entry;

  logic [BEAT_DWS*32-1:0]      gather_data;
  logic [BEAT_DWS-1:0]         gather_header;
  logic [LOOK_DWS*32-1:0]      next_data;
  logic [LOOK_DWS-1:0]         next_header;

  // ==========================================================================
  // Ring
  // ==========================================================================

  assign move_valid = (held != ungathered) || gather_done;
  assign move_fire  = move_valid && move_ready;

  // An entry whose beat is discarded this cycle takes a load in the same
  // cycle. An entry whose beat moves is counted free only from the next
  // cycle, which keeps the gather and egress off the entry decision.
  assign room = (held != 3'(ENTRIES)) || discard;

  assign held_next       = held + 3'(load_valid) - 3'(discard) - 3'(move_fire);
  assign ungathered_next = ungathered + 3'(load_valid) - 3'(discard) - 3'(gather_done);

  // The discarded beat 0 is always the newest entry, and a new beat 0 loaded
  // in the same cycle takes its place
  assign tail_back   = {tail[0], tail[ENTRIES-1:1]};
  assign load_entry  = discard ? tail_back : tail;
  assign head_next   = move_fire ? {head[ENTRIES-2:0], head[ENTRIES-1]} : head;
  assign gather_next = gather_done ? {gather[ENTRIES-2:0], gather[ENTRIES-1]} : gather;

  assign next_after_gather = {gather_next[ENTRIES-2:0], gather_next[ENTRIES-1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held       <= '0;
      ungathered <= '0;
      head       <= ENTRIES'(1);
      gather     <= ENTRIES'(1);
      tail       <= ENTRIES'(1);
    end else begin
      held       <= held_next;
      ungathered <= ungathered_next;
      head       <= head_next;
      gather     <= gather_next;
      if (load_valid) begin
        tail <= {load_entry[ENTRIES-2:0], load_entry[ENTRIES-1]};
      end else if (discard) begin
        tail <= tail_back;
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  // The header flag marks a DW that is neither a NOP nor a prefix, so the
  // gather's prefix count needs no type compare
  always_comb begin
    for (int slot = 0; slot < BEAT_DWS; slot++) begin
      logic [7:0] kind;
      kind              = load_data[32*slot +: 8];
      load_header[slot] = (kind != 8'h00) && (kind[7:5] != 3'b100);
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                   entry_clk;
    logic [BEAT_DWS*32-1:0] data;
    logic [BEAT_DWS-1:0]    header;
    logic [SEQ_BITS-1:0]    seq;
    logic                   index;

    tlpchk_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load_valid && load_entry[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data   <= load_data;
      header <= load_header;
      seq    <= load_seq;
      index  <= load_index;
    end

    assign entry_data[entry]   = data;
    assign entry_header[entry] = header;
    assign entry_seq[entry]    = seq;
    assign entry_index[entry]  = index;
  end

  // ==========================================================================
  // Entry selects
  // ==========================================================================

  // Every group of 32 data bits reads its own copies of the one-hot selects,
  // which bounds the fanout of each select flop. The copies are kept apart
  // with keep, because synthesis merges equal flops otherwise. They have no
  // reset and follow pointers that are cleared in the first reset cycle.
  for (genvar group = 0; group < BEAT_GROUPS; group++) begin : g_beat
    localparam int LOW = group * GROUP_BITS;

    logic [ENTRIES-1:0]    move_select;
    logic [ENTRIES-1:0]    gather_select;
    logic [GROUP_BITS-1:0] move_part;
    logic [GROUP_BITS-1:0] gather_part;
    logic                  gather_flag;

    (* keep *)
    always_ff @(posedge clk) begin
      move_select   <= head_next;
      gather_select <= gather_next;
    end

    always_comb begin
      move_part   = '0;
      gather_part = '0;
      gather_flag = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        move_part   = move_part | ({GROUP_BITS{move_select[entry]}} & entry_data[entry][LOW +: GROUP_BITS]);
        gather_part = gather_part | ({GROUP_BITS{gather_select[entry]}} & entry_data[entry][LOW +: GROUP_BITS]);
        gather_flag = gather_flag | (gather_select[entry] && entry_header[entry][group]);
      end
    end

    assign move_data[LOW +: GROUP_BITS]   = move_part;
    assign gather_data[LOW +: GROUP_BITS] = gather_part;
    assign gather_header[group]           = gather_flag;
  end

  for (genvar group = 0; group < NEXT_GROUPS; group++) begin : g_next
    localparam int LOW = group * GROUP_BITS;

    logic [ENTRIES-1:0]    select;
    logic [GROUP_BITS-1:0] part;
    logic                  flag;

    (* keep *)
    always_ff @(posedge clk) begin
      select <= next_after_gather;
    end

    always_comb begin
      part = '0;
      flag = 1'b0;
      for (int entry = 0; entry < ENTRIES; entry++) begin
        part = part | ({GROUP_BITS{select[entry]}} & entry_data[entry][LOW +: GROUP_BITS]);
        flag = flag | (select[entry] && entry_header[entry][group]);
      end
    end

    assign next_data[LOW +: GROUP_BITS] = part;
    assign next_header[group]           = flag;
  end

  // Tag and index of the head beat
  always_comb begin
    move_seq   = '0;
    move_index = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      move_seq   = move_seq | ({SEQ_BITS{head[entry]}} & entry_seq[entry]);
      move_index = move_index | (head[entry] && entry_index[entry]);
    end
  end

  // ==========================================================================
  // Gather view
  // ==========================================================================

  // Beat 0 is followed by slots 0 to 7 of its beat 1 at view DWs 32 to 39.
  // Beat 1 ends at slot 26, and slots 0 to 7 of the next flit's beat 0 follow
  // at view DWs 27 to 34, so the link-layer slots never enter a record.
  always_comb begin
    view        = {next_data, gather_data};
    view_header = {next_header, gather_header};
    if (view_index) begin
      view[BEAT1_DWS*32 +: LOOK_DWS*32]  = next_data;
      view_header[BEAT1_DWS +: LOOK_DWS] = next_header;
    end
  end

  assign busy = (held != '0);

endmodule
