// =============================================================================
// pti_bridge_pipe.sv  Bridge pipe side, request to register access
// =============================================================================

module pti_bridge_pipe (
  input  logic         pipe_clk,
  input  logic         rst_n,
  input  logic         req,
  input  logic         req_write,
  input  logic [15:0]  req_addr,
  input  logic [127:0] req_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ready,
  output logic         acc_valid,
  output logic         acc_write,
  output logic [15:0]  acc_addr,
  output logic [127:0] acc_wdata,
  input  logic         acc_done,
  input  logic [31:0]  acc_rdata
);

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------

  // Both the synchronizer and the edge detector reset to 1, so a request that
  // is still high after a reset never starts an access.
  logic req_sync;
  logic req_seen;
  logic start;

  pti_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (pipe_clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      req_seen <= 1'b1;
    end else begin
      req_seen <= req_sync;
    end
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    IDLE,
    ACCESS,
    ACKED
  } state_t;

  state_t state;

  assign start = (state == IDLE) & req_sync & ~req_seen;

  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      state     <= IDLE;
      acc_valid <= 1'b0;
      ack       <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state     <= ACCESS;
            acc_valid <= 1'b1;
          end
        end
        // A request that falls before the access is done was abandoned by a
        // fabric reset, so the access is dropped here and never performed
        // after that reset ends.
        ACCESS: begin
          if (acc_done) begin
            state     <= ACKED;
            acc_valid <= 1'b0;
            ack       <= 1'b1;
          end else if (!req_sync) begin
            state     <= IDLE;
            acc_valid <= 1'b0;
          end
        end
        ACKED: begin
          if (!req_sync) begin
            state <= IDLE;
            ack   <= 1'b0;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Ready status
  // ---------------------------------------------------------------------------

  // Ready only once the request has been seen low after a reset, so that the
  // fabric side's next request is always a fresh rising edge here, whatever
  // the ratio of the clocks.
  always_ff @(posedge pipe_clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (!req_sync) begin
      ready <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Payload registers
  // ---------------------------------------------------------------------------

  // The fabric side holds its payload while the request is high, so it is
  // stable for two cycles when the synchronized request starts the access.
  always_ff @(posedge pipe_clk) begin
    if (start) begin
      acc_write <= req_write;
      acc_addr  <= req_addr;
      acc_wdata <= req_wdata;
    end
  end

  // Read data is held until the next access, which the fabric side starts
  // only after it has seen the acknowledge fall.
  always_ff @(posedge pipe_clk) begin
    if (state == ACCESS && acc_done) begin
      ack_rdata <= acc_rdata;
    end
  end

endmodule
