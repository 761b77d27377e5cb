// =============================================================================
// fakeram_gated.sv  SRAM macros as free read data on own clock
// =============================================================================

// The read data takes a free value at every edge of the macro's own clock
// pin and holds it while the gate is shut, as the macro does. free_data has
// no driver here; the proof script makes it a free input at every step.

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] free_data;

  always_ff @(posedge clk) begin
    rd_out <= free_data;
  end

endmodule

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [63:0] free_data;

  always_ff @(posedge clk) begin
    rd_out <= free_data;
  end

endmodule
