// =============================================================================
// pti_formal_pkg.sv  Rules shared by the mutant miters
// =============================================================================

package pti_formal_pkg;

  // Bits of a bridge payload that the pipe side can use, by target address.
  // Trace and shadow rows are written whole, a mask row takes the low 64 bits
  // and a register write the low 32. Windows follow the register file decode.
  function automatic logic [127:0] payload_used_bits(input logic [15:0] addr);
    if (!addr[15] || addr[15:12] == 4'h9 || addr[15:12] == 4'hA) begin
      return '1;
    end else if (addr[15:12] == 4'h8) begin
      return {64'd0, {64{1'b1}}};
    end else begin
      return {96'd0, {32{1'b1}}};
    end
  endfunction

endpackage
