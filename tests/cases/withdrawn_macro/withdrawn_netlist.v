// =============================================================================
// withdrawn_netlist.v  Gate netlist with the withdrawn SRAM shape
// =============================================================================

module withdrawn_netlist (clk, ce, we, addr, wdata, rdata);
  input clk;
  input ce;
  input we;
  input [7:0] addr;
  input [255:0] wdata;
  output [255:0] rdata;

  wire ce_buffered;

  BUFx2_ASAP7_75t_L u_ce_buffer (.A(ce), .Y(ce_buffered));

  fakeram7_256x256 u_macro (.rd_out(rdata), .addr_in(addr), .we_in(we), .wd_in(wdata), .clk(clk), .ce_in(ce_buffered));
endmodule
