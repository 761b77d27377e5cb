// =============================================================================
// macro_gates.sv  Macro clock gate and read data properties of 2.1
// =============================================================================

// PROPERTY 0 proves that each gate is open at every edge at which its macro
// has chip enable or write enable. PROPERTY 1 proves that read data is loaded
// outside a reset only after a read edge of its macro, and that a value
// loaded without one is never used before a read overwrites it.

module macro_gates #(
  parameter int PROPERTY = 0
) (
  input  logic          pipe_clk,
  input  logic          pipe_rst_n,
  input  logic          fab_clk,
  input  logic          fab_rst_n,
  input  logic          ann_valid,
  input  logic          dbg_valid,
  input  logic [3:0]    dbg_stage,
  input  logic [7:0]    dbg_entry,
  input  logic [1023:0] dbg_data,
  input  logic          shk_valid,
  input  logic [95:0]   shk_key,
  input  logic          ahb_hsel,
  input  logic [15:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  input  logic          scan_en,
  input  logic          scan_mode,
  input  logic [7:0]    scan_in
);

  pti_top u_dut (
    .pipe_clk      (pipe_clk),
    .pipe_rst_n    (pipe_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ann_valid     (ann_valid),
    .dbg_valid     (dbg_valid),
    .dbg_stage     (dbg_stage),
    .dbg_entry     (dbg_entry),
    .dbg_data      (dbg_data),
    .inj_valid     (),
    .inj_entry     (),
    .inj_stage     (),
    .inj_data      (),
    .shk_valid     (shk_valid),
    .shk_key       (shk_key),
    .shr_valid     (),
    .shr_hit       (),
    .shr_action    (),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .ahb_hrdata    (),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // ---------------------------------------------------------------------------
  // Macro pins and gate enables
  // ---------------------------------------------------------------------------
  // Index 0 to 7 are T0 to T7, 8 is M, 9 and 10 are S0 and S1
  logic [10:0] macro_ce;
  logic [10:0] macro_we;
  logic [10:0] gate_enable;

  assign macro_ce = {u_dut.u_shadow.u_way1.u_macro.ce_in,
                     u_dut.u_shadow.u_way0.u_macro.ce_in,
                     u_dut.u_check.u_mask.u_macro.ce_in,
                     u_dut.u_slice_7.u_sram.u_macro.ce_in,
                     u_dut.u_slice_6.u_sram.u_macro.ce_in,
                     u_dut.u_slice_5.u_sram.u_macro.ce_in,
                     u_dut.u_slice_4.u_sram.u_macro.ce_in,
                     u_dut.u_slice_3.u_sram.u_macro.ce_in,
                     u_dut.u_slice_2.u_sram.u_macro.ce_in,
                     u_dut.u_slice_1.u_sram.u_macro.ce_in,
                     u_dut.u_slice_0.u_sram.u_macro.ce_in};

  assign macro_we = {u_dut.u_shadow.u_way1.u_macro.we_in,
                     u_dut.u_shadow.u_way0.u_macro.we_in,
                     u_dut.u_check.u_mask.u_macro.we_in,
                     u_dut.u_slice_7.u_sram.u_macro.we_in,
                     u_dut.u_slice_6.u_sram.u_macro.we_in,
                     u_dut.u_slice_5.u_sram.u_macro.we_in,
                     u_dut.u_slice_4.u_sram.u_macro.we_in,
                     u_dut.u_slice_3.u_sram.u_macro.we_in,
                     u_dut.u_slice_2.u_sram.u_macro.we_in,
                     u_dut.u_slice_1.u_sram.u_macro.we_in,
                     u_dut.u_slice_0.u_sram.u_macro.we_in};

  assign gate_enable = {u_dut.u_shadow.u_way1.u_clock_gate.enable,
                        u_dut.u_shadow.u_way0.u_clock_gate.enable,
                        u_dut.u_check.u_mask.u_clock_gate.enable,
                        u_dut.u_slice_7.u_sram.u_clock_gate.enable,
                        u_dut.u_slice_6.u_sram.u_clock_gate.enable,
                        u_dut.u_slice_5.u_sram.u_clock_gate.enable,
                        u_dut.u_slice_4.u_sram.u_clock_gate.enable,
                        u_dut.u_slice_3.u_sram.u_clock_gate.enable,
                        u_dut.u_slice_2.u_sram.u_clock_gate.enable,
                        u_dut.u_slice_1.u_sram.u_clock_gate.enable,
                        u_dut.u_slice_0.u_sram.u_clock_gate.enable};

  // Functional mode and the shift mode's capture cycles keep scan_en low,
  // which is the only other way through a gate
  always_comb begin
    assume (!scan_en);
  end

  // ---------------------------------------------------------------------------
  // Gate enables
  // ---------------------------------------------------------------------------
  if (PROPERTY == 0) begin : g_gates
    always_comb begin
      gate_t0: assert (!(macro_ce[0] || macro_we[0]) || gate_enable[0]);
      gate_t1: assert (!(macro_ce[1] || macro_we[1]) || gate_enable[1]);
      gate_t2: assert (!(macro_ce[2] || macro_we[2]) || gate_enable[2]);
      gate_t3: assert (!(macro_ce[3] || macro_we[3]) || gate_enable[3]);
      gate_t4: assert (!(macro_ce[4] || macro_we[4]) || gate_enable[4]);
      gate_t5: assert (!(macro_ce[5] || macro_we[5]) || gate_enable[5]);
      gate_t6: assert (!(macro_ce[6] || macro_we[6]) || gate_enable[6]);
      gate_t7: assert (!(macro_ce[7] || macro_we[7]) || gate_enable[7]);
      gate_m:  assert (!(macro_ce[8] || macro_we[8]) || gate_enable[8]);
      gate_s0: assert (!(macro_ce[9] || macro_we[9]) || gate_enable[9]);
      gate_s1: assert (!(macro_ce[10] || macro_we[10]) || gate_enable[10]);
    end
  end

  // ---------------------------------------------------------------------------
  // Read data loads
  // ---------------------------------------------------------------------------
  if (PROPERTY == 1) begin : g_loads

    // Functional mode from the first pipe reset on. Every register of the
    // block is free at power-up, so nothing is asserted before that reset.
    logic in_reset;
    logic reset_seen = 1'b0;

    assign in_reset = !u_dut.pipe_rst;

    always_comb begin
      assume (!scan_mode);
    end

    always_ff @(posedge pipe_clk) begin
      if (in_reset) begin
        reset_seen <= 1'b1;
      end
    end

    // A macro's read data is proper in the cycle after an edge at which its
    // gate was open with chip enable high and write enable low
    logic [10:0] read_edge;
    logic [10:0] proper = '0;

    assign read_edge = macro_ce & ~macro_we & gate_enable;

    always_ff @(posedge pipe_clk) begin
      proper <= read_edge;
    end

    // Loads of the registers that take read data, each by its own enable
    logic [7:0]  read_data_load;
    logic [7:0]  mismatch_load;
    logic        mask_load;
    logic        result_3_load;

    assign read_data_load = {u_dut.u_slice_7.u_read_gate.enable,
                             u_dut.u_slice_6.u_read_gate.enable,
                             u_dut.u_slice_5.u_read_gate.enable,
                             u_dut.u_slice_4.u_read_gate.enable,
                             u_dut.u_slice_3.u_read_gate.enable,
                             u_dut.u_slice_2.u_read_gate.enable,
                             u_dut.u_slice_1.u_read_gate.enable,
                             u_dut.u_slice_0.u_read_gate.enable};

    assign mismatch_load = {u_dut.u_slice_7.compare_valid,
                            u_dut.u_slice_6.compare_valid,
                            u_dut.u_slice_5.compare_valid,
                            u_dut.u_slice_4.compare_valid,
                            u_dut.u_slice_3.compare_valid,
                            u_dut.u_slice_2.compare_valid,
                            u_dut.u_slice_1.compare_valid,
                            u_dut.u_slice_0.compare_valid};

    assign mask_load     = u_dut.u_check.u_mask_gate.enable;
    assign result_3_load = u_dut.u_shadow.u_gate_result_3.enable;

    // Loads of the registers downstream of them
    logic        masked_load;
    logic [15:0] log_load;
    logic        inject_load;
    logic        result_4_load;
    logic        output_load;

    assign masked_load   = u_dut.u_check.u_masked_gate.enable;
    assign inject_load   = u_dut.u_inject_out.u_out_gate.enable;
    assign result_4_load = u_dut.u_shadow.u_gate_result_4.enable;
    assign output_load   = !in_reset && u_dut.u_shadow.result_valid_4;

    for (genvar i = 0; i < 16; i++) begin : g_log_load
      assign log_load[i] = u_dut.u_check.g_log[i].u_gate.enable;
    end

    // -------------------------------------------------------------------------
    // Loads outside a reset
    // -------------------------------------------------------------------------
    always_comb begin
      if (reset_seen && !in_reset) begin
        read_data_t0: assert (!read_data_load[0] || proper[0]);
        read_data_t1: assert (!read_data_load[1] || proper[1]);
        read_data_t2: assert (!read_data_load[2] || proper[2]);
        read_data_t3: assert (!read_data_load[3] || proper[3]);
        read_data_t4: assert (!read_data_load[4] || proper[4]);
        read_data_t5: assert (!read_data_load[5] || proper[5]);
        read_data_t6: assert (!read_data_load[6] || proper[6]);
        read_data_t7: assert (!read_data_load[7] || proper[7]);
        mismatch_t0:  assert (!mismatch_load[0] || proper[0]);
        mismatch_t1:  assert (!mismatch_load[1] || proper[1]);
        mismatch_t2:  assert (!mismatch_load[2] || proper[2]);
        mismatch_t3:  assert (!mismatch_load[3] || proper[3]);
        mismatch_t4:  assert (!mismatch_load[4] || proper[4]);
        mismatch_t5:  assert (!mismatch_load[5] || proper[5]);
        mismatch_t6:  assert (!mismatch_load[6] || proper[6]);
        mismatch_t7:  assert (!mismatch_load[7] || proper[7]);
        mask_m:       assert (!mask_load || proper[8]);
        result_3_s:   assert (!result_3_load || (proper[9] && proper[10]));
      end
    end

    // -------------------------------------------------------------------------
    // Values loaded without a read
    // -------------------------------------------------------------------------
    // A flag per register is set when it loads a value that no read edge
    // gave, or that comes from a flagged register, and cleared by a proper
    // load. Every flag starts set, because power-up contents are unknown.
    logic [7:0]  stale_read_data = '1;
    logic [7:0]  stale_mismatch  = '1;
    logic        stale_mask      = 1'b1;
    logic        stale_masked    = 1'b1;
    logic [15:0] stale_log       = '1;
    logic        stale_inj_data  = 1'b1;
    logic        stale_result_3  = 1'b1;
    logic        stale_result_4  = 1'b1;
    logic        stale_shr_hit   = 1'b1;
    logic        stale_shr_action = 1'b1;

    always_ff @(posedge pipe_clk) begin
      for (int k = 0; k < 8; k++) begin
        if (read_data_load[k]) stale_read_data[k] <= !proper[k];
        if (mismatch_load[k])  stale_mismatch[k]  <= !proper[k];
      end
      if (mask_load)     stale_mask     <= !proper[8];
      if (result_3_load) stale_result_3 <= !(proper[9] && proper[10]);

      if (masked_load)   stale_masked   <= stale_mask || |stale_mismatch;
      for (int i = 0; i < 16; i++) begin
        if (log_load[i]) stale_log[i] <= stale_masked;
      end
      if (inject_load)   stale_inj_data <= |stale_read_data;
      if (result_4_load) stale_result_4 <= stale_result_3;

      // shr_hit is cleared by the reset, shr_action is not
      if (in_reset) begin
        stale_shr_hit <= 1'b0;
      end else if (output_load) begin
        stale_shr_hit <= stale_result_4;
      end
      if (output_load) stale_shr_action <= stale_result_4;
    end

    // Every use outside a reset, and every value that a port or a register
    // read can show
    always_comb begin
      if (reset_seen) begin
        if (!in_reset) begin
          use_masked:   assert (!masked_load || !(stale_mask || |stale_mismatch));
          use_result_4: assert (!result_4_load || !stale_result_3);
        end
        use_inj_data: assert (!inject_load || !(|stale_read_data));
        use_failed:   assert (!u_dut.u_check.result_valid || !stale_masked);
        use_shr:      assert (!output_load || !stale_result_4);
        port_inj:     assert (!u_dut.inj_valid || !stale_inj_data);
        port_shr:     assert (!u_dut.shr_valid || !(stale_shr_hit || stale_shr_action));
      end
    end

    for (genvar i = 0; i < 16; i++) begin : g_log_read
      always_comb begin
        if (reset_seen && 5'(i) < u_dut.u_check.log_count) begin
          log_read: assert (!stale_log[i]);
        end
      end
    end

    // -------------------------------------------------------------------------
    // Reachability of the guarded cases
    // -------------------------------------------------------------------------
    // The covers task shows that every load above happens outside a reset,
    // that values loaded in a reset without a read do exist after it, and
    // that the ports and the log carry values.
    logic after_reset;

    assign after_reset = reset_seen && !in_reset;

    always_comb begin
      cover_read_data:    cover (after_reset && read_data_load[0]);
      cover_mismatch:     cover (after_reset && mismatch_load[0]);
      cover_mask:         cover (after_reset && mask_load);
      cover_result_3:     cover (after_reset && result_3_load);
      cover_stale_data:   cover (after_reset && stale_read_data[0]);
      cover_stale_mask:   cover (after_reset && stale_mask && stale_masked);
      cover_stale_result: cover (after_reset && stale_result_3 && stale_result_4);
      cover_stale_log:    cover (after_reset && &stale_log);
      cover_inj_valid:    cover (after_reset && u_dut.inj_valid);
      cover_shr_valid:    cover (after_reset && u_dut.shr_valid);
      cover_log_write:    cover (after_reset && u_dut.u_check.log_count == 5'd1);
    end

  end

endmodule
