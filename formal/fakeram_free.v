// =============================================================================
// fakeram_free.v  SRAM macros cut out, read data free
// =============================================================================

// Each instance reads a fresh free value in every cycle. The miters assume
// equal read data in both copies, which is sound because they also assert
// equal macro pins in every cycle.

module fakeram_256x128 (
  output [127:0] rd_out,
  input  [7:0]   addr_in,
  input          we_in,
  input  [127:0] wd_in,
  input          clk,
  input          ce_in
);
  assign rd_out = $anyseq;
endmodule

module fakeram_256x64 (
  output [63:0] rd_out,
  input  [7:0]  addr_in,
  input         we_in,
  input  [63:0] wd_in,
  input         clk,
  input         ce_in
);
  assign rd_out = $anyseq;
endmodule
