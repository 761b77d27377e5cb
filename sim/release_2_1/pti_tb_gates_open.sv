// =============================================================================
// pti_tb_gates_open.sv  Testbench with every macro clock gate forced open
// =============================================================================

`timescale 1ns / 1ps

module pti_tb_gates_open;

  pti_tb tb ();

  // ---------------------------------------------------------------------------
  // Forced gate enables
  // ---------------------------------------------------------------------------
  // Forced at time 0, before the first pipe_clk edge, so that each macro sees
  // every edge and the model's X after an edge without chip enable shows up
  // wherever a register would take it.
  initial begin
    force tb.dut.u_slice_0.u_sram.u_clock_gate.enable = 1'b1;
    force tb.dut.u_slice_1.u_sram.u_clock_gate.enable = 1'b1;
    force tb.dut.u_slice_2.u_sram.u_clock_gate.enable = 1'b1;
    force tb.dut.u_slice_3.u_sram.u_clock_gate.enable = 1'b1;
    force tb.dut.u_slice_4.u_sram.u_clock_gate.enable = 1'b1;
    force tb.dut.u_slice_5.u_sram.u_clock_gate.enable = 1'b1;
    force tb.dut.u_slice_6.u_sram.u_clock_gate.enable = 1'b1;
    force tb.dut.u_slice_7.u_sram.u_clock_gate.enable = 1'b1;
    force tb.dut.u_check.u_mask.u_clock_gate.enable   = 1'b1;
    force tb.dut.u_shadow.u_way0.u_clock_gate.enable  = 1'b1;
    force tb.dut.u_shadow.u_way1.u_clock_gate.enable  = 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Enables as the design forms them
  // ---------------------------------------------------------------------------
  // Rebuilt from the registers behind each enable, none of which is forced,
  // so that the edges at which a gate would have been shut can be counted.
  logic trace_enable;
  logic mask_enable;
  logic way_enable;

  assign trace_enable = tb.dut.u_store.inject_read | tb.dut.expect_pending
                      | tb.dut.store_load_valid | ~tb.dut.pipe_rst;
  assign mask_enable  = tb.dut.expect_pending | tb.dut.store_load_valid | ~tb.dut.pipe_rst;
  assign way_enable   = tb.dut.u_shadow.key_valid_1 | tb.dut.shadow_load_valid | ~tb.dut.pipe_rst;

  // ---------------------------------------------------------------------------
  // Macro clock pins
  // ---------------------------------------------------------------------------
  logic [10:0] macro_clk;
  logic [10:0] own_enable;

  assign macro_clk = {tb.dut.u_shadow.u_way1.macro_clk,
                      tb.dut.u_shadow.u_way0.macro_clk,
                      tb.dut.u_check.u_mask.macro_clk,
                      tb.dut.u_slice_7.u_sram.macro_clk,
                      tb.dut.u_slice_6.u_sram.macro_clk,
                      tb.dut.u_slice_5.u_sram.macro_clk,
                      tb.dut.u_slice_4.u_sram.macro_clk,
                      tb.dut.u_slice_3.u_sram.macro_clk,
                      tb.dut.u_slice_2.u_sram.macro_clk,
                      tb.dut.u_slice_1.u_sram.macro_clk,
                      tb.dut.u_slice_0.u_sram.macro_clk};

  assign own_enable = {way_enable, way_enable, mask_enable, {8{trace_enable}}};

  localparam string MACRO_NAME [11] = '{
    "u_slice_0.u_sram", "u_slice_1.u_sram", "u_slice_2.u_sram", "u_slice_3.u_sram",
    "u_slice_4.u_sram", "u_slice_5.u_sram", "u_slice_6.u_sram", "u_slice_7.u_sram",
    "u_check.u_mask", "u_shadow.u_way0", "u_shadow.u_way1"};

  // ---------------------------------------------------------------------------
  // Edge counts
  // ---------------------------------------------------------------------------
  longint pipe_edges = 0;
  longint macro_edges [11];
  longint shut_edges [11];

  initial begin
    foreach (macro_edges[i]) begin
      macro_edges[i] = 0;
      shut_edges[i]  = 0;
    end
  end

  always @(posedge tb.pipe_clk) begin
    pipe_edges++;
    foreach (shut_edges[i]) begin
      if (own_enable[i] !== 1'b1) shut_edges[i]++;
    end
  end

  for (genvar i = 0; i < 11; i++) begin : g_macro
    always @(posedge macro_clk[i]) begin
      macro_edges[i]++;
    end
  end

  // A macro passes when it saw every pipe_clk edge, among them edges at which
  // the design's own enable would have shut its gate
  final begin
    int open_macros;

    open_macros = 0;
    foreach (macro_edges[i]) begin
      $display("GATES OPEN %s: %0d of %0d pipe_clk edges at the macro clock pin, %0d with the design's enable low",
               MACRO_NAME[i], macro_edges[i], pipe_edges, shut_edges[i]);
      if (macro_edges[i] == pipe_edges && shut_edges[i] > 0) open_macros++;
    end
    if (open_macros == 11) begin
      $display("GATES OPEN PASS: 11 of 11 macro clocks open at every edge");
    end else begin
      $display("GATES OPEN FAIL: %0d of 11 macro clocks open at every edge", open_macros);
    end
  end

endmodule
