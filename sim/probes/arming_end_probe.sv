// =============================================================================
// arming_end_probe.sv  End of arming in the workload run
// =============================================================================

`timescale 1ns / 1ps

module arming_end_probe;

  localparam int LEAD_EDGES = 4;
  localparam int ANN_EVERY  = 1;

  realtime arming_end_ns;
  realtime stream_start_ns;
  longint  arming_end_edge;
  int      announce_edges;
  int      injections;
  int      lookups;
  bit      in_window = 1'b0;

  // ---------------------------------------------------------------------------
  // End of arming
  // ---------------------------------------------------------------------------
  // The workload sets the expected stage to -1 before its arm segment, and
  // wait_stage sets it to the stage once inj_stage shows it. The arming ends
  // twelve falling edges later, where pipe_cycles(12) returns. The start-up
  // writes 0 first, so the -1 is awaited after that write.
  initial begin
    wait (pti_tb.u_pipe.expected_stage == 0);
    wait (pti_tb.u_pipe.expected_stage == -1);
    wait (pti_tb.u_pipe.expected_stage >= 0);
    repeat (12) @(negedge pti_tb.pipe_clk);
    arming_end_ns   = $realtime;
    arming_end_edge = pti_tb.u_pipe.edge_num;
    in_window       = 1'b1;
    $display("LIGHT arming_end_ns %0.3f edge %0d", arming_end_ns, arming_end_edge);

    // The first lone injection is announced for the fourth rising edge after
    // the arming, so its edge confirms the one found above
    announce_edges = 0;
    do begin
      @(posedge pti_tb.pipe_clk);
      announce_edges++;
    end while (pti_tb.ann_valid !== 1'b1 && announce_edges < 1000);
    $display("LIGHT first_announcement_edges %0d expected %0d", announce_edges, LEAD_EDGES);
  end

  // ---------------------------------------------------------------------------
  // Stream start
  // ---------------------------------------------------------------------------
  // The bench takes stream_start_ns in the step that sets every slot empty
  initial begin
    wait (in_window);
    wait (pti_tb.u_pipe.ann_mode == ANN_EVERY);
    stream_start_ns = $realtime;
    in_window       = 1'b0;
    $display("LIGHT stream_start_ns %0.3f", stream_start_ns);
    $display("LIGHT window_ns %0.3f injections %0d lookups %0d", stream_start_ns - arming_end_ns,
             injections, lookups);
  end

  // ---------------------------------------------------------------------------
  // Traffic in the window
  // ---------------------------------------------------------------------------
  always @(posedge pti_tb.pipe_clk) begin
    if (in_window && pti_tb.inj_valid === 1'b1) injections++;
    if (in_window && pti_tb.shk_valid === 1'b1) lookups++;
  end

endmodule

bind pti_tb arming_end_probe probe ();
