// =============================================================================
// capture_gates.sv  Capture clock gates of 4.0 against release 2.1
// =============================================================================

// Both releases of the capture unit on the same inputs, clock and test
// input included. pti_capture_in_2_1 is release 2.1's file under another
// module name, made by the run script.

module capture_gates (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,
  input  logic          dbg_valid,
  input  logic [3:0]    dbg_stage,
  input  logic [7:0]    dbg_entry,
  input  logic [1023:0] dbg_data,
  input  logic          capture_enable,
  input  logic          capture_clear,
  input  logic          expect_grant
);

  pti_capture_in_2_1 u_release_2_1 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .dbg_valid       (dbg_valid),
    .dbg_stage       (dbg_stage),
    .dbg_entry       (dbg_entry),
    .dbg_data        (dbg_data),
    .capture_enable  (capture_enable),
    .capture_clear   (capture_clear),
    .expect_valid    (),
    .expect_pending  (),
    .expect_addr     (),
    .expect_grant    (expect_grant),
    .buffer_write    (),
    .capture_data    (),
    .capture_drop    (),
    .stage_error_set (),
    .compare_valid   (),
    .compare_select  (),
    .compare_stage   (),
    .compare_entry   ()
  );

  pti_capture_in u_release_4_0 (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .dbg_valid       (dbg_valid),
    .dbg_stage       (dbg_stage),
    .dbg_entry       (dbg_entry),
    .dbg_data        (dbg_data),
    .capture_enable  (capture_enable),
    .capture_clear   (capture_clear),
    .expect_valid    (),
    .expect_pending  (),
    .expect_addr     (),
    .expect_grant    (expect_grant),
    .buffer_write    (),
    .capture_data    (),
    .capture_drop    (),
    .stage_error_set (),
    .compare_valid   (),
    .compare_select  (),
    .compare_stage   (),
    .compare_entry   ()
  );

  // ---------------------------------------------------------------------------
  // Gate pins
  // ---------------------------------------------------------------------------
  // Index 0 to 7 are the part gates, 8 is the tag gate
  logic       reference_enable;
  logic       reference_clk;
  logic [8:0] enable;
  logic [8:0] gated_clk;

  assign reference_enable = u_release_2_1.u_capture_gate.enable;
  assign reference_clk    = u_release_2_1.capture_clk;

  for (genvar part = 0; part < 8; part++) begin : g_part_pins
    assign enable[part]    = u_release_4_0.g_part[part].u_capture_gate.enable;
    assign gated_clk[part] = u_release_4_0.g_part[part].part_clk;
  end

  assign enable[8]    = u_release_4_0.u_tag_gate.enable;
  assign gated_clk[8] = u_release_4_0.tag_clk;

  // Each gate latch starts in a free state and takes its enable while the
  // clock is low, so the gated clocks are compared from the first falling
  // edge on
  logic clock_was_low = 1'b0;

  always_ff @(negedge clk) begin
    clock_was_low <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Properties
  // ---------------------------------------------------------------------------
  for (genvar gate = 0; gate < 9; gate++) begin : g_gate
    always_comb begin
      same_enable: assert (enable[gate] == reference_enable);
      if (clock_was_low) begin
        same_clock: assert (gated_clk[gate] == reference_clk);
      end
    end

    // Each gate passes a clock high phase and holds one back
    always_comb begin
      open_phase: cover (clock_was_low && clk && gated_clk[gate]);
      shut_phase: cover (clock_was_low && clk && !gated_clk[gate]);
    end
  end

endmodule
