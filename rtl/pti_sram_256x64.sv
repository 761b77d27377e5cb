// =============================================================================
// pti_sram_256x64.sv  Wrapper of one 256x64 SRAM macro
// =============================================================================

module pti_sram_256x64 (
  input  logic         clk,
  input  logic         scan_mode,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  // The macro is not on a chain, so its enable is held low in scan mode
  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (ce & ~scan_mode)
  );

endmodule
