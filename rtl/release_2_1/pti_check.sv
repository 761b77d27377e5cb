// =============================================================================
// pti_check.sv  Masked check, stage counters and mismatch log
// =============================================================================
// Release 2.1: the mask macro's clock is gated by mask_clock_enable.

module pti_check (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  input  logic              scan_en,

  input  logic              mask_clock_enable,
  input  logic              mask_ce,
  input  logic              mem_we,
  input  logic [7:0]        mem_addr,
  input  logic [63:0]       mask_wdata,

  input  logic              compare_valid,
  input  logic [3:0]        compare_stage,
  input  logic [7:0]        compare_entry,
  input  logic [63:0]       container_diff,

  input  logic              capture_drop,
  input  logic              inject_done,
  input  logic              log_clear,
  input  logic              counter_clear,

  output logic [11:0][31:0] check_count,
  output logic [11:0][31:0] mismatch_count,
  output logic [31:0]       drops,
  output logic [31:0]       injected,
  output logic              capture_overflow,
  output logic              log_overflow,
  output logic [4:0]        log_count,
  output logic [15:0][3:0]  log_stage,
  output logic [15:0][7:0]  log_entry,
  output logic [15:0][63:0] log_containers
);

  logic [63:0] mask_rdata;
  logic [63:0] mask;
  logic        mask_clk;
  logic        masked_valid;
  logic [3:0]  masked_stage;
  logic [7:0]  masked_entry;
  logic [63:0] masked;
  logic        masked_clk;
  logic        result_valid;
  logic [3:0]  result_stage;
  logic [7:0]  result_entry;
  logic        failed;
  logic        log_write;
  logic        clear_counters;
  logic [11:0] stage_hit;
  logic [31:0] check_selected;
  logic [31:0] mismatch_selected;
  logic [31:0] check_sum;
  logic [31:0] mismatch_sum;
  logic        drops_clk;
  logic        injected_clk;

  // ---------------------------------------------------------------------------
  // Mask macro and mask register, edge c+2
  // ---------------------------------------------------------------------------
  pti_sram_256x64 u_mask (
    .clk          (clk),
    .clock_enable (mask_clock_enable),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .ce           (mask_ce),
    .we           (mem_we),
    .addr         (mem_addr),
    .wdata        (mask_wdata),
    .rdata        (mask_rdata)
  );

  pti_clock_gate u_mask_gate (
    .clk       (clk),
    .enable    (compare_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (mask_clk)
  );

  always_ff @(posedge mask_clk) begin
    mask         <= mask_rdata;
    masked_stage <= compare_stage;
    masked_entry <= compare_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      masked_valid <= 1'b0;
    end else begin
      masked_valid <= compare_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Masked containers, edge c+3
  // ---------------------------------------------------------------------------
  pti_clock_gate u_masked_gate (
    .clk       (clk),
    .enable    (masked_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (masked_clk)
  );

  always_ff @(posedge masked_clk) begin
    masked       <= container_diff & mask;
    result_stage <= masked_stage;
    result_entry <= masked_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= masked_valid;
    end
  end

  assign failed = result_valid & (|masked);

  // ---------------------------------------------------------------------------
  // Stage counters, edge c+4
  // ---------------------------------------------------------------------------
  // One adder of each kind serves all twelve stages, because at most one
  // check completes in a cycle. A clear in the same cycle wins.
  assign clear_counters = counter_clear | ~rst_n;

  always_comb begin
    check_selected    = 32'd0;
    mismatch_selected = 32'd0;
    for (int s = 0; s < 12; s++) begin
      stage_hit[s] = result_stage == 4'(s);
      check_selected    |= {32{stage_hit[s]}} & check_count[s];
      mismatch_selected |= {32{stage_hit[s]}} & mismatch_count[s];
    end
  end

  assign check_sum    = check_selected + 32'd1;
  assign mismatch_sum = mismatch_selected + 32'd1;

  for (genvar s = 0; s < 12; s++) begin : g_stage
    logic        check_clk;
    logic        mismatch_clk;
    logic [31:0] checks;
    logic [31:0] mismatches;

    pti_clock_gate u_check_gate (
      .clk       (clk),
      .enable    ((result_valid & stage_hit[s]) | clear_counters),
      .scan_en   (scan_en),
      .gated_clk (check_clk)
    );

    always_ff @(posedge check_clk) begin
      checks <= clear_counters ? 32'd0 : check_sum;
    end

    assign check_count[s] = checks;

    pti_clock_gate u_mismatch_gate (
      .clk       (clk),
      .enable    ((failed & stage_hit[s]) | clear_counters),
      .scan_en   (scan_en),
      .gated_clk (mismatch_clk)
    );

    always_ff @(posedge mismatch_clk) begin
      mismatches <= clear_counters ? 32'd0 : mismatch_sum;
    end

    assign mismatch_count[s] = mismatches;
  end

  // ---------------------------------------------------------------------------
  // Drop and injection counters
  // ---------------------------------------------------------------------------
  pti_clock_gate u_drops_gate (
    .clk       (clk),
    .enable    (capture_drop | clear_counters),
    .scan_en   (scan_en),
    .gated_clk (drops_clk)
  );

  always_ff @(posedge drops_clk) begin
    drops <= clear_counters ? 32'd0 : drops + 32'd1;
  end

  pti_clock_gate u_injected_gate (
    .clk       (clk),
    .enable    (inject_done | clear_counters),
    .scan_en   (scan_en),
    .gated_clk (injected_clk)
  );

  always_ff @(posedge injected_clk) begin
    injected <= clear_counters ? 32'd0 : injected + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (clear_counters) begin
      capture_overflow <= 1'b0;
    end else if (capture_drop) begin
      capture_overflow <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Mismatch log, first 16 after a clear
  // ---------------------------------------------------------------------------
  assign log_write = failed & ~log_clear & ~log_count[4];

  always_ff @(posedge clk) begin
    if (!rst_n || log_clear) begin
      log_count    <= 5'd0;
      log_overflow <= 1'b0;
    end else if (failed && log_count[4]) begin
      log_overflow <= 1'b1;
    end else if (log_write) begin
      log_count <= log_count + 5'd1;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_log
    logic        entry_clk;
    logic [3:0]  stage_logged;
    logic [7:0]  entry_logged;
    logic [63:0] containers_logged;

    pti_clock_gate u_gate (
      .clk       (clk),
      .enable    ((log_write & (log_count[3:0] == 4'(i))) | ~rst_n),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stage_logged      <= result_stage;
      entry_logged      <= result_entry;
      containers_logged <= masked;
    end

    assign log_stage[i]      = stage_logged;
    assign log_entry[i]      = entry_logged;
    assign log_containers[i] = containers_logged;
  end

endmodule
