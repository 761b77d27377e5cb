// =============================================================================
// transparent_latch.v  Clock gate latch as a wire, one-clock proofs
// =============================================================================

// Applied only after the gated flip-flops have taken the gate's enable. The
// latch is open while the clock is low, so at the rising edge it holds the
// enable of that cycle, which is what a wire gives in a one-clock model.
(* techmap_celltype = "$dlatch" *)
module transparent_latch #(
  parameter WIDTH       = 1,
  parameter EN_POLARITY = 1
) (
  input  [WIDTH-1:0] D,
  input              EN,
  output [WIDTH-1:0] Q
);
  assign Q = D;
endmodule
