// =============================================================================
// pti_store_ctrl.sv  Trace store port arbiter and address fan-out
// =============================================================================
// Release 2.1: the clock gate enables of the trace and mask macros. Registers
// and function are those of the release unit.

module pti_store_ctrl (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       inject_valid,
  input  logic [7:0] inject_entry,

  input  logic       expect_valid,
  input  logic       expect_pending,
  input  logic [7:0] expect_addr,
  output logic       expect_grant,

  input  logic       load_valid,
  input  logic       load_mask,
  input  logic [2:0] load_slice,
  input  logic [7:0] load_addr,
  output logic       load_done,

  output logic [7:0] trace_ce,
  output logic       mask_ce,
  output logic       mem_we,
  output logic       trace_clock_enable,
  output logic       mask_clock_enable,
  output logic [7:0] mem_addr,

  output logic       read_valid,
  output logic [7:0] read_entry
);

  logic       inject_read;
  logic [7:0] inject_addr;
  logic       load_grant;
  logic [7:0] load_trace_ce;

  // ---------------------------------------------------------------------------
  // Inject address register, edge 2
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_read <= 1'b0;
    end else begin
      inject_read <= inject_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_valid) begin
      inject_addr <= inject_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Port grant: inject read, expected read, bridge load
  // ---------------------------------------------------------------------------
  // The expected address is not registered here. It reaches the macros in the
  // cycle of the request, so this mux sits on the one-cycle request path.
  assign expect_grant = expect_valid & ~inject_read;
  assign load_grant   = load_valid & ~inject_read & ~expect_valid;
  assign load_done    = load_grant;

  always_comb begin
    if (inject_read) begin
      mem_addr = inject_addr;
    end else if (expect_valid) begin
      mem_addr = expect_addr;
    end else begin
      mem_addr = load_addr;
    end
  end

  always_comb begin
    load_trace_ce = 8'd0;
    load_trace_ce[load_slice] = load_grant & ~load_mask;
  end

  assign trace_ce = {8{inject_read | expect_valid}} | load_trace_ce;
  assign mask_ce  = expect_grant | (load_grant & load_mask);
  assign mem_we   = load_grant;

  // ---------------------------------------------------------------------------
  // Macro clock gate enables
  // ---------------------------------------------------------------------------
  // Register outputs alone, so the enables stay off the expected-read path.
  // expect_pending covers expect_valid, and load_valid covers both load
  // grants and mem_we. The mask macro is never read for an injection.
  assign trace_clock_enable = inject_read | expect_pending | load_valid | ~rst_n;
  assign mask_clock_enable  = expect_pending | load_valid | ~rst_n;

  // ---------------------------------------------------------------------------
  // Inject read at the macros, edge 3
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= inject_read;
    end
  end

  always_ff @(posedge clk) begin
    if (inject_read) begin
      read_entry <= inject_addr;
    end
  end

endmodule
