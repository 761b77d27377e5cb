// =============================================================================
// pti_sram_256x128.sv  256x128 SRAM macro behind its own clock gate
// =============================================================================

module pti_sram_256x128 (
  input  logic         clk,
  input  logic         clock_enable,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic macro_clk;

  // The enable must cover every edge with ce or we high. In shift the gate
  // is open through its test input, so the macro pin stays clocked there.
  pti_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .scan_en   (scan_en),
    .gated_clk (macro_clk)
  );

  // The macro is not on a chain, so its enable is held low in scan mode
  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (macro_clk),
    .ce_in   (ce & ~scan_mode)
  );

endmodule
