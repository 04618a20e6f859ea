// ============================================================================
// tlpchk_ahb_slave.sv
// AHB-Lite slave on hclk, one transfer at a time
// ============================================================================

module tlpchk_ahb_slave (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        host_reset_previous,
  input  logic        link_reset_seen_n,
  input  logic        link_fifo_reset_seen,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [13:2] ahb_haddr,
  input  logic        ahb_transfer,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [10:0] ahb_hwdata,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // Request FIFO, write side
  output logic        request_valid,
  output logic [11:0] request_address,
  output logic [10:0] request_wdata,
  output logic        request_write,
  output logic        request_size_error,
  output logic        request_epoch,
  input  logic        request_full,

  // Response FIFO, read side
  input  logic        response_valid,
  input  logic [31:0] response_data,
  input  logic        response_error,
  input  logic        response_epoch,
  output logic        response_ready
);

  typedef enum logic [2:0] {
    IDLE,
    PUSH,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  // The state keeps its encoding, so that its flops keep their names
  (* fsm_encoding = "none" *)
  state_t state;
  logic   epoch;
  logic   take;
  logic   response_current;

  // ==========================================================================
  // Reset epoch
  // ==========================================================================

  // The epoch is not reset by hresetn, because it must change at each hresetn
  // assertion so that a response to a request from before that reset is
  // recognised and discarded.
  always_ff @(posedge hclk) begin
    if (!link_reset_seen_n) begin
      epoch <= 1'b0;
    end else if (!hresetn && host_reset_previous) begin
      epoch <= !epoch;
    end
  end

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  assign take = ahb_hsel
             && ahb_hready
             && ahb_transfer
             && (state == IDLE || state == ERROR_SECOND);

  assign response_current = response_valid && (response_epoch == epoch);

  // Request fields, write data from the data phase
  assign request_valid = (state == PUSH) && link_reset_seen_n;
  assign request_wdata = ahb_hwdata;
  assign request_epoch = epoch;

  // Pop every response, current or stale
  assign response_ready = (state == WAIT);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      state              <= IDLE;
      ahb_hreadyout      <= 1'b1;
      ahb_hresp          <= 1'b0;
      ahb_hrdata         <= '0;
      request_address    <= '0;
      request_write      <= 1'b0;
      request_size_error <= 1'b0;
    end else begin
      case (state)
        IDLE,
        ERROR_SECOND: begin
          ahb_hresp <= 1'b0;
          state     <= IDLE;
          if (take) begin
            request_address    <= ahb_haddr;
            request_write      <= ahb_hwrite;
            request_size_error <= ahb_hwrite && (ahb_hsize != 3'd2);
            ahb_hreadyout      <= 1'b0;
            if (!link_reset_seen_n) begin
              state     <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state <= PUSH;
            end
          end
        end

        PUSH: begin
          if (!link_reset_seen_n) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (!request_full) begin
            state <= WAIT;
          end
        end

        // A response that is already here was served before the link side
        // saw a reset, so it wins over the reset seen in the same cycle
        WAIT: begin
          if (response_current && !response_error) begin
            state         <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hrdata    <= response_data;
          end else if (response_current || !link_reset_seen_n || link_fifo_reset_seen) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state         <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end

        default: begin
          state         <= IDLE;
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
        end
      endcase
    end
  end

endmodule
