// =============================================================================
// pti_trace_slice.sv  One trace store slice with capture buffer
// =============================================================================
// Release 2.1: the trace macro's clock is gated by mem_clock_enable.

module pti_trace_slice #(
  parameter int CAPTURE_DEPTH = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_mode,
  input  logic                             scan_en,

  input  logic                             mem_clock_enable,
  input  logic                             mem_ce,
  input  logic                             mem_we,
  input  logic [7:0]                       mem_addr,
  input  logic [127:0]                     mem_wdata,

  input  logic                             read_valid,
  output logic [127:0]                     read_data,

  input  logic [CAPTURE_DEPTH-1:0]         buffer_write,
  input  logic [127:0]                     capture_data,
  input  logic                             compare_valid,
  input  logic [CAPTURE_DEPTH-1:0]         compare_select,
  output logic [7:0]                       mismatch
);

  logic [127:0] rdata;
  logic [127:0] buffer [CAPTURE_DEPTH];
  logic [127:0] captured;
  logic [7:0]   container_diff;
  logic         read_clk;

  // ---------------------------------------------------------------------------
  // Trace macro
  // ---------------------------------------------------------------------------
  pti_sram_256x128 u_sram (
    .clk          (clk),
    .clock_enable (mem_clock_enable),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .ce           (mem_ce),
    .we           (mem_we),
    .addr         (mem_addr),
    .wdata        (mem_wdata),
    .rdata        (rdata)
  );

  // ---------------------------------------------------------------------------
  // Local read register, edge 4
  // ---------------------------------------------------------------------------
  pti_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= rdata;
  end

  // ---------------------------------------------------------------------------
  // Capture buffer
  // ---------------------------------------------------------------------------
  for (genvar i = 0; i < CAPTURE_DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] entry_data;

    pti_clock_gate u_gate (
      .clk       (clk),
      .enable    (buffer_write[i] | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= capture_data;
    end

    assign buffer[i] = entry_data;
  end

  // ---------------------------------------------------------------------------
  // Container compare, registered in the cycle after the read
  // ---------------------------------------------------------------------------
  always_comb begin
    captured = '0;
    for (int i = 0; i < CAPTURE_DEPTH; i++) begin
      captured |= {128{compare_select[i]}} & buffer[i];
    end
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      container_diff[j] = |(captured[16*j +: 16] ^ rdata[16*j +: 16]);
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid) begin
      mismatch <= container_diff;
    end
  end

endmodule
