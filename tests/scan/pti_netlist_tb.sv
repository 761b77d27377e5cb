// =============================================================================
// pti_netlist_tb.sv  Scan shift and four-state bench of the netlist
// =============================================================================

`timescale 1ns / 1ps

module pti_netlist_tb;

  `include "chains.svh"

  localparam real SCAN_PERIOD      = 10.0;
  localparam real PIPE_PERIOD      = 0.909;
  localparam real FAB_PERIOD       = 2.5;
  localparam int  RESET_FAB_CYCLES = 16;
  localparam int  TRANSFER_LIMIT   = 400;
  localparam real SIM_LIMIT        = 100_000.0;

  // Shift stream: three patterns, each longer than the longest chain
  localparam int  SEGMENT          = MAX_CHAIN_FLOPS + 16;
  localparam int  PATTERNS         = 3;
  localparam int  STREAM           = PATTERNS * SEGMENT;

  // Edges after a reset port falls from which the outputs must be known: two
  // synchronizer stages and the reset of the output registers. The fabric
  // responder has no reset and reads the transfer state, so its two stages
  // settle two edges after that state is reset.
  localparam int  PIPE_SETTLE      = 3;
  localparam int  FAB_SETTLE       = 5;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------
  logic          pipe_clk;
  logic          fab_clk;
  logic          pipe_rst_n = 1'b1;
  logic          fab_rst_n  = 1'b1;
  logic          ann_valid  = 1'b0;
  logic          dbg_valid  = 1'b0;
  logic [3:0]    dbg_stage;
  logic [7:0]    dbg_entry;
  logic [1023:0] dbg_data;
  logic          inj_valid;
  logic [7:0]    inj_entry;
  logic [3:0]    inj_stage;
  logic [1023:0] inj_data;
  logic          shk_valid  = 1'b0;
  logic [95:0]   shk_key;
  logic          shr_valid;
  logic          shr_hit;
  logic [31:0]   shr_action;
  logic          ahb_hsel   = 1'b0;
  logic [15:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [2:0]    ahb_hburst;
  logic [3:0]    ahb_hprot;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic          scan_en    = 1'b0;
  logic          scan_mode  = 1'b0;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;

  pti_top dut (
    .pipe_clk      (pipe_clk),
    .pipe_rst_n    (pipe_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ann_valid     (ann_valid),
    .dbg_valid     (dbg_valid),
    .dbg_stage     (dbg_stage),
    .dbg_entry     (dbg_entry),
    .dbg_data      (dbg_data),
    .inj_valid     (inj_valid),
    .inj_entry     (inj_entry),
    .inj_stage     (inj_stage),
    .inj_data      (inj_data),
    .shk_valid     (shk_valid),
    .shk_key       (shk_key),
    .shr_valid     (shr_valid),
    .shr_hit       (shr_hit),
    .shr_action    (shr_action),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  logic scan_clock = 1'b0;
  logic pipe_clock = 1'b0;
  logic fab_clock  = 1'b0;
  logic shifting   = 1'b0;
  logic running    = 1'b0;

  always #(SCAN_PERIOD / 2) scan_clock = ~scan_clock;

  initial begin
    wait (running);
    forever #(PIPE_PERIOD / 2) pipe_clock = ~pipe_clock;
  end

  // Offset, so that the edges of the two clocks drift past each other
  initial begin
    wait (running);
    #0.3;
    forever #(FAB_PERIOD / 2) fab_clock = ~fab_clock;
  end

  assign pipe_clk = shifting ? scan_clock : pipe_clock;
  assign fab_clk  = shifting ? scan_clock : fab_clock;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  int    failures = 0;
  string mode;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------------
  // Shift stream
  // ---------------------------------------------------------------------------
  // Each chain gets its own place of the one and its own random bits, so that
  // swapped chains show.
  string PATTERN_NAMES [PATTERNS] = '{"walking one", "alternating", "random"};

  function automatic int walking_index(int chain);
    return 5 + 3 * chain;
  endfunction

  function automatic bit scramble(int chain, int index);
    logic [31:0] hash;
    hash = index * 32'h9e3779b1 ^ (chain + 1) * 32'h85ebca77;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2c1b3c6d;
    hash = hash ^ (hash >> 12);
    return hash[7];
  endfunction

  function automatic bit stream_bit(int chain, int index);
    if (index < SEGMENT) return index == walking_index(chain);
    if (index < 2 * SEGMENT) return (index + chain) % 2;
    if (index < STREAM) return scramble(chain, index);
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Scan shift
  // ---------------------------------------------------------------------------
  // The bit driven before edge k+1 reaches the last flip-flop of a chain of
  // L flip-flops at edge k+L, and scan_out shows it until the next edge.
  task automatic shift_chains();
    int errors [SCAN_CHAINS][PATTERNS];
    int ones [SCAN_CHAINS];
    int one_edge [SCAN_CHAINS];
    int index;
    bit expected;
    logic seen;

    foreach (errors[chain, pattern]) errors[chain][pattern] = 0;
    foreach (ones[chain]) begin
      ones[chain] = 0;
      one_edge[chain] = -1;
    end

    for (int edge_count = 0; edge_count < STREAM + MAX_CHAIN_FLOPS; edge_count++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) scan_in[chain] = stream_bit(chain, edge_count);
      @(posedge scan_clock);
      @(negedge scan_clock);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        index = edge_count + 1 - CHAIN_FLOPS[chain];
        if (index < 0 || index >= STREAM) continue;
        expected = stream_bit(chain, index) ^ CHAIN_INVERTS[chain];
        seen = scan_out[chain];
        if (seen !== expected) begin
          if (errors[chain][index / SEGMENT] == 0)
            fail($sformatf("chain %0d %s: bit %0d out as %b, expected %b", chain,
                           PATTERN_NAMES[index / SEGMENT], index, seen, expected));
          errors[chain][index / SEGMENT]++;
        end
        if (index < SEGMENT && (seen ^ CHAIN_INVERTS[chain]) !== 1'b0) begin
          ones[chain]++;
          one_edge[chain] = edge_count + 1;
        end
      end
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      string measured;
      measured = ones[chain] == 1 ? $sformatf("%0d", one_edge[chain] - walking_index(chain))
                                  : $sformatf("unknown (%0d ones or x)", ones[chain]);
      $display("chain %0d  %4d flip-flops  %s  length seen %s  errors: walking one %0d, alternating %0d, random %0d",
               chain, CHAIN_FLOPS[chain], CHAIN_INVERTS[chain] ? "inverting    " : "non-inverting",
               measured, errors[chain][0], errors[chain][1], errors[chain][2]);
    end
  endtask

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------
  // One slave on the bus, so hready is its hreadyout during its data phase
  // and high otherwise, as the default slave of an interconnect gives it.
  logic data_phase = 1'b0;
  assign ahb_hready = data_phase ? ahb_hreadyout : 1'b1;

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 'x;
    ahb_haddr  = 'x;
    ahb_hwrite = 'x;
    ahb_hsize  = 'x;
    ahb_hburst = 'x;
    ahb_hprot  = 'x;
  endtask

  task automatic ahb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic response);
    int waits = 0;
    @(negedge fab_clock);
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = write;
    ahb_hsize  = 3'b010;
    ahb_hburst = 3'b000;
    ahb_hprot  = 4'b0011;
    @(posedge fab_clock);
    @(negedge fab_clock);
    bus_idle();
    ahb_hwdata = write ? wdata : 'x;
    data_phase = 1'b1;
    do begin
      @(posedge fab_clock);
      waits++;
    end while (ahb_hreadyout !== 1'b1 && waits < TRANSFER_LIMIT);
    rdata    = ahb_hrdata;
    response = ahb_hresp;
    @(negedge fab_clock);
    data_phase = 1'b0;
    ahb_hwdata = 'x;
    if (waits >= TRANSFER_LIMIT)
      fail($sformatf("AHB %s of 0x%04h never completed", write ? "write" : "read", address));
  endtask

  task automatic ahb_write(input logic [15:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    logic        response;
    ahb_transfer(1'b1, address, wdata, rdata, response);
    if (response !== 1'b0) fail($sformatf("AHB write of 0x%04h: response %b, expected OKAY", address, response));
  endtask

  task automatic ahb_read_check(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    logic        response;
    ahb_transfer(1'b0, address, 'x, rdata, response);
    if (response !== 1'b0) fail($sformatf("AHB read of 0x%04h: response %b, expected OKAY", address, response));
    else if (rdata !== expected) fail($sformatf("AHB read of 0x%04h: 0x%08h, expected 0x%08h", address, rdata, expected));
    else $display("AHB read 0x%04h = 0x%08h", address, rdata);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  task automatic reset_both();
    pipe_rst_n = 1'b0;
    fab_rst_n  = 1'b0;
    #(RESET_FAB_CYCLES * FAB_PERIOD);
    pipe_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // Four-state monitors
  // ---------------------------------------------------------------------------
  // Each counts the edges of its clock since its reset port last fell, and
  // from the settle edge on checks its outputs on every falling edge.
  int pipe_edges = -1;
  int fab_edges  = -1;
  int pipe_known_edge = -1;
  int fab_known_edge  = -1;
  bit monitors_on = 1'b0;

  always @(negedge pipe_rst_n) if (pipe_edges < 0) pipe_edges = 0;
  always @(negedge fab_rst_n) if (fab_edges < 0) fab_edges = 0;
  always @(posedge pipe_clock) if (pipe_edges >= 0) pipe_edges++;
  always @(posedge fab_clock) if (fab_edges >= 0) fab_edges++;

  always @(negedge pipe_clock) begin
    if (monitors_on && pipe_edges >= 0) begin
      if (pipe_known_edge < 0 && !$isunknown({inj_valid, shr_valid, shr_hit, inj_stage}))
        pipe_known_edge = pipe_edges;
      if (pipe_edges >= PIPE_SETTLE && $isunknown({inj_valid, shr_valid, shr_hit, inj_stage}))
        fail($sformatf("pipe edge %0d: inj_valid %b shr_valid %b shr_hit %b inj_stage %b",
                       pipe_edges, inj_valid, shr_valid, shr_hit, inj_stage));
    end
  end

  always @(negedge fab_clock) begin
    if (monitors_on && fab_edges >= 0) begin
      if (fab_known_edge < 0 && !$isunknown({ahb_hreadyout, ahb_hresp}))
        fab_known_edge = fab_edges;
      if (fab_edges >= FAB_SETTLE && $isunknown({ahb_hreadyout, ahb_hresp}))
        fail($sformatf("fabric edge %0d: ahb_hreadyout %b ahb_hresp %b",
                       fab_edges, ahb_hreadyout, ahb_hresp));
    end
  end

  // ---------------------------------------------------------------------------
  // Shadow entries
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] crc8(logic [95:0] key);
    logic [7:0] crc = 8'd0;
    for (int bit_index = 95; bit_index >= 0; bit_index--) begin
      logic feedback = crc[7] ^ key[bit_index];
      crc = {crc[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    return crc;
  endfunction

  task automatic shadow_load(input bit way, input logic [95:0] key, input logic [31:0] action);
    logic [15:0] row = (way ? 16'ha000 : 16'h9000) + 16'(crc8(key)) * 16;
    ahb_write(row + 0, action);
    ahb_write(row + 4, key[31:0]);
    ahb_write(row + 8, key[63:32]);
    ahb_write(row + 12, key[95:64]);
  endtask

  task automatic lookup(input logic [95:0] key, input bit hit, input logic [31:0] action);
    @(negedge pipe_clock);
    shk_valid = 1'b1;
    shk_key   = key;
    @(negedge pipe_clock);
    shk_valid = 1'b0;
    shk_key   = 'x;
    repeat (5) @(negedge pipe_clock);
    if (shr_valid !== 1'b1 || shr_hit !== hit || (hit && shr_action !== action))
      fail($sformatf("lookup of %h: valid %b hit %b action %h, expected hit %b action %h",
                     key, shr_valid, shr_hit, shr_action, hit, action));
  endtask

  // ---------------------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------------------
  task automatic run_scan();
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    shifting  = 1'b1;
    bus_idle();
    ahb_hwdata = '0;
    dbg_stage  = '0;
    dbg_entry  = '0;
    dbg_data   = '0;
    shk_key    = '0;
    $display("shift: %0d cycles at %0.1f ns, both clocks together", STREAM + MAX_CHAIN_FLOPS, SCAN_PERIOD);
    shift_chains();

    // Leave shift, then reset and use the block as after a test
    scan_en = 1'b0;
    @(negedge scan_clock);
    scan_mode = 1'b0;
    #1;
    if (scan_out !== 8'h00) fail($sformatf("scan_out %b with scan_mode low", scan_out));
    shifting = 1'b0;
    running  = 1'b1;
    reset_both();
    repeat (4) @(posedge fab_clock);
    if (inj_valid !== 1'b0 || shr_valid !== 1'b0)
      fail($sformatf("after reset inj_valid %b shr_valid %b", inj_valid, shr_valid));
    ahb_write(16'hc004, 32'h000b_0042);
    ahb_read_check(16'hc004, 32'h000b_0042);
    ahb_write(16'hc000, 32'h0000_0700);
    ahb_read_check(16'hc000, 32'h0000_0700);
    // STATUS after reset shows the built capture buffer depth of 4
    ahb_read_check(16'hc00c, 32'h0004_0000);
    repeat (4) @(negedge pipe_clock);
    if (inj_stage !== 4'd7) fail($sformatf("inj_stage %b after the CTRL write, expected 0111", inj_stage));
  endtask

  task automatic run_xcheck();
    logic [95:0] key_hit  = 96'h0123_4567_89ab_cdef_5a5a_a5a5;
    logic [95:0] key_miss = 96'hfedc_ba98_7654_3210_0f0f_f0f0;

    // Power-up from unknown state, data inputs unknown while not valid
    scan_in    = 'x;
    dbg_stage  = 'x;
    dbg_entry  = 'x;
    dbg_data   = 'x;
    shk_key    = 'x;
    ahb_hwdata = 'x;
    bus_idle();
    monitors_on = 1'b1;
    running = 1'b1;
    reset_both();
    repeat (2) @(posedge fab_clock);

    // Registers, arming and announcements
    ahb_write(16'hc004, 32'h0003_0010);
    ahb_read_check(16'hc004, 32'h0003_0010);
    ahb_write(16'hc000, 32'h0000_0201);
    for (int slot = 0; slot < 80; slot++) begin
      @(negedge pipe_clock);
      ann_valid = slot % 4 == 0;
    end
    @(negedge pipe_clock);
    ann_valid = 1'b0;

    // Shadow lookups, one hit and one miss
    shadow_load(1'b0, key_hit, 32'hcafe_0001);
    lookup(key_hit, 1'b1, 32'hcafe_0001);
    lookup(key_miss, 1'b0, 32'h0);

    // Pipe reset alone during announcements and lookups
    fork
      begin
        pipe_rst_n = 1'b0;
        #(RESET_FAB_CYCLES * FAB_PERIOD);
        pipe_rst_n = 1'b1;
      end
      for (int slot = 0; slot < 60; slot++) begin
        @(negedge pipe_clock);
        ann_valid = slot % 3 == 0;
        shk_valid = slot % 2 == 0;
        shk_key   = shk_valid ? key_hit : 'x;
      end
    join
    @(negedge pipe_clock);
    ann_valid = 1'b0;
    shk_valid = 1'b0;
    shk_key   = 'x;
    repeat (8) @(posedge pipe_clock);

    // Fabric reset alone with the bus idle
    fab_rst_n = 1'b0;
    #(RESET_FAB_CYCLES * FAB_PERIOD);
    fab_rst_n = 1'b1;
    repeat (2) @(posedge fab_clock);
    ahb_read_check(16'hc004, 32'h0001_0000);
    repeat (8) @(posedge fab_clock);

    $display("pipe outputs known from pipe edge %0d, fabric outputs from fabric edge %0d after the resets fell",
             pipe_known_edge, fab_known_edge);
    if (pipe_known_edge < 0 || fab_known_edge < 0) fail("an output was never known");
  endtask

  initial begin
    #(SIM_LIMIT);
    $display("RESULT %s FAIL, no end after %0.0f ns", mode, SIM_LIMIT);
    $fatal(1, "time-out");
  end

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "scan";
    case (mode)
      "scan":   run_scan();
      "xcheck": run_xcheck();
      default:  fail($sformatf("unknown mode %s", mode));
    endcase
    if (failures == 0) begin
      $display("RESULT %s PASS", mode);
      $finish;
    end
    $display("RESULT %s FAIL %0d errors", mode, failures);
    $fatal(1, "%0d errors", failures);
  end

endmodule
