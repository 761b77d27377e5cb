// =============================================================================
// pti_reset_sync.sv  Reset synchronizer of one clock domain
// =============================================================================

module pti_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n
);

  logic meta;
  logic held;

  // Plain flip-flops for assertion and release, so the reset is a timed path
  always_ff @(posedge clk) begin
    meta <= rst_n_in;
    held <= meta;
  end

  // Scan mode takes the reset straight from the port
  assign rst_n = scan_mode ? rst_n_in : held;

endmodule
