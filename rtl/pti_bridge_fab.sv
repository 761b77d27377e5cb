// =============================================================================
// pti_bridge_fab.sv  Bridge fabric side, access to request handshake
// =============================================================================

module pti_bridge_fab (
  input  logic         fab_clk,
  input  logic         rst_n,
  input  logic         xfer_start,
  input  logic         xfer_write,
  input  logic [15:0]  xfer_addr,
  input  logic [127:0] xfer_wdata,
  output logic         xfer_done,
  output logic         xfer_error,
  output logic [31:0]  xfer_rdata,
  input  logic         pipe_ready_async,
  output logic         req,
  output logic         req_write,
  output logic [15:0]  req_addr,
  output logic [127:0] req_wdata,
  input  logic         ack,
  input  logic [31:0]  ack_rdata
);

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  // The pipe side's ready status resets to "not ready" and the acknowledge to
  // high, so no request starts before both have been seen from the pipe side.
  logic pipe_ready;
  logic ack_sync;

  pti_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_pipe_ready_sync (
    .clk   (fab_clk),
    .rst_n (rst_n),
    .d     (pipe_ready_async),
    .q     (pipe_ready)
  );

  pti_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (fab_clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // A request waits one cycle in SETTLE, so that a fabric reset that met the
  // access's first data cycle reaches the unit before the request rises. The
  // pipe side performs a request that is high for one fabric cycle at any
  // ratio of the clocks.
  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    PENDING = 2'd1,
    REQUEST = 2'd2,
    SETTLE  = 2'd3
  } state_t;

  state_t state;

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      req        <= 1'b0;
      xfer_done  <= 1'b0;
      xfer_error <= 1'b0;
    end else begin
      xfer_done  <= 1'b0;
      xfer_error <= 1'b0;
      case (state)
        IDLE: begin
          if (xfer_start) begin
            state <= SETTLE;
          end
        end
        // The master abandons a data phase at once when its reset falls, and
        // the synchronizer shows that reset here from the third edge after
        // the address phase at the latest. An access whose last write word
        // was never driven is so stopped before its request rises.
        SETTLE: begin
          state <= PENDING;
        end
        // The synchronizers show the pipe side from the second edge after a
        // fabric reset. The earliest access is decided at the fourth, because
        // the slave starts it one cycle after its address phase.
        PENDING: begin
          if (!pipe_ready) begin
            state      <= IDLE;
            xfer_done  <= 1'b1;
            xfer_error <= 1'b1;
          end else if (!ack_sync) begin
            state <= REQUEST;
            req   <= 1'b1;
          end
        end
        REQUEST: begin
          if (!pipe_ready) begin
            state      <= IDLE;
            req        <= 1'b0;
            xfer_done  <= 1'b1;
            xfer_error <= 1'b1;
          end else if (ack_sync) begin
            state     <= IDLE;
            req       <= 1'b0;
            xfer_done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Payload registers
  // ---------------------------------------------------------------------------

  // No reset, and loaded only in IDLE, so a fabric reset never changes the
  // payload while the pipe side may still sample it.
  always_ff @(posedge fab_clk) begin
    if (rst_n && state == IDLE && xfer_start) begin
      req_write <= xfer_write;
      req_addr  <= xfer_addr;
      req_wdata <= xfer_wdata;
    end
  end

  // Read data is stable from the acknowledge until the next request
  always_ff @(posedge fab_clk) begin
    if (rst_n && state == REQUEST && pipe_ready && ack_sync) begin
      xfer_rdata <= ack_rdata;
    end
  end

endmodule
