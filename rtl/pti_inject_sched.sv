// =============================================================================
// pti_inject_sched.sv  Injection scheduler of the trace injector
// =============================================================================

module pti_inject_sched (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ann_valid,
  input  logic       armed,
  input  logic       arm_start,
  input  logic       stage_change,
  input  logic [7:0] test_base,
  input  logic [4:0] test_count,
  output logic       inject_valid,
  output logic [7:0] inject_entry,
  output logic       inflight
);

  localparam logic [3:0] PACE_RELOAD    = 4'd15;
  localparam logic [3:0] HOLDOFF_CYCLES = 4'd9;
  localparam logic [7:0] TEST_STRIDE    = 8'd13;

  logic       announce;
  logic [3:0] pace;
  logic [3:0] holdoff;
  logic [4:0] test_index;
  logic       accept;
  logic [7:0] test_offset;
  logic       restart;
  logic       last_test;

  // ---------------------------------------------------------------------------
  // Announce register, edge 0
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      announce <= 1'b0;
    end else begin
      announce <= ann_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Acceptance, registered at edge 1
  // ---------------------------------------------------------------------------
  assign accept = announce & armed & (pace == 4'd0) & (holdoff == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_valid <= 1'b0;
    end else begin
      inject_valid <= accept;
    end
  end

  // Pacing counter, at most one acceptance in 16 cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace <= 4'd0;
    end else if (accept) begin
      pace <= PACE_RELOAD;
    end else if (pace != 4'd0) begin
      pace <= pace - 4'd1;
    end
  end

  // The pacing counter reads 15 down to 11 while the injection passes edges
  // 1 to 5, so it also tells whether one is in flight.
  assign inflight = pace[3] & (pace[2] | (pace[1] & pace[0]));

  // Stage hold-off, announcements sampled at the edge that changes the stage
  // and the eight after it are ignored
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 4'd0;
    end else if (stage_change) begin
      holdoff <= HOLDOFF_CYCLES;
    end else if (holdoff != 4'd0) begin
      holdoff <= holdoff - 4'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Test pointer
  // ---------------------------------------------------------------------------
  // The entry of an injection is formed at its acceptance (edge 1) from the
  // BASE, COUNT and pointer of that edge, so that a TESTS write acts at the
  // next injection. The offset register holds 13 times the pointer. A
  // pointer at or beyond COUNT restarts the list at test 0, and the pointer
  // returns to 0 after the last test of the list. The entry register holds
  // the accepted test's entry through cycle 1, as the request's entry
  // register.
  assign restart   = test_index >= test_count;
  assign last_test = (restart ? 5'd1 : test_index + 5'd1) >= test_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_index  <= 5'd0;
      test_offset <= 8'd0;
    end else if (arm_start || (accept && last_test)) begin
      test_index  <= 5'd0;
      test_offset <= 8'd0;
    end else if (accept && restart) begin
      test_index  <= 5'd1;
      test_offset <= TEST_STRIDE;
    end else if (accept) begin
      test_index  <= test_index + 5'd1;
      test_offset <= test_offset + TEST_STRIDE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_entry <= 8'd0;
    end else if (accept) begin
      inject_entry <= test_base + (restart ? 8'd0 : test_offset);
    end
  end

endmodule
