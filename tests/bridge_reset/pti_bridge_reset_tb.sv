// =============================================================================
// pti_bridge_reset_tb.sv  Fabric reset across a row or register write
// =============================================================================

`timescale 1ns / 1fs

module pti_bridge_reset_tb;

  localparam int  RESET_FAB_CYCLES  = 16;
  localparam int  SETTLE_FAB_CYCLES = 8;
  localparam int  STALL_LIMIT       = 200;
  localparam int  INJECT_LIMIT      = 24;
  localparam int  ROW_WORDS         = 4;
  localparam real SIM_LIMIT         = 400_000.0;

  localparam logic [15:0] CTRL  = 16'hC000;
  localparam logic [15:0] TESTS = 16'hC004;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  real  pipe_period = 0.909;
  real  fab_period  = 2.5;
  real  fab_phase   = 0.37;
  logic pipe_clk    = 1'b0;
  logic fab_clk     = 1'b0;

  function automatic void read_clock_plusargs();
    void'($value$plusargs("pipe_period_ns=%f", pipe_period));
    void'($value$plusargs("fab_period_ns=%f", fab_period));
    void'($value$plusargs("fab_phase_ns=%f", fab_phase));
  endfunction

  initial begin
    read_clock_plusargs();
    forever #(pipe_period / 2.0) pipe_clk = ~pipe_clk;
  end

  initial begin
    read_clock_plusargs();
    #(fab_phase);
    forever #(fab_period / 2.0) fab_clk = ~fab_clk;
  end

  // Last pipe_clk edge, for the phase of each trial
  realtime pipe_rise_time = 0.0;

  always @(posedge pipe_clk) pipe_rise_time = $realtime;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------
  logic          pipe_rst_n = 1'b0;
  logic          fab_rst_n  = 1'b0;
  logic          ann_valid  = 1'b0;
  logic          inj_valid;
  logic [7:0]    inj_entry;
  logic [3:0]    inj_stage;
  logic [1023:0] inj_data;
  logic          shr_valid;
  logic          shr_hit;
  logic [31:0]   shr_action;
  logic          ahb_hsel   = 1'b0;
  logic [15:0]   ahb_haddr  = 16'h0000;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [31:0]   ahb_hwdata = 32'h0000_0000;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic [31:0]   ahb_hrdata;
  logic [7:0]    scan_out;

  pti_top dut (
    .pipe_clk      (pipe_clk),
    .pipe_rst_n    (pipe_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .ann_valid     (ann_valid),
    .dbg_valid     (1'b0),
    .dbg_stage     (4'd0),
    .dbg_entry     (8'd0),
    .dbg_data      (1024'd0),
    .inj_valid     (inj_valid),
    .inj_entry     (inj_entry),
    .inj_stage     (inj_stage),
    .inj_data      (inj_data),
    .shk_valid     (1'b0),
    .shk_key       (96'd0),
    .shr_valid     (shr_valid),
    .shr_hit       (shr_hit),
    .shr_action    (shr_action),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (3'b010),
    .ahb_hburst    (3'b000),
    .ahb_hprot     (4'b0000),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Step file
  // ---------------------------------------------------------------------------
  string step_file;
  string target = "";
  int    entry  = -1;
  int    slice = -1;
  int    offsets_ps [$];

  // Words of a line, split at blanks, tabs and line ends
  function automatic void split_words(string line, ref string words [$]);
    string word = "";
    words.delete();
    for (int index = 0; index <= line.len(); index++) begin
      byte character = index < line.len() ? line[index] : " ";
      if (character inside {8'd9, 8'd10, 8'd13, 8'd32}) begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
  endfunction

  function automatic bit is_integer(string word);
    if (word.len() == 0 || word == "-") return 1'b0;
    for (int index = 0; index < word.len(); index++) begin
      if (!(word[index] inside {["0":"9"]}) && !(index == 0 && word[index] == "-")) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void read_steps();
    int    fd;
    string line;
    string words [$];
    int    values [$];
    if (!$value$plusargs("steps=%s", step_file)) $fatal(1, "no +steps=FILE given");
    fd = $fopen(step_file, "r");
    if (fd == 0) $fatal(1, "cannot open step file %s", step_file);
    while ($fgets(line, fd)) begin
      split_words(line, words);
      if (words.size() == 0 || words[0].substr(0, 0) == "#") continue;
      if (words[0] == "target") begin
        if (target != "") $fatal(1, "second target line in %s: %s", step_file, line);
        if (words.size() == 2 && words[1] == "row") target = "row";
        else if (words.size() == 3 && words[1] == "register" && words[2] == "TESTS") target = "register";
        else $fatal(1, "unparsed line in %s: %s", step_file, line);
        continue;
      end
      values.delete();
      for (int index = 1; index < words.size(); index++) begin
        if (!is_integer(words[index])) $fatal(1, "unparsed line in %s: %s", step_file, line);
        if (words[index][0] == "-") values.push_back(-words[index].substr(1, words[index].len() - 1).atoi());
        else values.push_back(words[index].atoi());
      end
      case ({words[0], ":", $sformatf("%0d", values.size())})
        "entry:1": entry = values[0];
        "slice:1": slice = values[0];
        "step:1":  offsets_ps.push_back(values[0]);
        "sweep:3": begin
          if (values[2] <= 0 || values[1] < values[0]) $fatal(1, "empty sweep in %s: %s", step_file, line);
          for (int offset = values[0]; offset <= values[1]; offset += values[2]) offsets_ps.push_back(offset);
        end
        default:   $fatal(1, "unparsed line in %s: %s", step_file, line);
      endcase
    end
    $fclose(fd);
    if (target == "") target = "row";
    if (entry < 0 || entry > 255) $fatal(1, "trace entry %0d is outside 0 to 255", entry);
    if (slice < 0 || slice > 7) $fatal(1, "slice %0d is outside 0 to 7", slice);
    if (offsets_ps.size() == 0) $fatal(1, "no step in %s", step_file);
  endfunction

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------
  // Outputs change at the falling edge of fab_clk, as in the locked testbench.
  // The master abandons its batch at the first falling edge that finds
  // fab_rst_n low, so the data word due then is never driven and ahb_hwdata
  // keeps the previous one.
  logic        ready_sampled = 1'b0;
  logic        resp_sampled  = 1'b0;
  logic [31:0] rdata_sampled;

  always @(posedge fab_clk) begin
    ready_sampled <= ahb_hreadyout;
    resp_sampled  <= ahb_hresp;
    rdata_sampled <= ahb_hrdata;
  end

  logic [15:0] batch_addr  [$];
  logic [31:0] batch_data  [$];
  logic        batch_write [$];
  logic [31:0] last_rdata;

  task automatic queue_transfer(logic write, logic [15:0] addr, logic [31:0] data);
    batch_write.push_back(write);
    batch_addr.push_back(addr);
    batch_data.push_back(data);
  endtask

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic bus_transfers(output bit abandoned, output int errors);
    int count        = batch_addr.size();
    int issued       = 0;
    int finished     = 0;
    int address_slot = -1;
    int data_slot    = -1;
    int stalled      = 0;
    abandoned = 1'b0;
    errors    = 0;
    while (finished < count) begin
      @(negedge fab_clk);
      if (fab_rst_n !== 1'b1) begin
        abandoned = 1'b1;
        bus_idle();
        break;
      end
      if (ready_sampled === 1'b1) begin
        if (data_slot >= 0) begin
          if (resp_sampled !== 1'b0) errors++;
          if (!batch_write[data_slot]) last_rdata = rdata_sampled;
          finished++;
        end
        data_slot = address_slot;
        if (data_slot >= 0 && batch_write[data_slot]) ahb_hwdata = batch_data[data_slot];
        if (issued < count) begin
          address_slot = issued;
          issued++;
          ahb_hsel   = 1'b1;
          ahb_haddr  = batch_addr[address_slot];
          ahb_htrans = 2'b10;
          ahb_hwrite = batch_write[address_slot];
        end else begin
          address_slot = -1;
          bus_idle();
        end
        stalled = 0;
      end else begin
        stalled++;
        if (stalled > STALL_LIMIT) begin
          $display("BENCH ERROR transfer to 0x%04h stalled for %0d cycles", ahb_haddr, stalled);
          errors++;
          bus_idle();
          break;
        end
      end
    end
    batch_write.delete();
    batch_addr.delete();
    batch_data.delete();
  endtask

  // Address phases of the row's words, as the slave samples them
  logic [15:0] row_base;
  realtime     address_edge [ROW_WORDS];

  always @(posedge fab_clk) begin
    if (ahb_hsel === 1'b1 && ahb_htrans === 2'b10 && ahb_hreadyout === 1'b1 &&
        ahb_haddr[15:4] === row_base[15:4]) begin
      address_edge[ahb_haddr[3:2]] = $realtime;
    end
  end

  // Address phase of a TESTS write
  realtime register_edge;

  always @(posedge fab_clk) begin
    if (ahb_hsel === 1'b1 && ahb_htrans === 2'b10 && ahb_hwrite === 1'b1 && ahb_hreadyout === 1'b1 &&
        ahb_haddr === TESTS) begin
      register_edge = $realtime;
    end
  end

  task automatic write_row(logic [31:0] words [ROW_WORDS], output bit abandoned, output int errors);
    for (int word = 0; word < ROW_WORDS; word++) queue_transfer(1'b1, row_base + 16'(4 * word), words[word]);
    bus_transfers(abandoned, errors);
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data, output int errors);
    bit abandoned;
    queue_transfer(1'b1, addr, data);
    bus_transfers(abandoned, errors);
    if (abandoned) errors++;
  endtask

  task automatic read_register(logic [15:0] addr, output logic [31:0] data, output int errors);
    bit abandoned;
    last_rdata = 'x;
    queue_transfer(1'b0, addr, 32'h0000_0000);
    bus_transfers(abandoned, errors);
    data = last_rdata;
    if (abandoned) errors++;
  endtask

  // ---------------------------------------------------------------------------
  // Row read-out through a replay of the entry
  // ---------------------------------------------------------------------------
  task automatic read_row(output logic [127:0] row, output bit seen);
    int errors;
    int total = 0;
    seen = 1'b0;
    row  = 'x;
    write_register(TESTS, 32'h0001_0000 | 32'(entry), errors);
    total += errors;
    write_register(CTRL, 32'h0000_0001, errors);
    total += errors;
    if (total == 0) begin
      @(negedge pipe_clk);
      ann_valid = 1'b1;
      @(negedge pipe_clk);
      ann_valid = 1'b0;
      for (int cycle = 0; cycle < INJECT_LIMIT && !seen; cycle++) begin
        @(negedge pipe_clk);
        if (inj_valid === 1'b1) begin
          seen = inj_entry === 8'(entry);
          row  = inj_data[128 * slice +: 128];
        end
      end
    end
    write_register(CTRL, 32'h0000_0000, errors);
    total += errors;
    if (total != 0) seen = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Trials
  // ---------------------------------------------------------------------------
  function automatic logic [127:0] pack(logic [31:0] words [ROW_WORDS]);
    return {words[3], words[2], words[1], words[0]};
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string hex_row(logic [127:0] row);
    return $sformatf("%08h_%08h_%08h_%08h", row[127:96], row[95:64], row[63:32], row[31:0]);
  endfunction

  realtime fab_rise_time;
  realtime fab_half;
  realtime window_end;
  int      failed       = 0;
  int      bench_errors = 0;

  task automatic fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic run_step(int step, int offset_ps);
    logic [31:0]  old_words [ROW_WORDS];
    logic [31:0]  new_words [ROW_WORDS];
    logic [31:0]  spoiled_words [ROW_WORDS];
    logic [127:0] row;
    realtime      planned_edge;
    realtime      reset_time;
    realtime      offset;
    realtime      pipe_phase;
    bit           seen;
    bit           abandoned;
    bit           in_window;
    bit           timing_ok = 1'b1;
    int           bus_errors;
    string        outcome;

    for (int word = 0; word < ROW_WORDS; word++) begin
      old_words[word] = 32'hA5A5_0000 | 32'(step) << 4 | 32'(word);
      new_words[word] = 32'h5A5A_0000 | 32'(step) << 4 | 32'(word);
    end

    // An abandoned last word leaves word 2 on ahb_hwdata in its place
    spoiled_words    = new_words;
    spoiled_words[3] = new_words[2];

    offset    = offset_ps / 1000.0;
    in_window = offset >= 0.0 && offset < window_end;

    // Old row, confirmed through a replay
    write_row(old_words, abandoned, bus_errors);
    read_row(row, seen);
    if (abandoned || bus_errors != 0 || !seen || row !== pack(old_words)) begin
      $display("BENCH ERROR step %0d: old row not in place, read %s", step, seen ? hex_row(row) : "nothing");
      bench_errors++;
      $display("row  %3d  %7.3f  %s  -      unset    %s  FAIL", step, offset, pad(in_window ? "in" : "out", 3), hex_row(row));
      failed++;
      return;
    end

    // New row, with fab_rst_n dropped against its last-word address edge.
    // The word 0 address phase goes out at the next falling edge, so the
    // slave takes the last word's address three rising edges later.
    foreach (address_edge[word]) address_edge[word] = -1.0;
    @(posedge fab_clk);
    planned_edge = $realtime + (ROW_WORDS * fab_period);
    pipe_phase   = planned_edge - pipe_rise_time;
    while (pipe_phase >= pipe_period) pipe_phase -= pipe_period;
    fork
      begin
        #(planned_edge + offset - $realtime);
        fab_rst_n  = 1'b0;
        reset_time = $realtime;
        #(RESET_FAB_CYCLES * fab_period);
        fab_rst_n  = 1'b1;
      end
      write_row(new_words, abandoned, bus_errors);
    join
    fab_cycles(SETTLE_FAB_CYCLES);

    // Every address phase that went out must have met its planned edge
    for (int word = 0; word < ROW_WORDS; word++) begin
      realtime expected = planned_edge - (ROW_WORDS - 1 - word) * fab_period;
      if (address_edge[word] >= 0.0 && (address_edge[word] - expected > 0.001 || expected - address_edge[word] > 0.001)) begin
        $display("BENCH ERROR step %0d: word %0d address edge at %0.3f ns, planned %0.3f ns", step, word, address_edge[word], expected);
        timing_ok = 1'b0;
      end
    end
    if (address_edge[0] < 0.0) begin
      $display("BENCH ERROR step %0d: the row's first address phase never went out", step);
      timing_ok = 1'b0;
    end

    read_row(row, seen);
    if (!seen)                            outcome = "unread";
    else if (!timing_ok)                  outcome = "untimed";
    else if (row === pack(old_words))     outcome = "old";
    else if (row === pack(new_words))     outcome = "new";
    else if (row === pack(spoiled_words)) outcome = "spoiled";
    else                                  outcome = "other";
    if (!seen || !timing_ok) bench_errors++;

    $display("row  %3d  %7.3f  %s  %5.3f  %s  %s  %s", step, reset_time - planned_edge,
             pad(in_window ? "in" : "out", 3), pipe_phase, pad(outcome, 7), hex_row(row),
             (outcome == "old" || outcome == "new") ? "pass" : "FAIL");
    if (outcome != "old" && outcome != "new") failed++;
  endtask

  // ---------------------------------------------------------------------------
  // Register trials
  // ---------------------------------------------------------------------------
  // Each value has a COUNT of 1 to 19 and no bits outside BASE and COUNT, so
  // it is stored as written. The word written just before TESTS is the one
  // left on ahb_hwdata when the master abandons the TESTS data phase.
  task automatic run_register_step(int step, int offset_ps);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] previous_word;
    logic [31:0] value;
    realtime     planned_edge;
    realtime     reset_time;
    realtime     offset;
    realtime     pipe_phase;
    realtime     expected;
    bit          abandoned;
    bit          in_window;
    bit          timing_ok = 1'b1;
    int          bus_errors;
    int          read_errors;
    int          errors;
    string       outcome;

    old_value     = 32'h0005_0000 | 32'(8'(8'hF2 + step));
    new_value     = 32'h000E_0000 | 32'(8'(8'h99 + step));
    previous_word = 32'h0013_0000 | 32'(8'(8'h68 + step));

    offset    = offset_ps / 1000.0;
    in_window = offset >= 0.0 && offset < window_end;

    // Old value, confirmed through a read
    write_register(TESTS, old_value, bus_errors);
    read_register(TESTS, value, read_errors);
    if (bus_errors != 0 || read_errors != 0 || value !== old_value) begin
      $display("BENCH ERROR step %0d: old TESTS value not in place, read %08h", step, value);
      bench_errors++;
      $display("register  %3d  %7.3f  %s  -      unset    %08h  FAIL", step, offset, pad(in_window ? "in" : "out", 3), value);
      failed++;
      return;
    end

    // Word 0 of the row, then TESTS, with fab_rst_n dropped against the TESTS
    // address edge. The row word's address phase goes out at the next falling
    // edge, so the slave takes the TESTS address two rising edges later.
    address_edge[0] = -1.0;
    register_edge   = -1.0;
    @(posedge fab_clk);
    planned_edge = $realtime + 2 * fab_period;
    pipe_phase   = planned_edge - pipe_rise_time;
    while (pipe_phase >= pipe_period) pipe_phase -= pipe_period;
    fork
      begin
        #(planned_edge + offset - $realtime);
        fab_rst_n  = 1'b0;
        reset_time = $realtime;
        #(RESET_FAB_CYCLES * fab_period);
        fab_rst_n  = 1'b1;
      end
      begin
        queue_transfer(1'b1, row_base, previous_word);
        queue_transfer(1'b1, TESTS, new_value);
        bus_transfers(abandoned, bus_errors);
      end
    join
    fab_cycles(SETTLE_FAB_CYCLES);

    // The row word must have gone out, and TESTS at its planned edge if at all
    expected = planned_edge - fab_period;
    if (address_edge[0] < 0.0 || address_edge[0] - expected > 0.001 || expected - address_edge[0] > 0.001) begin
      $display("BENCH ERROR step %0d: row word address edge at %0.3f ns, planned %0.3f ns", step, address_edge[0], expected);
      timing_ok = 1'b0;
    end
    if (register_edge >= 0.0 && (register_edge - planned_edge > 0.001 || planned_edge - register_edge > 0.001)) begin
      $display("BENCH ERROR step %0d: TESTS address edge at %0.3f ns, planned %0.3f ns", step, register_edge, planned_edge);
      timing_ok = 1'b0;
    end

    // A CTRL read first replaces the old value in the bridge's read data, so
    // that a TESTS read which never crossed cannot pass as old
    read_register(CTRL, value, read_errors);
    read_register(TESTS, value, errors);
    read_errors += errors;
    if (read_errors != 0)             outcome = "unread";
    else if (!timing_ok)              outcome = "untimed";
    else if (value === old_value)     outcome = "old";
    else if (value === new_value)     outcome = "new";
    else if (value === previous_word) outcome = "spoiled";
    else                              outcome = "other";
    if (read_errors != 0 || !timing_ok) bench_errors++;

    $display("register  %3d  %7.3f  %s  %5.3f  %s  %08h  %s", step, reset_time - planned_edge,
             pad(in_window ? "in" : "out", 3), pipe_phase, pad(outcome, 7), value,
             (outcome == "old" || outcome == "new") ? "pass" : "FAIL");
    if (outcome != "old" && outcome != "new") failed++;
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    read_clock_plusargs();
    read_steps();
    row_base = 16'(entry * 128 + slice * 16);

    // Both resets at their minimum length
    #(RESET_FAB_CYCLES * fab_period);
    pipe_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    fab_cycles(SETTLE_FAB_CYCLES);

    // Window from the clocks: the master drives the last word at the falling
    // edge after its address edge, and the pipe side takes a request that is
    // high for one fab_clk cycle only if that cycle holds a pipe_clk edge
    @(posedge fab_clk);
    fab_rise_time = $realtime;
    @(negedge fab_clk);
    fab_half   = $realtime - fab_rise_time;
    window_end = fab_period > pipe_period ? fab_half : 0.0;
    $display("clocks  pipe_clk %0.3f ns  fab_clk %0.3f ns  fab_clk high %0.3f ns", pipe_period, fab_period, fab_half);
    if (target == "row") begin
      $display("window  %0.3f %0.3f ns from the last-word address edge", 0.0, window_end);
      $display("target  entry %0d slice %0d at 0x%04h, last word 0x%04h, %0d steps from %s",
               entry, slice, row_base, row_base + 16'hC, offsets_ps.size(), step_file);
      $display("table  step  reset_ns  window  pipe_phase_ns  outcome  row_words_3_to_0  result");
      foreach (offsets_ps[index]) run_step(index, offsets_ps[index]);
    end else begin
      $display("window  %0.3f %0.3f ns from the TESTS address edge", 0.0, window_end);
      $display("target  register TESTS at 0x%04h after word 0 of entry %0d slice %0d at 0x%04h, %0d steps from %s",
               TESTS, entry, slice, row_base, offsets_ps.size(), step_file);
      $display("table  step  reset_ns  window  pipe_phase_ns  outcome  value  result");
      foreach (offsets_ps[index]) run_register_step(index, offsets_ps[index]);
    end

    $display("end  steps %0d  failed %0d  bench_errors %0d", offsets_ps.size(), failed, bench_errors);
    if (failed != 0 || bench_errors != 0) $error("%0d of %0d steps failed", failed, offsets_ps.size());
    $finish;
  end

  initial begin
    #(SIM_LIMIT);
    $fatal(1, "time limit of %0.0f ns reached", SIM_LIMIT);
  end

endmodule
