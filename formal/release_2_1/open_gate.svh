  // ===========================================================================
  // open_gate.svh  Open clock gate for the release 2.0 wrapper copy
  // ===========================================================================

  // Inserted into a copy of the release 2.0 wrapper for the RTL proof. The
  // gate is always open and clocks nothing, so release 2.0 keeps its function
  // and gains the key points of the release 2.1 gate.
  (* keep *) logic open_gated_clk;

  pti_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (1'b1),
    .scan_en   (pti_top.scan_en),
    .gated_clk (open_gated_clk)
  );
