// ============================================================================
// tlpchk_async_fifo.sv
// Register-based FIFO between two unrelated clocks
// ============================================================================

module tlpchk_async_fifo #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 1
) (
  // Write side
  input  logic             write_clk,
  input  logic             write_hold,
  input  logic             write_clear,
  input  logic             write_valid,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,

  // Read side
  input  logic             read_clk,
  input  logic             read_hold,
  input  logic             read_clear,
  input  logic             read_ready,
  output logic             read_valid,
  output logic [WIDTH-1:0] read_data
);

  localparam int DEPTH        = 1 << ADDR_BITS;
  localparam int POINTER_BITS = ADDR_BITS + 1;

  typedef logic [POINTER_BITS-1:0] pointer_t;

  function automatic pointer_t binary_to_gray(input pointer_t binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic pointer_t gray_to_binary(input pointer_t gray);
    pointer_t binary;
    binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
    for (int index = POINTER_BITS - 2; index >= 0; index--) begin
      binary[index] = binary[index+1] ^ gray[index];
    end
    return binary;
  endfunction

  logic [WIDTH-1:0] storage [DEPTH];

  // Each pointer is held in Gray code only. A binary copy would repeat the
  // top Gray bit, and synthesis merges the two flops.
  pointer_t write_gray;
  pointer_t write_pointer;
  pointer_t write_gray_seen;
  pointer_t read_gray;
  pointer_t read_pointer;
  pointer_t read_gray_seen;

  // ==========================================================================
  // Write side
  // ==========================================================================

  tlpchk_sync #(
    .WIDTH (POINTER_BITS)
  ) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // Full when the pointers differ by the depth
  assign write_full = write_hold
                   || ((write_pointer ^ pointer_t'(DEPTH)) == gray_to_binary(read_gray_seen));

  logic     write_push;
  pointer_t write_pointer_next;

  assign write_push         = write_valid && !write_full;
  assign write_pointer      = gray_to_binary(write_gray);
  assign write_pointer_next = write_pointer + pointer_t'(1);

  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_gray <= '0;
    end else if (write_push) begin
      write_gray <= binary_to_gray(write_pointer_next);
    end
  end

  // Array without reset
  always_ff @(posedge write_clk) begin
    if (write_push) begin
      storage[write_pointer[ADDR_BITS-1:0]] <= write_data;
    end
  end

  // ==========================================================================
  // Read side
  // ==========================================================================

  tlpchk_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_seen)
  );

  // The entry under the read pointer was written before its pointer crossed,
  // so it is stable when read_valid is seen.
  assign read_valid = !read_hold && (read_gray != write_gray_seen);
  assign read_data  = storage[read_pointer[ADDR_BITS-1:0]];

  pointer_t read_pointer_next;

  assign read_pointer      = gray_to_binary(read_gray);
  assign read_pointer_next = read_pointer + pointer_t'(1);

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_gray <= '0;
    end else if (read_ready && read_valid) begin
      read_gray <= binary_to_gray(read_pointer_next);
    end
  end

endmodule
