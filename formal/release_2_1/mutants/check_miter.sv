// =============================================================================
// check_miter.sv  Release 2.1 slice, check and registers against a mutant
// =============================================================================

// A slice's mismatch bits go only to the check unit, whose outputs go only to
// the register file, so the slice reaches the block's ports only through its
// read data and the register file's outputs. The other seven slices are
// replaced by their mismatch bits, which are free inputs shared by both
// copies. Both copies power up in the same state and see the same inputs.
// The trace and mask macros are cut out, and their pins are inputs here.
// The gate enables of release 2.1 are macro pins driven by the store
// control, so they are inputs shared by both copies like the chip enables.
// They reach nothing but the gates in front of the cut-out macros, whose
// read data is free in every cycle, so any value of them is covered.

module check_miter #(
  parameter int CAPTURE_DEPTH = 4,
  parameter int RESET_CYCLES  = 1,
  parameter bit INVARIANTS    = 1,
  parameter bit SLICE_PORTS   = 0,
  parameter bit CHECK_PORTS   = 0,
  parameter bit STAGE_ERROR   = 0
) (
  input  logic                     clk,
  input  logic                     rst_n,

  input  logic                     trace_clock_enable,
  input  logic                     mask_clock_enable,
  input  logic                     mem_ce,
  input  logic                     mask_ce,
  input  logic                     mem_we,
  input  logic [7:0]               mem_addr,
  input  logic                     read_valid,
  input  logic [CAPTURE_DEPTH-1:0] buffer_write,
  input  logic [127:0]             capture_data,
  input  logic                     compare_valid,
  input  logic [CAPTURE_DEPTH-1:0] compare_select,
  input  logic [3:0]               compare_stage,
  input  logic [7:0]               compare_entry,
  input  logic [55:0]              other_slices_diff,
  input  logic                     capture_drop,
  input  logic                     inject_done,

  input  logic                     acc_valid,
  input  logic                     acc_write,
  input  logic [15:0]              acc_addr,
  input  logic [127:0]             acc_wdata,
  input  logic                     store_load_done,
  input  logic                     shadow_load_done,
  input  logic                     inflight,
  input  logic                     stage_error_set
);

  // Unit outputs, one element per copy
  logic [127:0]      read_data         [2];
  logic [7:0]        mismatch          [2];
  logic              acc_done          [2];
  logic [31:0]       acc_rdata         [2];
  logic              store_load_valid  [2];
  logic              store_load_mask   [2];
  logic [2:0]        store_load_slice  [2];
  logic [7:0]        store_load_addr   [2];
  logic              shadow_load_valid [2];
  logic              shadow_load_way   [2];
  logic [7:0]        shadow_load_index [2];
  logic              shadow_clear      [2];
  logic              armed             [2];
  logic              arm_start         [2];
  logic              stage_change      [2];
  logic [3:0]        stage             [2];
  logic [7:0]        test_base         [2];
  logic [4:0]        test_count        [2];
  logic              capture_enable    [2];
  logic              capture_clear     [2];
  logic              log_clear         [2];
  logic              counter_clear     [2];

  // Check unit outputs, inside the unit
  logic [11:0][31:0] check_count       [2];
  logic [11:0][31:0] mismatch_count    [2];
  logic [31:0]       drops             [2];
  logic [31:0]       injected          [2];
  logic              capture_overflow  [2];
  logic              log_overflow      [2];
  logic [4:0]        log_count         [2];
  logic [15:0][3:0]  log_stage         [2];
  logic [15:0][7:0]  log_entry         [2];
  logic [15:0][63:0] log_containers    [2];

  // ---------------------------------------------------------------------------
  // Reference copy
  // ---------------------------------------------------------------------------
  pti_trace_slice #(
    .CAPTURE_DEPTH  (CAPTURE_DEPTH)
  ) u_reference_slice (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .mem_clock_enable (trace_clock_enable),
    .mem_ce           (mem_ce),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (acc_wdata),
    .read_valid       (read_valid),
    .read_data        (read_data[0]),
    .buffer_write     (buffer_write),
    .capture_data     (capture_data),
    .compare_valid    (compare_valid),
    .compare_select   (compare_select),
    .mismatch         (mismatch[0])
  );

  pti_check u_reference_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .mask_clock_enable (mask_clock_enable),
    .mask_ce           (mask_ce),
    .mem_we            (mem_we),
    .mem_addr          (mem_addr),
    .mask_wdata        (acc_wdata[63:0]),
    .compare_valid     (compare_valid),
    .compare_stage     (compare_stage),
    .compare_entry     (compare_entry),
    .container_diff    ({mismatch[0], other_slices_diff}),
    .capture_drop      (capture_drop),
    .inject_done       (inject_done),
    .log_clear         (log_clear[0]),
    .counter_clear     (counter_clear[0]),
    .check_count       (check_count[0]),
    .mismatch_count    (mismatch_count[0]),
    .drops             (drops[0]),
    .injected          (injected[0]),
    .capture_overflow  (capture_overflow[0]),
    .log_overflow      (log_overflow[0]),
    .log_count         (log_count[0]),
    .log_stage         (log_stage[0]),
    .log_entry         (log_entry[0]),
    .log_containers    (log_containers[0])
  );

  // ---------------------------------------------------------------------------
  // Mutated copy, with the mutant slice in the place of slice 7
  // ---------------------------------------------------------------------------
  pti_trace_slice_mutant #(
    .CAPTURE_DEPTH  (CAPTURE_DEPTH)
  ) u_mutant_slice (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .mem_clock_enable (trace_clock_enable),
    .mem_ce           (mem_ce),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .mem_wdata        (acc_wdata),
    .read_valid       (read_valid),
    .read_data        (read_data[1]),
    .buffer_write     (buffer_write),
    .capture_data     (capture_data),
    .compare_valid    (compare_valid),
    .compare_select   (compare_select),
    .mismatch         (mismatch[1])
  );

  pti_check u_mutant_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .scan_en           (1'b0),
    .mask_clock_enable (mask_clock_enable),
    .mask_ce           (mask_ce),
    .mem_we            (mem_we),
    .mem_addr          (mem_addr),
    .mask_wdata        (acc_wdata[63:0]),
    .compare_valid     (compare_valid),
    .compare_stage     (compare_stage),
    .compare_entry     (compare_entry),
    .container_diff    ({mismatch[1], other_slices_diff}),
    .capture_drop      (capture_drop),
    .inject_done       (inject_done),
    .log_clear         (log_clear[1]),
    .counter_clear     (counter_clear[1]),
    .check_count       (check_count[1]),
    .mismatch_count    (mismatch_count[1]),
    .drops             (drops[1]),
    .injected          (injected[1]),
    .capture_overflow  (capture_overflow[1]),
    .log_overflow      (log_overflow[1]),
    .log_count         (log_count[1]),
    .log_stage         (log_stage[1]),
    .log_entry         (log_entry[1]),
    .log_containers    (log_containers[1])
  );

  // ---------------------------------------------------------------------------
  // Register files, copy 0 the reference
  // ---------------------------------------------------------------------------

  // The register file of release 1.1 adds the stage error flag. Its set input
  // comes from the capture unit, outside this unit, so both copies share it.
  for (genvar c = 0; c < 2; c++) begin : g_regs
    if (STAGE_ERROR) begin : g_file
      pti_regs #(
        .CAPTURE_DEPTH     (CAPTURE_DEPTH)
      ) u_regs (
        .clk               (clk),
        .rst_n             (rst_n),
        .acc_valid         (acc_valid),
        .acc_write         (acc_write),
        .acc_addr          (acc_addr),
        .acc_wdata         (acc_wdata[31:0]),
        .acc_done          (acc_done[c]),
        .acc_rdata         (acc_rdata[c]),
        .store_load_valid  (store_load_valid[c]),
        .store_load_mask   (store_load_mask[c]),
        .store_load_slice  (store_load_slice[c]),
        .store_load_addr   (store_load_addr[c]),
        .store_load_done   (store_load_done),
        .shadow_load_valid (shadow_load_valid[c]),
        .shadow_load_way   (shadow_load_way[c]),
        .shadow_load_index (shadow_load_index[c]),
        .shadow_load_done  (shadow_load_done),
        .shadow_clear      (shadow_clear[c]),
        .armed             (armed[c]),
        .arm_start         (arm_start[c]),
        .stage_change      (stage_change[c]),
        .stage             (stage[c]),
        .test_base         (test_base[c]),
        .test_count        (test_count[c]),
        .inflight          (inflight),
        .capture_enable    (capture_enable[c]),
        .capture_clear     (capture_clear[c]),
        .log_clear         (log_clear[c]),
        .counter_clear     (counter_clear[c]),
        .check_count       (check_count[c]),
        .mismatch_count    (mismatch_count[c]),
        .drops             (drops[c]),
        .injected          (injected[c]),
        .capture_overflow  (capture_overflow[c]),
        .stage_error_set   (stage_error_set),
        .log_overflow      (log_overflow[c]),
        .log_count         (log_count[c]),
        .log_stage         (log_stage[c]),
        .log_entry         (log_entry[c]),
        .log_containers    (log_containers[c])
      );
    end else begin : g_file
      pti_regs #(
        .CAPTURE_DEPTH     (CAPTURE_DEPTH)
      ) u_regs (
        .clk               (clk),
        .rst_n             (rst_n),
        .acc_valid         (acc_valid),
        .acc_write         (acc_write),
        .acc_addr          (acc_addr),
        .acc_wdata         (acc_wdata[31:0]),
        .acc_done          (acc_done[c]),
        .acc_rdata         (acc_rdata[c]),
        .store_load_valid  (store_load_valid[c]),
        .store_load_mask   (store_load_mask[c]),
        .store_load_slice  (store_load_slice[c]),
        .store_load_addr   (store_load_addr[c]),
        .store_load_done   (store_load_done),
        .shadow_load_valid (shadow_load_valid[c]),
        .shadow_load_way   (shadow_load_way[c]),
        .shadow_load_index (shadow_load_index[c]),
        .shadow_load_done  (shadow_load_done),
        .shadow_clear      (shadow_clear[c]),
        .armed             (armed[c]),
        .arm_start         (arm_start[c]),
        .stage_change      (stage_change[c]),
        .stage             (stage[c]),
        .test_base         (test_base[c]),
        .test_count        (test_count[c]),
        .inflight          (inflight),
        .capture_enable    (capture_enable[c]),
        .capture_clear     (capture_clear[c]),
        .log_clear         (log_clear[c]),
        .counter_clear     (counter_clear[c]),
        .check_count       (check_count[c]),
        .mismatch_count    (mismatch_count[c]),
        .drops             (drops[c]),
        .injected          (injected[c]),
        .capture_overflow  (capture_overflow[c]),
        .log_overflow      (log_overflow[c]),
        .log_count         (log_count[c]),
        .log_stage         (log_stage[c]),
        .log_entry         (log_entry[c]),
        .log_containers    (log_containers[c])
      );
    end
  end

  // ---------------------------------------------------------------------------
  // Reset and power-up
  // ---------------------------------------------------------------------------
  logic [3:0] cycle = 4'd0;

  always_ff @(posedge clk) begin
    if (cycle != 4'd15) begin
      cycle <= cycle + 4'd1;
    end
  end

  always_comb begin
    if (cycle < 4'(RESET_CYCLES)) begin
      assume (!rst_n);
    end
  end

  always_comb begin
    if (cycle == 4'd0) begin
      assume (read_data[0]                      == read_data[1]);
      assume (mismatch[0]                       == mismatch[1]);
      assume (u_reference_check.mask            == u_mutant_check.mask);
      assume (u_reference_check.masked_stage    == u_mutant_check.masked_stage);
      assume (u_reference_check.masked_entry    == u_mutant_check.masked_entry);
      assume (u_reference_check.masked_valid    == u_mutant_check.masked_valid);
      assume (u_reference_check.masked          == u_mutant_check.masked);
      assume (u_reference_check.result_stage    == u_mutant_check.result_stage);
      assume (u_reference_check.result_entry    == u_mutant_check.result_entry);
      assume (u_reference_check.result_valid    == u_mutant_check.result_valid);
      assume (check_count[0]                    == check_count[1]);
      assume (mismatch_count[0]                 == mismatch_count[1]);
      assume (drops[0]                          == drops[1]);
      assume (injected[0]                       == injected[1]);
      assume (capture_overflow[0]               == capture_overflow[1]);
      assume (log_overflow[0]                   == log_overflow[1]);
      assume (log_count[0]                      == log_count[1]);
      assume (log_stage[0]                      == log_stage[1]);
      assume (log_entry[0]                      == log_entry[1]);
      assume (log_containers[0]                 == log_containers[1]);
      assume (armed[0]                          == armed[1]);
      assume (stage[0]                          == stage[1]);
      assume (test_base[0]                      == test_base[1]);
      assume (test_count[0]                     == test_count[1]);
      assume (capture_enable[0]                 == capture_enable[1]);
    end
  end

  for (genvar i = 0; i < CAPTURE_DEPTH; i++) begin : g_power_up
    always_comb begin
      if (cycle == 4'd0) begin
        assume (u_reference_slice.buffer[i] == u_mutant_slice.buffer[i]);
      end
    end
  end

  if (STAGE_ERROR) begin : g_stage_error_power_up
    always_comb begin
      if (cycle == 4'd0) begin
        assume (g_regs[0].g_file.u_regs.stage_error == g_regs[1].g_file.u_regs.stage_error);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Trace and mask macros
  // ---------------------------------------------------------------------------
  always_comb begin
    assume (u_reference_slice.rdata      == u_mutant_slice.rdata);
    assume (u_reference_check.mask_rdata == u_mutant_check.mask_rdata);
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  always_comb begin
    assert (read_data[0]         == read_data[1]);
    assert (acc_done[0]          == acc_done[1]);
    assert (acc_rdata[0]         == acc_rdata[1]);
    assert (store_load_valid[0]  == store_load_valid[1]);
    assert (store_load_mask[0]   == store_load_mask[1]);
    assert (store_load_slice[0]  == store_load_slice[1]);
    assert (store_load_addr[0]   == store_load_addr[1]);
    assert (shadow_load_valid[0] == shadow_load_valid[1]);
    assert (shadow_load_way[0]   == shadow_load_way[1]);
    assert (shadow_load_index[0] == shadow_load_index[1]);
    assert (shadow_clear[0]      == shadow_clear[1]);
    assert (armed[0]             == armed[1]);
    assert (arm_start[0]         == arm_start[1]);
    assert (stage_change[0]      == stage_change[1]);
    assert (stage[0]             == stage[1]);
    assert (test_base[0]         == test_base[1]);
    assert (test_count[0]        == test_count[1]);
    assert (capture_enable[0]    == capture_enable[1]);
    assert (capture_clear[0]     == capture_clear[1]);
    assert (log_clear[0]         == log_clear[1]);
    assert (counter_clear[0]     == counter_clear[1]);
  end

  // The slice's own output, for the check at its own ports
  if (SLICE_PORTS) begin : g_slice_ports
    always_comb begin
      assert (mismatch[0] == mismatch[1]);
    end
  end

  // The check unit's outputs, for the check at the ports of slice and check
  if (CHECK_PORTS) begin : g_check_ports
    always_comb begin
      assert (check_count[0]      == check_count[1]);
      assert (mismatch_count[0]   == mismatch_count[1]);
      assert (drops[0]            == drops[1]);
      assert (injected[0]         == injected[1]);
      assert (capture_overflow[0] == capture_overflow[1]);
      assert (log_overflow[0]     == log_overflow[1]);
      assert (log_count[0]        == log_count[1]);
      assert (log_stage[0]        == log_stage[1]);
      assert (log_entry[0]        == log_entry[1]);
      assert (log_containers[0]   == log_containers[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // The mismatch bits, the masked containers and the log entries loaded
  // during a reset may differ, until the valid flag or the log count that
  // guards each of them is set.
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      assert (u_reference_check.mask         == u_mutant_check.mask);
      assert (u_reference_check.masked_stage == u_mutant_check.masked_stage);
      assert (u_reference_check.masked_entry == u_mutant_check.masked_entry);
      assert (u_reference_check.masked_valid == u_mutant_check.masked_valid);
      assert (u_reference_check.result_stage == u_mutant_check.result_stage);
      assert (u_reference_check.result_entry == u_mutant_check.result_entry);
      assert (u_reference_check.result_valid == u_mutant_check.result_valid);
      assert (check_count[0]                 == check_count[1]);
      assert (mismatch_count[0]              == mismatch_count[1]);
      assert (drops[0]                       == drops[1]);
      assert (injected[0]                    == injected[1]);
      assert (capture_overflow[0]            == capture_overflow[1]);
      assert (log_overflow[0]                == log_overflow[1]);
      assert (log_count[0]                   == log_count[1]);
      assert (log_stage[0]                   == log_stage[1]);
      assert (log_entry[0]                   == log_entry[1]);

      if (u_reference_check.masked_valid) begin
        assert (mismatch[0] == mismatch[1]);
      end

      if (u_reference_check.result_valid) begin
        assert (u_reference_check.masked == u_mutant_check.masked);
      end
    end

    for (genvar i = 0; i < CAPTURE_DEPTH; i++) begin : g_buffer
      always_comb begin
        assert (u_reference_slice.buffer[i] == u_mutant_slice.buffer[i]);
      end
    end

    for (genvar i = 0; i < 16; i++) begin : g_log
      always_comb begin
        if (5'(i) < log_count[0]) begin
          assert (log_containers[0][i] == log_containers[1][i]);
        end
      end
    end

    if (STAGE_ERROR) begin : g_stage_error
      always_comb begin
        assert (g_regs[0].g_file.u_regs.stage_error == g_regs[1].g_file.u_regs.stage_error);
      end
    end
  end

endmodule
