// =============================================================================
// shadow_miter.sv  Release 2.1 shadow table against its mutated copy
// =============================================================================

// The shadow table's outputs reach the block only as the shr_ ports and as
// load_done to the register file, so equal outputs here mean equal ports.
// Both copies power up in the same state and see the same inputs. The way
// macros are cut out, and their read data is equal in both copies because
// their pins are asserted equal in every cycle. In release 2.1 those pins
// include the clock, behind the gate enabled by way_clock_enable.

module shadow_miter #(
  parameter int RESET_CYCLES  = 1,
  parameter bit INVARIANTS    = 1,
  parameter bit ALL_REGISTERS = 0,
  parameter bit CRC_LEMMA     = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         shk_valid,
  input  logic [95:0]  shk_key,
  input  logic         load_valid,
  input  logic         load_way,
  input  logic [7:0]   load_index,
  input  logic [127:0] load_data,
  input  logic         clear_valid
);

  logic        shr_valid  [2];
  logic        shr_hit    [2];
  logic [31:0] shr_action [2];
  logic        load_done  [2];

  pti_shadow u_reference (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .shk_valid   (shk_valid),
    .shk_key     (shk_key),
    .shr_valid   (shr_valid[0]),
    .shr_hit     (shr_hit[0]),
    .shr_action  (shr_action[0]),
    .load_valid  (load_valid),
    .load_way    (load_way),
    .load_index  (load_index),
    .load_data   (load_data),
    .load_done   (load_done[0]),
    .clear_valid (clear_valid)
  );

  pti_shadow_mutant u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .shk_valid   (shk_valid),
    .shk_key     (shk_key),
    .shr_valid   (shr_valid[1]),
    .shr_hit     (shr_hit[1]),
    .shr_action  (shr_action[1]),
    .load_valid  (load_valid),
    .load_way    (load_way),
    .load_index  (load_index),
    .load_data   (load_data),
    .load_done   (load_done[1]),
    .clear_valid (clear_valid)
  );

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
      assume (u_reference.key_valid_0    == u_mutant.key_valid_0);
      assume (u_reference.key_0          == u_mutant.key_0);
      assume (u_reference.key_valid_1    == u_mutant.key_valid_1);
      assume (u_reference.key_1          == u_mutant.key_1);
      assume (u_reference.index_1        == u_mutant.index_1);
      assume (u_reference.entry_valid_0  == u_mutant.entry_valid_0);
      assume (u_reference.entry_valid_1  == u_mutant.entry_valid_1);
      assume (u_reference.key_valid_2    == u_mutant.key_valid_2);
      assume (u_reference.key_2          == u_mutant.key_2);
      assume (u_reference.set_valid_0    == u_mutant.set_valid_0);
      assume (u_reference.set_valid_1    == u_mutant.set_valid_1);
      assume (u_reference.result_valid_3 == u_mutant.result_valid_3);
      assume (u_reference.hit_3          == u_mutant.hit_3);
      assume (u_reference.action_3       == u_mutant.action_3);
      assume (u_reference.result_valid_4 == u_mutant.result_valid_4);
      assume (u_reference.hit_4          == u_mutant.hit_4);
      assume (u_reference.action_4       == u_mutant.action_4);
      assume (shr_valid[0]               == shr_valid[1]);
      assume (shr_hit[0]                 == shr_hit[1]);
      assume (shr_action[0]              == shr_action[1]);
    end
  end

  // ---------------------------------------------------------------------------
  // Way macros
  // ---------------------------------------------------------------------------
  always_comb begin
    assume (u_reference.way_rdata_0 == u_mutant.way_rdata_0);
    assume (u_reference.way_rdata_1 == u_mutant.way_rdata_1);
  end

  // The gate enable is a macro pin as well, since a shut gate leaves the
  // last read data on the macro outputs
  if (!CRC_LEMMA) begin : g_way_pins
    always_comb begin
      assert (u_reference.way_ce_0         == u_mutant.way_ce_0);
      assert (u_reference.way_ce_1         == u_mutant.way_ce_1);
      assert (u_reference.way_we_0         == u_mutant.way_we_0);
      assert (u_reference.way_we_1         == u_mutant.way_we_1);
      assert (u_reference.way_addr         == u_mutant.way_addr);
      assert (u_reference.way_clock_enable == u_mutant.way_clock_enable);
    end
  end

  // ---------------------------------------------------------------------------
  // Set index
  // ---------------------------------------------------------------------------
  // The CRC is the same logic in both copies, so equal keys give equal
  // indexes. The proofs assume this, because z3 did not find it through the
  // XOR trees of the index within the time limit once the gate enable was
  // compared. CRC_LEMMA=1 proves it alone, with every other check left out.
  //
  // Both start at cycle 1. The index loaded in cycle 0 is never compared,
  // because the reset in that cycle clears key_valid_1 behind it, and a
  // failure in step 0 has no step number in the summary that
  // run_mutants.py reads.
  if (CRC_LEMMA) begin : g_crc
    always_comb begin
      if (cycle != 4'd0 && u_reference.key_0 == u_mutant.key_0) begin
        assert (u_reference.crc == u_mutant.crc);
      end
    end
  end else begin : g_crc
    always_comb begin
      if (cycle != 4'd0 && u_reference.key_0 == u_mutant.key_0) begin
        assume (u_reference.crc == u_mutant.crc);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------
  if (!CRC_LEMMA) begin : g_outputs
    always_comb begin
      assert (shr_valid[0]  == shr_valid[1]);
      assert (shr_hit[0]    == shr_hit[1]);
      assert (shr_action[0] == shr_action[1]);
      assert (load_done[0]  == load_done[1]);
    end
  end

  // Every key and result register in every cycle, which the gate mutants
  // must break, to show that the mutation takes effect in the miter
  if (ALL_REGISTERS && !CRC_LEMMA) begin : g_all_registers
    always_comb begin
      assert (u_reference.key_0       == u_mutant.key_0);
      assert (u_reference.key_1       == u_mutant.key_1);
      assert (u_reference.index_1     == u_mutant.index_1);
      assert (u_reference.key_2       == u_mutant.key_2);
      assert (u_reference.set_valid_0 == u_mutant.set_valid_0);
      assert (u_reference.set_valid_1 == u_mutant.set_valid_1);
      assert (u_reference.hit_3       == u_mutant.hit_3);
      assert (u_reference.action_3    == u_mutant.action_3);
      assert (u_reference.hit_4       == u_mutant.hit_4);
      assert (u_reference.action_4    == u_mutant.action_4);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants
  // ---------------------------------------------------------------------------

  // Every key and result register may differ while its valid flag is low,
  // because a gate left open loads it in cycles that nothing reads.
  if (INVARIANTS && !CRC_LEMMA) begin : g_invariants
    always_comb begin
      assert (u_reference.key_valid_0    == u_mutant.key_valid_0);
      assert (u_reference.key_valid_1    == u_mutant.key_valid_1);
      assert (u_reference.key_valid_2    == u_mutant.key_valid_2);
      assert (u_reference.result_valid_3 == u_mutant.result_valid_3);
      assert (u_reference.result_valid_4 == u_mutant.result_valid_4);
      assert (u_reference.entry_valid_0  == u_mutant.entry_valid_0);
      assert (u_reference.entry_valid_1  == u_mutant.entry_valid_1);

      if (u_reference.key_valid_0) begin
        assert (u_reference.key_0 == u_mutant.key_0);
      end

      if (u_reference.key_valid_1) begin
        assert (u_reference.key_1   == u_mutant.key_1);
        assert (u_reference.index_1 == u_mutant.index_1);
      end

      if (u_reference.key_valid_2) begin
        assert (u_reference.key_2       == u_mutant.key_2);
        assert (u_reference.set_valid_0 == u_mutant.set_valid_0);
        assert (u_reference.set_valid_1 == u_mutant.set_valid_1);
      end

      if (u_reference.result_valid_3) begin
        assert (u_reference.hit_3    == u_mutant.hit_3);
        assert (u_reference.action_3 == u_mutant.action_3);
      end

      if (u_reference.result_valid_4) begin
        assert (u_reference.hit_4    == u_mutant.hit_4);
        assert (u_reference.action_4 == u_mutant.action_4);
      end
    end
  end

endmodule
