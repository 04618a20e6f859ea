// ============================================================================
// tlpchk_window.sv
// Four flit entries ahead of the extractor
// ============================================================================

module tlpchk_window import tlpchk_pkg::*; (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // Flit load
  input  logic                                load_valid,
  input  logic [FLIT_DWS*32-1:0]              load_data,
  input  logic [SEQ_BITS-1:0]                 load_seq,
  output logic [1:0]                          window_free,

  // Decode port, the oldest flit not yet decoded
  output logic                                decode_valid,
  output logic [TLP_DWS*32-1:0]               decode_data,
  output logic [SEQ_BITS-1:0]                 decode_seq,
  input  logic                                decode_take,

  // Gather port, the front flit and the start of the next one
  output logic                                front_open,
  output logic                                next_valid,
  output logic [(TLP_DWS+LOOK_DWS)*32-1:0]    view,
  output logic [TLP_DWS+LOOK_DWS-1:0]         view_header,
  output logic [SEQ_BITS-1:0]                 front_seq,
  input  logic                                front_gathered,

  // Flit move to egress capture
  output logic                                move_valid,
  output logic [FLIT_DWS*32-1:0]              move_data,
  output logic [SEQ_BITS-1:0]                 move_seq,
  input  logic                                move_ready,

  output logic                                busy
);

  localparam int INDEX_BITS    = $clog2(WINDOW_FLITS);
  localparam int COUNT_BITS    = INDEX_BITS + 1;
  localparam int GROUP_BITS    = 32;
  localparam int FRONT_GROUPS  = FLIT_DWS * 32 / GROUP_BITS;
  localparam int DECODE_GROUPS = (TLP_DWS * 32 + GROUP_BITS - 1) / GROUP_BITS;
  localparam int NEXT_GROUPS   = LOOK_DWS * 32 / GROUP_BITS;

  // The entries form a ring in flit order. A flit is written once, at the
  // tail, and the decode, gather and move ports select their entry from the
  // pointers, so the data never shifts between entries.
  logic [FLIT_DWS*32-1:0]        entry_data [WINDOW_FLITS];
  logic [SEQ_BITS-1:0]           entry_seq  [WINDOW_FLITS];
  logic [TLP_DWS-1:0]            entry_header [WINDOW_FLITS];
  logic [TLP_DWS-1:0]            load_header;

  // Ring state
  logic [COUNT_BITS-1:0]         count;
  logic [COUNT_BITS-1:0]         decoded;
  logic                          front_done;

  // Pointers as one-hot rings
  logic [WINDOW_FLITS-1:0]       head;
  logic [WINDOW_FLITS-1:0]       tail;
  logic [WINDOW_FLITS-1:0]       decode_index;
  logic [WINDOW_FLITS-1:0]       head_next;
  logic [WINDOW_FLITS-1:0]       decode_index_next;
  logic [COUNT_BITS-1:0]         count_next;
  logic [WINDOW_FLITS-1:0]       next_select_next;

  logic                          front_valid;
  logic                          front_leave;
  logic [COUNT_BITS-1:0]         free;

  logic [FLIT_DWS*32-1:0]        front_data;
  logic [LOOK_DWS*32-1:0]        next_data;
  logic [TLP_DWS-1:0]            front_header;
  logic [LOOK_DWS-1:0]           next_header;

  // ==========================================================================
  // Entry moves
  // ==========================================================================

  assign front_valid = (count != '0);
  assign move_valid  = front_valid && (front_done || front_gathered);
  assign front_leave = move_valid && move_ready;

  // The front entry counts as free for a load in the cycle that it leaves.
  // Only one load is taken a cycle, so the count saturates at 3.
  assign free        = COUNT_BITS'(WINDOW_FLITS) - count + COUNT_BITS'(front_leave);
  assign window_free = (free > COUNT_BITS'(3)) ? 2'd3 : free[1:0];

  assign head_next         = front_leave ? {head[WINDOW_FLITS-2:0], head[WINDOW_FLITS-1]} : head;
  assign decode_index_next = decode_take ? {decode_index[WINDOW_FLITS-2:0], decode_index[WINDOW_FLITS-1]} : decode_index;
  assign count_next        = count + COUNT_BITS'(load_valid) - COUNT_BITS'(front_leave);
  assign next_select_next  = {head_next[WINDOW_FLITS-2:0], head_next[WINDOW_FLITS-1]} & {WINDOW_FLITS{count_next > COUNT_BITS'(1)}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head         <= WINDOW_FLITS'(1);
      tail         <= WINDOW_FLITS'(1);
      decode_index <= WINDOW_FLITS'(1);
      count        <= '0;
      decoded      <= '0;
      front_done   <= 1'b0;
    end else begin
      head         <= head_next;
      decode_index <= decode_index_next;
      count        <= count_next;
      decoded      <= decoded + COUNT_BITS'(decode_take) - COUNT_BITS'(front_leave);
      if (load_valid) begin
        tail <= {tail[WINDOW_FLITS-2:0], tail[WINDOW_FLITS-1]};
      end
      if (front_leave) begin
        front_done <= 1'b0;
      end else if (front_gathered) begin
        front_done <= 1'b1;
      end
    end
  end

  // A DW is a header DW when it is neither a NOP nor a prefix. The flag is
  // kept with the entry, so the gather's prefix count needs no type compare.
  always_comb begin
    for (int dw = 0; dw < TLP_DWS; dw++) begin
      logic [7:0] kind;
      kind             = load_data[32*dw +: 8];
      load_header[dw] = (kind != 8'h00) && (kind[7:5] != 3'b100);
    end
  end

  // Each entry is clocked through its own gate on its load, so its flops
  // need no load multiplexer
  for (genvar entry = 0; entry < WINDOW_FLITS; entry++) begin : g_entry
    logic                   entry_clk;
    logic [FLIT_DWS*32-1:0] data;
    logic [SEQ_BITS-1:0]    seq;
    logic [TLP_DWS-1:0]     header;

    tlpchk_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load_valid && tail[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data   <= load_data;
      seq    <= load_seq;
      header <= load_header;
    end

    assign entry_data[entry]   = data;
    assign entry_seq[entry]    = seq;
    assign entry_header[entry] = header;
  end

  // ==========================================================================
  // Entry selects
  // ==========================================================================

  // Every group of 32 data bits reads its own copy of the one-hot select,
  // which bounds the fanout of each select flop. The copies are kept apart
  // with keep, because synthesis merges equal flops otherwise.
  //
  // The copies have no reset, so that the reset port does not reach their
  // spread-out input nets. They follow pointers that are cleared in the
  // first reset cycle.
  for (genvar group = 0; group < FRONT_GROUPS; group++) begin : g_front
    localparam int LOW = group * GROUP_BITS;

    logic [WINDOW_FLITS-1:0] select;
    logic [GROUP_BITS-1:0]   part;

    (* keep *)
    always_ff @(posedge clk) begin
      select <= head_next;
    end

    always_comb begin
      part = '0;
      for (int entry = 0; entry < WINDOW_FLITS; entry++) begin
        part = part | ({GROUP_BITS{select[entry]}} & entry_data[entry][LOW +: GROUP_BITS]);
      end
    end

    assign front_data[LOW +: GROUP_BITS] = part;

    if (group < TLP_DWS) begin : g_flag
      logic flag;

      always_comb begin
        flag = 1'b0;
        for (int entry = 0; entry < WINDOW_FLITS; entry++) begin
          flag = flag | (select[entry] && entry_header[entry][group]);
        end
      end

      assign front_header[group] = flag;
    end
  end

  // The next flit reads as zero until it is loaded
  for (genvar group = 0; group < NEXT_GROUPS; group++) begin : g_next
    localparam int LOW = group * GROUP_BITS;

    logic [WINDOW_FLITS-1:0] select;
    logic [GROUP_BITS-1:0]   part;
    logic                    flag;

    (* keep *)
    always_ff @(posedge clk) begin
      select <= next_select_next;
    end

    always_comb begin
      part = '0;
      flag = 1'b0;
      for (int entry = 0; entry < WINDOW_FLITS; entry++) begin
        part = part | ({GROUP_BITS{select[entry]}} & entry_data[entry][LOW +: GROUP_BITS]);
        flag = flag | (select[entry] && entry_header[entry][group]);
      end
    end

    assign next_data[LOW +: GROUP_BITS] = part;
    assign next_header[group]           = flag;
  end

  for (genvar group = 0; group < DECODE_GROUPS; group++) begin : g_decode
    localparam int LOW   = group * GROUP_BITS;
    localparam int WIDTH = (TLP_DWS * 32 - LOW < GROUP_BITS) ? TLP_DWS * 32 - LOW : GROUP_BITS;

    logic [WINDOW_FLITS-1:0] select;
    logic [WIDTH-1:0]        part;

    (* keep *)
    always_ff @(posedge clk) begin
      select <= decode_index_next;
    end

    always_comb begin
      part = '0;
      for (int entry = 0; entry < WINDOW_FLITS; entry++) begin
        part = part | ({WIDTH{select[entry]}} & entry_data[entry][LOW +: WIDTH]);
      end
    end

    assign decode_data[LOW +: WIDTH] = part;
  end

  // Sequence tags
  always_comb begin
    front_seq  = '0;
    decode_seq = '0;
    for (int entry = 0; entry < WINDOW_FLITS; entry++) begin
      front_seq  = front_seq | ({SEQ_BITS{head[entry]}} & entry_seq[entry]);
      decode_seq = decode_seq | ({SEQ_BITS{decode_index[entry]}} & entry_seq[entry]);
    end
  end

  // ==========================================================================
  // Ports
  // ==========================================================================

  assign decode_valid = (decoded < count);

  assign front_open = front_valid && !front_done;
  assign next_valid = (count > COUNT_BITS'(1));
  assign view        = {next_data, front_data[TLP_DWS*32-1:0]};
  assign view_header = {next_header, front_header};

  assign move_data = front_data;
  assign move_seq  = front_seq;

  assign busy = front_valid;

endmodule
