// =============================================================================
// pti_shadow.sv  Shadow exact-match table, two ways of 256 sets
// =============================================================================
// 1.2 GHz grade: the CRC-8 set index is written as its parity matrix, one
// balanced XOR tree per index bit. Release 2.1 gates the clocks of both way
// macros. Registers and function are those of the release unit.

module pti_shadow (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic         shk_valid,
  input  logic [95:0]  shk_key,
  output logic         shr_valid,
  output logic         shr_hit,
  output logic [31:0]  shr_action,
  input  logic         load_valid,
  input  logic         load_way,
  input  logic [7:0]   load_index,
  input  logic [127:0] load_data,
  output logic         load_done,
  input  logic         clear_valid
);

  // ---------------------------------------------------------------------------
  // Edge 0: key sampled at the south edge
  // ---------------------------------------------------------------------------
  logic        key_valid_0;
  logic [95:0] key_0;
  logic        clk_key_0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid_0 <= 1'b0;
    end else begin
      key_valid_0 <= shk_valid;
    end
  end

  pti_clock_gate u_gate_key_0 (
    .clk       (clk),
    .enable    (shk_valid | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_key_0)
  );

  always_ff @(posedge clk_key_0) begin
    key_0 <= shk_key;
  end

  // ---------------------------------------------------------------------------
  // Edge 1: CRC-8 set index
  // ---------------------------------------------------------------------------
  logic [7:0]  crc;
  logic        key_valid_1;
  logic [95:0] key_1;
  logic [7:0]  index_1;
  logic        clk_key_1;

  // Polynomial 0x07, initial value 0, key bit 95 first. The CRC is linear,
  // so column i of the matrix is the CRC of a key with only bit i set, and
  // each index bit is the parity of the key bits in its row.
  function automatic logic [95:0] crc_row(input int bit_index);
    logic [7:0] column;
    for (int i = 0; i < 96; i++) begin
      column = 8'h00;
      for (int j = 95; j >= 0; j--) begin
        column = {column[6:0], 1'b0} ^ ({8{column[7] ^ (j == i)}} & 8'h07);
      end
      crc_row[i] = column[bit_index];
    end
  endfunction

  localparam logic [95:0] CRC_ROW [8] = '{crc_row(0), crc_row(1), crc_row(2), crc_row(3),
                                          crc_row(4), crc_row(5), crc_row(6), crc_row(7)};

  for (genvar b = 0; b < 8; b++) begin : g_crc
    assign crc[b] = ^(key_0 & CRC_ROW[b]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid_1 <= 1'b0;
    end else begin
      key_valid_1 <= key_valid_0;
    end
  end

  pti_clock_gate u_gate_key_1 (
    .clk       (clk),
    .enable    (key_valid_0 | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_key_1)
  );

  always_ff @(posedge clk_key_1) begin
    key_1   <= key_0;
    index_1 <= crc;
  end

  // ---------------------------------------------------------------------------
  // Edge 2: way macros read, valid bits and key registered
  // ---------------------------------------------------------------------------
  logic         load_go;
  logic         way_ce_0;
  logic         way_ce_1;
  logic         way_we_0;
  logic         way_we_1;
  logic [7:0]   way_addr;
  logic [127:0] way_rdata_0;
  logic [127:0] way_rdata_1;

  // A load takes the macros only in a cycle without a lookup
  assign load_go   = load_valid & ~key_valid_1 & rst_n;
  assign load_done = load_go;

  assign way_we_0 = load_go & ~load_way;
  assign way_we_1 = load_go & load_way;
  assign way_ce_0 = key_valid_1 | way_we_0;
  assign way_ce_1 = key_valid_1 | way_we_1;
  assign way_addr = key_valid_1 ? index_1 : load_index;

  // Both ways read on every lookup. load_valid, a decode of the bridge's
  // access registers, covers both write enables.
  logic way_clock_enable;

  assign way_clock_enable = key_valid_1 | load_valid | ~rst_n;

  pti_sram_256x128 u_way0 (
    .clk          (clk),
    .clock_enable (way_clock_enable),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .ce           (way_ce_0),
    .we           (way_we_0),
    .addr         (way_addr),
    .wdata        (load_data),
    .rdata        (way_rdata_0)
  );

  pti_sram_256x128 u_way1 (
    .clk          (clk),
    .clock_enable (way_clock_enable),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .ce           (way_ce_1),
    .we           (way_we_1),
    .addr         (way_addr),
    .wdata        (load_data),
    .rdata        (way_rdata_1)
  );

  // Valid bits, written at the same edge as the macro so a lookup sees the
  // entry and its valid bit from the same load
  logic [255:0] entry_valid_0;
  logic [255:0] entry_valid_1;

  always_ff @(posedge clk) begin
    if (!rst_n || clear_valid) begin
      entry_valid_0 <= '0;
      entry_valid_1 <= '0;
    end else begin
      if (way_we_0) begin
        entry_valid_0[load_index] <= 1'b1;
      end
      if (way_we_1) begin
        entry_valid_1[load_index] <= 1'b1;
      end
    end
  end

  logic        key_valid_2;
  logic [95:0] key_2;
  logic        set_valid_0;
  logic        set_valid_1;
  logic        clk_key_2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid_2 <= 1'b0;
      set_valid_0 <= 1'b0;
      set_valid_1 <= 1'b0;
    end else begin
      key_valid_2 <= key_valid_1;
      set_valid_0 <= entry_valid_0[index_1];
      set_valid_1 <= entry_valid_1[index_1];
    end
  end

  pti_clock_gate u_gate_key_2 (
    .clk       (clk),
    .enable    (key_valid_1 | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_key_2)
  );

  always_ff @(posedge clk_key_2) begin
    key_2 <= key_1;
  end

  // ---------------------------------------------------------------------------
  // Edge 3: compare of both ways, hit and action
  // ---------------------------------------------------------------------------
  logic        way_hit_0;
  logic        way_hit_1;
  logic        result_valid_3;
  logic        hit_3;
  logic [31:0] action_3;
  logic        clk_result_3;

  assign way_hit_0 = set_valid_0 & (way_rdata_0[127:32] == key_2);
  assign way_hit_1 = set_valid_1 & (way_rdata_1[127:32] == key_2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_3 <= 1'b0;
    end else begin
      result_valid_3 <= key_valid_2;
    end
  end

  pti_clock_gate u_gate_result_3 (
    .clk       (clk),
    .enable    (key_valid_2 | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_result_3)
  );

  // Way 0 wins when both ways hit
  always_ff @(posedge clk_result_3) begin
    hit_3    <= way_hit_0 | way_hit_1;
    action_3 <= ({32{way_hit_0}} & way_rdata_0[31:0])
              | ({32{~way_hit_0 & way_hit_1}} & way_rdata_1[31:0]);
  end

  // ---------------------------------------------------------------------------
  // Edge 4: result pipeline
  // ---------------------------------------------------------------------------
  logic        result_valid_4;
  logic        hit_4;
  logic [31:0] action_4;
  logic        clk_result_4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid_4 <= 1'b0;
    end else begin
      result_valid_4 <= result_valid_3;
    end
  end

  pti_clock_gate u_gate_result_4 (
    .clk       (clk),
    .enable    (result_valid_3 | ~rst_n),
    .scan_en   (scan_en),
    .gated_clk (clk_result_4)
  );

  always_ff @(posedge clk_result_4) begin
    hit_4    <= hit_3;
    action_4 <= action_3;
  end

  // ---------------------------------------------------------------------------
  // Edge 5: result output register
  // ---------------------------------------------------------------------------

  // shr_action is a plain enabled register, not gated, because a gate opened
  // by the reset would change it while shr_valid is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shr_valid <= 1'b0;
      shr_hit   <= 1'b0;
    end else begin
      shr_valid <= result_valid_4;
      if (result_valid_4) begin
        shr_hit <= hit_4;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && result_valid_4) begin
      shr_action <= action_4;
    end
  end

endmodule
