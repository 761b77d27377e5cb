// =============================================================================
// payload_miter.sv  Release 2.1 pipe side ignores unused payload bits
// =============================================================================

// Two copies of the unmodified pipe side take the same bridge request, except
// that the second copy's payload has free values in the bits that
// payload_used_bits leaves out. Bridge, register file, store control and
// shadow table hold every path from the payload to the block's ports, and
// the payload otherwise reaches only the write data of the trace and mask
// macros, which is compared in the cycles that write it. Both copies power
// up in the same state. The shadow way macros are cut out. The macro clock
// gate enables of release 2.1 are compared with the other macro pins, and
// expect_pending, from the capture unit, is an input like expect_valid.

module payload_miter
  import pti_formal_pkg::*;
#(
  parameter int           CAPTURE_DEPTH = 4,
  parameter int           RESET_CYCLES  = 1,
  parameter bit           INVARIANTS    = 1,
  parameter logic [127:0] EXTRA_FREE    = '0,
  parameter bit           STAGE_ERROR   = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              req,
  input  logic              req_write,
  input  logic [15:0]       req_addr,
  input  logic [127:0]      req_wdata,
  input  logic [127:0]      unused_wdata,

  input  logic              inflight,
  input  logic [11:0][31:0] check_count,
  input  logic [11:0][31:0] mismatch_count,
  input  logic [31:0]       drops,
  input  logic [31:0]       injected,
  input  logic              capture_overflow,
  input  logic              stage_error_set,
  input  logic              log_overflow,
  input  logic [4:0]        log_count,
  input  logic [15:0][3:0]  log_stage,
  input  logic [15:0][7:0]  log_entry,
  input  logic [15:0][63:0] log_containers,

  input  logic              inject_valid,
  input  logic [7:0]        inject_entry,
  input  logic              expect_valid,
  input  logic              expect_pending,
  input  logic [7:0]        expect_addr,

  input  logic              shk_valid,
  input  logic [95:0]       shk_key
);

  logic [127:0] used;
  logic [127:0] payload [2];

  assign used       = payload_used_bits(req_addr) & ~EXTRA_FREE;
  assign payload[0] = req_wdata;
  assign payload[1] = (req_wdata & used) | (unused_wdata & ~used);

  // Outputs of the unit, one element per copy
  logic         ack                [2];
  logic [31:0]  ack_rdata          [2];
  logic         ready              [2];
  logic         armed              [2];
  logic         arm_start          [2];
  logic         stage_change       [2];
  logic [3:0]   stage              [2];
  logic [7:0]   test_base          [2];
  logic [4:0]   test_count         [2];
  logic         capture_enable     [2];
  logic         capture_clear      [2];
  logic         log_clear          [2];
  logic         counter_clear      [2];
  logic         expect_grant       [2];
  logic [7:0]   trace_ce           [2];
  logic         mask_ce            [2];
  logic         trace_clock_enable [2];
  logic         mask_clock_enable  [2];
  logic         mem_we             [2];
  logic [7:0]   mem_addr           [2];
  logic         read_valid         [2];
  logic [7:0]   read_entry         [2];
  logic         shr_valid          [2];
  logic         shr_hit            [2];
  logic [31:0]  shr_action         [2];

  // Nets inside the unit
  logic         acc_valid          [2];
  logic         acc_write          [2];
  logic [15:0]  acc_addr           [2];
  logic [127:0] acc_wdata          [2];
  logic         acc_done           [2];
  logic [31:0]  acc_rdata          [2];
  logic         store_load_valid   [2];
  logic         store_load_mask    [2];
  logic [2:0]   store_load_slice   [2];
  logic [7:0]   store_load_addr    [2];
  logic         store_load_done    [2];
  logic         shadow_load_valid  [2];
  logic         shadow_load_way    [2];
  logic [7:0]   shadow_load_index  [2];
  logic         shadow_load_done   [2];
  logic         shadow_clear       [2];

  // ---------------------------------------------------------------------------
  // Both copies
  // ---------------------------------------------------------------------------
  for (genvar c = 0; c < 2; c++) begin : g_copy
    pti_bridge_pipe u_bridge (
      .pipe_clk  (clk),
      .rst_n     (rst_n),
      .req       (req),
      .req_write (req_write),
      .req_addr  (req_addr),
      .req_wdata (payload[c]),
      .ack       (ack[c]),
      .ack_rdata (ack_rdata[c]),
      .ready     (ready[c]),
      .acc_valid (acc_valid[c]),
      .acc_write (acc_write[c]),
      .acc_addr  (acc_addr[c]),
      .acc_wdata (acc_wdata[c]),
      .acc_done  (acc_done[c]),
      .acc_rdata (acc_rdata[c])
    );

    // The register file of release 1.1 adds the stage error flag
    if (STAGE_ERROR) begin : g_regs
      pti_regs #(
        .CAPTURE_DEPTH     (CAPTURE_DEPTH)
      ) u_regs (
        .clk               (clk),
        .rst_n             (rst_n),
        .acc_valid         (acc_valid[c]),
        .acc_write         (acc_write[c]),
        .acc_addr          (acc_addr[c]),
        .acc_wdata         (acc_wdata[c][31:0]),
        .acc_done          (acc_done[c]),
        .acc_rdata         (acc_rdata[c]),
        .store_load_valid  (store_load_valid[c]),
        .store_load_mask   (store_load_mask[c]),
        .store_load_slice  (store_load_slice[c]),
        .store_load_addr   (store_load_addr[c]),
        .store_load_done   (store_load_done[c]),
        .shadow_load_valid (shadow_load_valid[c]),
        .shadow_load_way   (shadow_load_way[c]),
        .shadow_load_index (shadow_load_index[c]),
        .shadow_load_done  (shadow_load_done[c]),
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
        .check_count       (check_count),
        .mismatch_count    (mismatch_count),
        .drops             (drops),
        .injected          (injected),
        .capture_overflow  (capture_overflow),
        .stage_error_set   (stage_error_set),
        .log_overflow      (log_overflow),
        .log_count         (log_count),
        .log_stage         (log_stage),
        .log_entry         (log_entry),
        .log_containers    (log_containers)
      );
    end else begin : g_regs
      pti_regs #(
        .CAPTURE_DEPTH     (CAPTURE_DEPTH)
      ) u_regs (
        .clk               (clk),
        .rst_n             (rst_n),
        .acc_valid         (acc_valid[c]),
        .acc_write         (acc_write[c]),
        .acc_addr          (acc_addr[c]),
        .acc_wdata         (acc_wdata[c][31:0]),
        .acc_done          (acc_done[c]),
        .acc_rdata         (acc_rdata[c]),
        .store_load_valid  (store_load_valid[c]),
        .store_load_mask   (store_load_mask[c]),
        .store_load_slice  (store_load_slice[c]),
        .store_load_addr   (store_load_addr[c]),
        .store_load_done   (store_load_done[c]),
        .shadow_load_valid (shadow_load_valid[c]),
        .shadow_load_way   (shadow_load_way[c]),
        .shadow_load_index (shadow_load_index[c]),
        .shadow_load_done  (shadow_load_done[c]),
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
        .check_count       (check_count),
        .mismatch_count    (mismatch_count),
        .drops             (drops),
        .injected          (injected),
        .capture_overflow  (capture_overflow),
        .log_overflow      (log_overflow),
        .log_count         (log_count),
        .log_stage         (log_stage),
        .log_entry         (log_entry),
        .log_containers    (log_containers)
      );
    end

    pti_store_ctrl u_store (
      .clk                (clk),
      .rst_n              (rst_n),
      .inject_valid       (inject_valid),
      .inject_entry       (inject_entry),
      .expect_valid       (expect_valid),
      .expect_pending     (expect_pending),
      .expect_addr        (expect_addr),
      .expect_grant       (expect_grant[c]),
      .load_valid         (store_load_valid[c]),
      .load_mask          (store_load_mask[c]),
      .load_slice         (store_load_slice[c]),
      .load_addr          (store_load_addr[c]),
      .load_done          (store_load_done[c]),
      .trace_ce           (trace_ce[c]),
      .mask_ce            (mask_ce[c]),
      .mem_we             (mem_we[c]),
      .trace_clock_enable (trace_clock_enable[c]),
      .mask_clock_enable  (mask_clock_enable[c]),
      .mem_addr           (mem_addr[c]),
      .read_valid         (read_valid[c]),
      .read_entry         (read_entry[c])
    );

    pti_shadow u_shadow (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_mode   (1'b0),
      .scan_en     (1'b0),
      .shk_valid   (shk_valid),
      .shk_key     (shk_key),
      .shr_valid   (shr_valid[c]),
      .shr_hit     (shr_hit[c]),
      .shr_action  (shr_action[c]),
      .load_valid  (shadow_load_valid[c]),
      .load_way    (shadow_load_way[c]),
      .load_index  (shadow_load_index[c]),
      .load_data   (acc_wdata[c]),
      .load_done   (shadow_load_done[c]),
      .clear_valid (shadow_clear[c])
    );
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
      assume (g_copy[0].u_bridge.u_req_sync.meta == g_copy[1].u_bridge.u_req_sync.meta);
      assume (g_copy[0].u_bridge.u_req_sync.q    == g_copy[1].u_bridge.u_req_sync.q);
      assume (g_copy[0].u_bridge.req_seen        == g_copy[1].u_bridge.req_seen);
      assume (g_copy[0].u_bridge.state           == g_copy[1].u_bridge.state);
      assume (acc_valid[0]                       == acc_valid[1]);
      assume (ack[0]                             == ack[1]);
      assume (ready[0]                           == ready[1]);
      assume (acc_write[0]                       == acc_write[1]);
      assume (acc_addr[0]                        == acc_addr[1]);
      assume (acc_wdata[0]                       == acc_wdata[1]);
      assume (ack_rdata[0]                       == ack_rdata[1]);
      assume (armed[0]                           == armed[1]);
      assume (stage[0]                           == stage[1]);
      assume (test_base[0]                       == test_base[1]);
      assume (test_count[0]                      == test_count[1]);
      assume (capture_enable[0]                  == capture_enable[1]);
      assume (g_copy[0].u_store.inject_read      == g_copy[1].u_store.inject_read);
      assume (g_copy[0].u_store.inject_addr      == g_copy[1].u_store.inject_addr);
      assume (read_valid[0]                      == read_valid[1]);
      assume (read_entry[0]                      == read_entry[1]);
      assume (g_copy[0].u_shadow.key_valid_0     == g_copy[1].u_shadow.key_valid_0);
      assume (g_copy[0].u_shadow.key_0           == g_copy[1].u_shadow.key_0);
      assume (g_copy[0].u_shadow.key_valid_1     == g_copy[1].u_shadow.key_valid_1);
      assume (g_copy[0].u_shadow.key_1           == g_copy[1].u_shadow.key_1);
      assume (g_copy[0].u_shadow.index_1         == g_copy[1].u_shadow.index_1);
      assume (g_copy[0].u_shadow.entry_valid_0   == g_copy[1].u_shadow.entry_valid_0);
      assume (g_copy[0].u_shadow.entry_valid_1   == g_copy[1].u_shadow.entry_valid_1);
      assume (g_copy[0].u_shadow.key_valid_2     == g_copy[1].u_shadow.key_valid_2);
      assume (g_copy[0].u_shadow.key_2           == g_copy[1].u_shadow.key_2);
      assume (g_copy[0].u_shadow.set_valid_0     == g_copy[1].u_shadow.set_valid_0);
      assume (g_copy[0].u_shadow.set_valid_1     == g_copy[1].u_shadow.set_valid_1);
      assume (g_copy[0].u_shadow.result_valid_3  == g_copy[1].u_shadow.result_valid_3);
      assume (g_copy[0].u_shadow.hit_3           == g_copy[1].u_shadow.hit_3);
      assume (g_copy[0].u_shadow.action_3        == g_copy[1].u_shadow.action_3);
      assume (g_copy[0].u_shadow.result_valid_4  == g_copy[1].u_shadow.result_valid_4);
      assume (g_copy[0].u_shadow.hit_4           == g_copy[1].u_shadow.hit_4);
      assume (g_copy[0].u_shadow.action_4        == g_copy[1].u_shadow.action_4);
      assume (shr_valid[0]                       == shr_valid[1]);
      assume (shr_hit[0]                         == shr_hit[1]);
      assume (shr_action[0]                      == shr_action[1]);
    end
  end

  if (STAGE_ERROR) begin : g_stage_error_power_up
    always_comb begin
      if (cycle == 4'd0) begin
        assume (g_copy[0].g_regs.u_regs.stage_error == g_copy[1].g_regs.u_regs.stage_error);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow way macros
  // ---------------------------------------------------------------------------
  always_comb begin
    assume (g_copy[0].u_shadow.way_rdata_0 == g_copy[1].u_shadow.way_rdata_0);
    assume (g_copy[0].u_shadow.way_rdata_1 == g_copy[1].u_shadow.way_rdata_1);
  end

  always_comb begin
    assert (g_copy[0].u_shadow.way_ce_0 == g_copy[1].u_shadow.way_ce_0);
    assert (g_copy[0].u_shadow.way_ce_1 == g_copy[1].u_shadow.way_ce_1);
    assert (g_copy[0].u_shadow.way_we_0 == g_copy[1].u_shadow.way_we_0);
    assert (g_copy[0].u_shadow.way_we_1 == g_copy[1].u_shadow.way_we_1);
    assert (g_copy[0].u_shadow.way_addr == g_copy[1].u_shadow.way_addr);
    assert (g_copy[0].u_shadow.way_clock_enable == g_copy[1].u_shadow.way_clock_enable);

    if (g_copy[0].u_shadow.way_we_0 || g_copy[0].u_shadow.way_we_1) begin
      assert (acc_wdata[0] == acc_wdata[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  always_comb begin
    assert (ack[0]                == ack[1]);
    assert (ack_rdata[0]          == ack_rdata[1]);
    assert (ready[0]              == ready[1]);
    assert (armed[0]              == armed[1]);
    assert (arm_start[0]          == arm_start[1]);
    assert (stage_change[0]       == stage_change[1]);
    assert (stage[0]              == stage[1]);
    assert (test_base[0]          == test_base[1]);
    assert (test_count[0]         == test_count[1]);
    assert (capture_enable[0]     == capture_enable[1]);
    assert (capture_clear[0]      == capture_clear[1]);
    assert (log_clear[0]          == log_clear[1]);
    assert (counter_clear[0]      == counter_clear[1]);
    assert (expect_grant[0]       == expect_grant[1]);
    assert (trace_ce[0]           == trace_ce[1]);
    assert (mask_ce[0]            == mask_ce[1]);
    assert (trace_clock_enable[0] == trace_clock_enable[1]);
    assert (mask_clock_enable[0]  == mask_clock_enable[1]);
    assert (mem_we[0]             == mem_we[1]);
    assert (mem_addr[0]           == mem_addr[1]);
    assert (read_valid[0]         == read_valid[1]);
    assert (read_entry[0]         == read_entry[1]);
    assert (shr_valid[0]          == shr_valid[1]);
    assert (shr_hit[0]            == shr_hit[1]);
    assert (shr_action[0]         == shr_action[1]);
  end

  // Write data of the trace macros (all 128 bits) and the mask macro (the
  // low 64), in the cycles that write them
  always_comb begin
    if (mem_we[0] && trace_ce[0] != 8'd0) begin
      assert (acc_wdata[0] == acc_wdata[1]);
    end

    if (mem_we[0] && mask_ce[0]) begin
      assert (acc_wdata[0][63:0] == acc_wdata[1][63:0]);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------
  if (INVARIANTS) begin : g_invariants
    always_comb begin
      assert (g_copy[0].u_bridge.u_req_sync.meta == g_copy[1].u_bridge.u_req_sync.meta);
      assert (g_copy[0].u_bridge.u_req_sync.q    == g_copy[1].u_bridge.u_req_sync.q);
      assert (g_copy[0].u_bridge.req_seen        == g_copy[1].u_bridge.req_seen);
      assert (g_copy[0].u_bridge.state           == g_copy[1].u_bridge.state);
      assert (acc_valid[0]                       == acc_valid[1]);
      assert (acc_write[0]                       == acc_write[1]);
      assert (acc_addr[0]                        == acc_addr[1]);
      assert (((acc_wdata[0] ^ acc_wdata[1]) & payload_used_bits(acc_addr[0])) == '0);
      assert (g_copy[0].u_store.inject_read      == g_copy[1].u_store.inject_read);
      assert (g_copy[0].u_store.inject_addr      == g_copy[1].u_store.inject_addr);
      assert (g_copy[0].u_shadow.key_valid_0     == g_copy[1].u_shadow.key_valid_0);
      assert (g_copy[0].u_shadow.key_0           == g_copy[1].u_shadow.key_0);
      assert (g_copy[0].u_shadow.key_valid_1     == g_copy[1].u_shadow.key_valid_1);
      assert (g_copy[0].u_shadow.key_1           == g_copy[1].u_shadow.key_1);
      assert (g_copy[0].u_shadow.index_1         == g_copy[1].u_shadow.index_1);
      assert (g_copy[0].u_shadow.entry_valid_0   == g_copy[1].u_shadow.entry_valid_0);
      assert (g_copy[0].u_shadow.entry_valid_1   == g_copy[1].u_shadow.entry_valid_1);
      assert (g_copy[0].u_shadow.key_valid_2     == g_copy[1].u_shadow.key_valid_2);
      assert (g_copy[0].u_shadow.key_2           == g_copy[1].u_shadow.key_2);
      assert (g_copy[0].u_shadow.set_valid_0     == g_copy[1].u_shadow.set_valid_0);
      assert (g_copy[0].u_shadow.set_valid_1     == g_copy[1].u_shadow.set_valid_1);
      assert (g_copy[0].u_shadow.result_valid_3  == g_copy[1].u_shadow.result_valid_3);
      assert (g_copy[0].u_shadow.hit_3           == g_copy[1].u_shadow.hit_3);
      assert (g_copy[0].u_shadow.action_3        == g_copy[1].u_shadow.action_3);
      assert (g_copy[0].u_shadow.result_valid_4  == g_copy[1].u_shadow.result_valid_4);
      assert (g_copy[0].u_shadow.hit_4           == g_copy[1].u_shadow.hit_4);
      assert (g_copy[0].u_shadow.action_4        == g_copy[1].u_shadow.action_4);
    end

    if (STAGE_ERROR) begin : g_stage_error
      always_comb begin
        assert (g_copy[0].g_regs.u_regs.stage_error == g_copy[1].g_regs.u_regs.stage_error);
      end
    end
  end

endmodule
