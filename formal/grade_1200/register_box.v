// =============================================================================
// register_box.v  Flip-flops to black boxes, for register matching
// =============================================================================

(* techmap_celltype = "$dff" *)
module register_box #(
  parameter WIDTH        = 1,
  parameter CLK_POLARITY = 1
) (
  input              CLK,
  input  [WIDTH-1:0] D,
  output [WIDTH-1:0] Q
);
  pti_register #(.WIDTH(WIDTH)) _TECHMAP_REPLACE_ (.CLK(CLK), .D(D), .Q(Q));
endmodule
