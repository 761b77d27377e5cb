// =============================================================================
// pti_ahb_slave.sv  AHB-Lite slave with row staging buffer
// =============================================================================

module pti_ahb_slave (
  input  logic         fab_clk,
  input  logic         rst_n,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         xfer_start,
  output logic         xfer_write,
  output logic [15:0]  xfer_addr,
  output logic [127:0] xfer_wdata,
  input  logic         xfer_done,
  input  logic         xfer_error,
  input  logic [31:0]  xfer_rdata
);

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------

  // Bursts and protection are ignored. The pipe reset status comes with the
  // bridge result, because the bridge's view of the pipe side is valid only
  // from the second edge after a fabric reset, and an access in the first
  // cycle after that reset must not be refused.
  logic unused_inputs;
  assign unused_inputs = ^{ahb_htrans[0], ahb_hburst, ahb_hprot};

  logic        transfer;
  logic        format_ok;
  logic        in_trace;
  logic        in_mask;
  logic        in_shadow;
  logic        in_memory;
  logic        in_control;
  logic        in_counters;
  logic        in_log;
  logic        control_writable;
  logic        register_ok;
  logic        memory_ok;
  logic [15:0] row_addr;
  logic [1:0]  row_word;
  logic        row_last;
  logic [3:0]  row_needs;

  assign transfer  = ahb_hsel & ahb_htrans[1] & ahb_hready;
  assign format_ok = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);

  // Memory windows
  assign in_trace  = ~ahb_haddr[15];
  assign in_mask   = ahb_haddr[15:11] == 5'b10000;
  assign in_shadow = (ahb_haddr[15:12] == 4'h9) | (ahb_haddr[15:12] == 4'hA);
  assign in_memory = in_trace | in_mask | in_shadow;

  // Register windows, CTRL to INJECTED, counters and log
  assign in_control       = (ahb_haddr[15:8] == 8'hC0) & (ahb_haddr[7:2] < 6'd6);
  assign in_counters      = (ahb_haddr[15:8] == 8'hC1) & (ahb_haddr[7:2] < 6'd24);
  assign in_log           = ahb_haddr[15:9] == 7'b1100_001;
  assign control_writable = ahb_haddr[7:2] < 6'd3;

  assign register_ok = ahb_hwrite ? (in_control & control_writable)
                                  : (in_control | in_counters | in_log);
  assign memory_ok   = ahb_hwrite & in_memory;

  // Mask rows are 8 bytes, trace and shadow rows 16 bytes
  assign row_addr  = in_mask ? {ahb_haddr[15:3], 3'b000} : {ahb_haddr[15:4], 4'b0000};
  assign row_word  = in_mask ? {1'b0, ahb_haddr[2]} : ahb_haddr[3:2];
  assign row_last  = in_mask ? ahb_haddr[2] : (ahb_haddr[3:2] == 2'b11);
  assign row_needs = in_mask ? 4'b0001 : 4'b0111;

  // ---------------------------------------------------------------------------
  // Staging buffer
  // ---------------------------------------------------------------------------
  logic [15:0]  buffer_row;
  logic [3:0]   buffer_valid;
  logic [31:0]  buffer_word [4];
  logic         row_complete;
  logic         store_pending;
  logic [1:0]   store_word;

  assign row_complete = (buffer_row == row_addr) & ((buffer_valid & row_needs) == row_needs);

  // Valid bits follow the address phase. The word itself is written at the
  // end of its data phase, which is never later than the address phase of
  // the row's last word.
  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      buffer_valid  <= 4'b0000;
      store_pending <= 1'b0;
    end else begin
      store_pending <= 1'b0;
      if (transfer && format_ok && memory_ok) begin
        if (row_last) begin
          buffer_valid <= 4'b0000;
        end else if (buffer_row == row_addr) begin
          buffer_valid[row_word] <= 1'b1;
          store_pending          <= 1'b1;
        end else begin
          buffer_valid           <= 4'b0000;
          buffer_valid[row_word] <= 1'b1;
          store_pending          <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge fab_clk) begin
    if (transfer && format_ok && memory_ok && !row_last) begin
      buffer_row <= row_addr;
      store_word <= row_word;
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_word
    always_ff @(posedge fab_clk) begin
      if (store_pending && store_word == w) begin
        buffer_word[w] <= ahb_hwdata;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Transfer control
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    IDLE,
    START,
    WAIT,
    ERROR_1,
    ERROR_2
  } state_t;

  state_t      state;
  logic [1:0]  access_word;

  always_ff @(posedge fab_clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        START: begin
          state <= WAIT;
        end
        WAIT: begin
          if (xfer_done) begin
            state <= xfer_error ? ERROR_1 : IDLE;
          end
        end
        ERROR_1: begin
          state <= ERROR_2;
        end
        default: begin
          if (!transfer) begin
            state <= IDLE;
          end else if (!format_ok) begin
            state <= ERROR_1;
          end else if (memory_ok) begin
            state <= !row_last ? IDLE : row_complete ? START : ERROR_1;
          end else if (register_ok) begin
            state <= START;
          end else begin
            state <= ERROR_1;
          end
        end
      endcase
    end
  end

  // Access address and word, held from the address phase
  always_ff @(posedge fab_clk) begin
    if (transfer) begin
      xfer_write  <= ahb_hwrite;
      xfer_addr   <= memory_ok ? row_addr : ahb_haddr;
      access_word <= memory_ok ? row_word : 2'b00;
    end
  end

  // The last word and register write data come straight from the data phase
  assign xfer_start = state == START;

  for (genvar w = 0; w < 4; w++) begin : g_wdata
    assign xfer_wdata[32*w+31:32*w] = (access_word == w) ? ahb_hwdata : buffer_word[w];
  end

  // ---------------------------------------------------------------------------
  // Responder for the fabric reset
  // ---------------------------------------------------------------------------

  // These flip-flops have no reset. While the reset is asserted they answer
  // every transfer, and the one stalled when it began, with ERROR, and they
  // settle to idle two cycles after the bus goes idle.
  logic reset_error_1;
  logic reset_error_2;

  always_ff @(posedge fab_clk) begin
    reset_error_1 <= ~rst_n & (transfer | (state == START) | (state == WAIT));
    reset_error_2 <= reset_error_1 | (~rst_n & (state == ERROR_1));
  end

  // ---------------------------------------------------------------------------
  // Response
  // ---------------------------------------------------------------------------
  logic ready;
  logic error;

  assign ready = (state == IDLE) | (state == ERROR_2);
  assign error = (state == ERROR_1) | (state == ERROR_2);

  assign ahb_hreadyout = ready & ~reset_error_1;
  assign ahb_hresp     = error | reset_error_1 | reset_error_2;
  assign ahb_hrdata    = xfer_rdata;

endmodule
