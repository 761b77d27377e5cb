// =============================================================================
// pti_inject_out.sv  West-edge output register of the inject bus
// =============================================================================

module pti_inject_out (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          read_valid,
  input  logic [7:0]    read_entry,
  input  logic [1023:0] read_data,

  output logic          inject_done,
  output logic          inj_valid,
  output logic [7:0]    inj_entry,
  output logic [1023:0] inj_data
);

  logic [7:0] entry;
  logic       out_clk;

  // ---------------------------------------------------------------------------
  // Tag beside the local read registers, edge 4
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_done <= 1'b0;
    end else begin
      inject_done <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      entry <= read_entry;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register, edge 5
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inj_valid <= 1'b0;
    end else begin
      inj_valid <= inject_done;
    end
  end

  // The gate opens only at an edge that loads inj_valid high: the reset
  // closes it, since inj_entry and inj_data may change only with inj_valid
  // high, and neither has a reset value.
  pti_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (inject_done & rst_n),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    inj_entry <= entry;
    inj_data  <= read_data;
  end

endmodule
