// =============================================================================
// pti_inject_rules_tb.sv  Directed cases of the injection rules
// =============================================================================

`timescale 1ns / 1fs

module pti_inject_rules_tb;

  localparam int  RESET_FAB_CYCLES  = 16;
  localparam int  SETTLE_FAB_CYCLES = 8;
  localparam int  STALL_LIMIT       = 200;
  localparam int  DRAIN_LIMIT       = 64;
  localparam int  RESET_WAIT_LIMIT  = 400;
  localparam int  LATENCY           = 6;
  localparam int  PACING            = 16;
  localparam int  HOLDOFF_EDGES     = 8;
  localparam int  MISS_PRINT_LIMIT  = 6;
  localparam real SIM_LIMIT         = 2_000_000.0;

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
  // Trace vectors
  // ---------------------------------------------------------------------------
  function automatic logic [31:0] vector_word(int entry, int slice, int word);
    return {8'(entry), 8'(entry) ^ 8'hA5, 4'(slice), 4'(word), 8'(entry * 29 + slice * 7 + word * 3 + 1)};
  endfunction

  function automatic logic [1023:0] vector(int entry);
    logic [1023:0] data;
    for (int slice = 0; slice < 8; slice++) begin
      for (int word = 0; word < 4; word++) data[128 * slice + 32 * word +: 32] = vector_word(entry, slice, word);
    end
    return data;
  endfunction

  bit            loaded [256];
  logic [1023:0] vectors [256];

  // Loaded entry whose vector this is, or -1
  function automatic int vector_owner(logic [1023:0] data);
    for (int entry = 0; entry < 256; entry++) begin
      if (loaded[entry] && data === vectors[entry]) return entry;
    end
    return -1;
  endfunction

  function automatic string describe_data(logic [1023:0] data);
    int owner = vector_owner(data);
    if (owner >= 0) return $sformatf("the vector of entry %0d", owner);
    if ($isunknown(data)) return "a vector with unknown bits";
    return "a vector of no loaded entry";
  endfunction

  // ---------------------------------------------------------------------------
  // Case file
  // ---------------------------------------------------------------------------
  typedef struct {
    string op;
    string name;
    string tag;
    int    args [3];
    int    argc;
    int    line_number;
  } command_t;

  string    case_file;
  command_t commands [$];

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

  function automatic bit is_number(string word);
    if (word.len() == 0) return 1'b0;
    for (int index = 0; index < word.len(); index++) begin
      if (!(word[index] inside {["0":"9"]})) return 1'b0;
    end
    return 1'b1;
  endfunction

  // One command a line, after # a comment:
  //   case NAME normal|fault  a new case, from a pipe reset; the RTL before
  //                           the mend must fail exactly the fault cases
  //   tests BASE COUNT        TESTS write
  //   ctrl STAGE ARM          CTRL write
  //   wait N                  N pipe edges with ann_valid low
  //   ann                     one announcement
  //   inject ENTRY            one announcement, which the rules must accept
  //                           for ENTRY
  //   stream on|off           ann_valid high at every edge, or not
  //   reset                   pipe reset at its minimum length
  //   reset K N               the same, acting at edge K of the Nth slot
  //                           accepted from here (edge 0 samples the slot)
  // A register write ends at the first pipe edge after its OKAY, and an
  // announcement takes one edge, so "wait 15" between two slots keeps them
  // 16 edges apart.
  function automatic void read_cases();
    int       fd;
    int       number = 0;
    string    line;
    string    words [$];
    command_t command;
    if (!$value$plusargs("cases=%s", case_file)) $fatal(1, "no +cases=FILE given");
    fd = $fopen(case_file, "r");
    if (fd == 0) $fatal(1, "cannot open case file %s", case_file);
    while ($fgets(line, fd)) begin
      bit numbers = 1'b1;
      number++;
      split_words(line, words);
      for (int index = 0; index < words.size(); index++) begin
        if (words[index].substr(0, 0) == "#") begin
          while (words.size() > index) void'(words.pop_back());
          break;
        end
      end
      if (words.size() == 0) continue;
      command = '{op: words[0], name: "", tag: "", args: '{0, 0, 0}, argc: words.size() - 1, line_number: number};
      if (words[0] == "case" || words[0] == "stream") numbers = 1'b0;
      for (int index = 1; index < words.size() && numbers; index++) begin
        if (!is_number(words[index]) || index > 3) $fatal(1, "unparsed line %0d of %s: %s", number, case_file, line);
        command.args[index - 1] = words[index].atoi();
      end
      case ({words[0], ":", $sformatf("%0d", command.argc)})
        "case:2": begin
          if (!(words[2] inside {"normal", "fault"})) $fatal(1, "unparsed line %0d of %s: %s", number, case_file, line);
          command.name = words[1];
          command.tag  = words[2];
        end
        "stream:1": begin
          if (!(words[1] inside {"on", "off"})) $fatal(1, "unparsed line %0d of %s: %s", number, case_file, line);
          command.args[0] = words[1] == "on";
        end
        "tests:2": if (command.args[0] > 255 || command.args[1] > 31) $fatal(1, "value out of range on line %0d of %s", number, case_file);
        "ctrl:2":  if (command.args[0] > 15 || command.args[1] > 1) $fatal(1, "value out of range on line %0d of %s", number, case_file);
        "wait:1", "ann:0", "reset:0": ;
        "inject:1": if (command.args[0] > 255) $fatal(1, "value out of range on line %0d of %s", number, case_file);
        "reset:2": if (command.args[0] < 2 || command.args[1] < 1) $fatal(1, "reset edge below 2 or slot below 1 on line %0d of %s", number, case_file);
        default: $fatal(1, "unparsed line %0d of %s: %s", number, case_file, line);
      endcase
      if (commands.size() == 0 && command.op != "case") $fatal(1, "line %0d of %s comes before the first case", number, case_file);
      commands.push_back(command);
    end
    $fclose(fd);
    if (commands.size() == 0) $fatal(1, "no case in %s", case_file);
  endfunction

  // Entries of every test list in the file, and of the reset list
  function automatic int stored_count(int count);
    return count == 0 ? 1 : (count > 19 ? 19 : count);
  endfunction

  function automatic void mark_entries();
    loaded[0] = 1'b1;
    foreach (commands[index]) begin
      if (commands[index].op == "tests") begin
        for (int test = 0; test < stored_count(commands[index].args[1]); test++) loaded[(commands[index].args[0] + 13 * test) % 256] = 1'b1;
      end
      if (commands[index].op == "inject") loaded[commands[index].args[0]] = 1'b1;
    end
    foreach (loaded[entry]) if (loaded[entry]) vectors[entry] = vector(entry);
  endfunction

  // ---------------------------------------------------------------------------
  // AHB master
  // ---------------------------------------------------------------------------
  // Outputs change at the falling edge of fab_clk, as in the locked testbench
  logic ready_sampled = 1'b0;
  logic resp_sampled  = 1'b0;

  always @(posedge fab_clk) begin
    ready_sampled <= ahb_hreadyout;
    resp_sampled  <= ahb_hresp;
  end

  logic [15:0] batch_addr [$];
  logic [31:0] batch_data [$];
  bit          bus_busy = 1'b0;

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic bus_writes(output int errors);
    int count        = batch_addr.size();
    int issued       = 0;
    int finished     = 0;
    int address_slot = -1;
    int data_slot    = -1;
    int stalled      = 0;
    errors   = 0;
    bus_busy = 1'b1;
    while (finished < count) begin
      @(negedge fab_clk);
      if (ready_sampled === 1'b1) begin
        if (data_slot >= 0) begin
          if (resp_sampled !== 1'b0) errors++;
          finished++;
        end
        data_slot = address_slot;
        if (data_slot >= 0) ahb_hwdata = batch_data[data_slot];
        if (issued < count) begin
          address_slot = issued;
          issued++;
          ahb_hsel   = 1'b1;
          ahb_haddr  = batch_addr[address_slot];
          ahb_htrans = 2'b10;
          ahb_hwrite = 1'b1;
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
    batch_addr.delete();
    batch_data.delete();
    bus_busy = 1'b0;
  endtask

  task automatic write_register(logic [15:0] addr, logic [31:0] data, output int errors);
    batch_addr.push_back(addr);
    batch_data.push_back(data);
    bus_writes(errors);
  endtask

  // Every word of every marked entry, row by row
  task automatic load_entries(output int entries, output int errors);
    entries = 0;
    foreach (loaded[entry]) begin
      if (!loaded[entry]) continue;
      entries++;
      for (int slice = 0; slice < 8; slice++) begin
        for (int word = 0; word < 4; word++) begin
          batch_addr.push_back(16'(128 * entry + 16 * slice + 4 * word));
          batch_data.push_back(vector_word(entry, slice, word));
        end
      end
    end
    bus_writes(errors);
  endtask

  // ---------------------------------------------------------------------------
  // Model of the scheduler rules
  // ---------------------------------------------------------------------------
  bit model_armed         = 1'b0;
  int model_base          = 0;
  int model_count         = 1;
  int model_stage         = 0;
  int model_pointer       = 0;
  int last_accepted_edge  = -1000;
  int holdoff_last_edge   = -1;
  int pending_edge  [$];
  int pending_entry [$];
  int pending_stage [$];
  int pending_slot  [$];

  function automatic void model_reset();
    model_armed   = 1'b0;
    model_base    = 0;
    model_count   = 1;
    model_stage   = 0;
    model_pointer = 0;
  endfunction

  function automatic void model_tests(int base, int count);
    model_base  = base;
    model_count = stored_count(count);
  endfunction

  function automatic void model_ctrl(int stage, int arm);
    if (!model_armed && pending_edge.size() == 0) model_stage = stage > 11 ? 11 : stage;
    if (arm == 1 && !model_armed) model_pointer = 0;
    model_armed = arm == 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Sampling, stimulus and checks at each falling pipe_clk edge
  // ---------------------------------------------------------------------------
  // The falling edge before rising edge k reads what the pipe samples at
  // edge k and drives ann_valid and pipe_rst_n for edge k. Edges are counted
  // from the start of the run.
  int            edge_count       = 0;
  bit            checking         = 1'b0;
  bit            ann_request      = 1'b0;
  bit            ann_stream       = 1'b0;
  int            accepted_total   = 0;
  bit            judged_accepted  = 1'b0;
  int            judged_entry     = -1;
  bit            held_valid       = 1'b0;
  logic [7:0]    held_entry;
  logic [1023:0] held_data;

  bit            reset_now        = 1'b0;
  int            reset_slot_edge  = 0;
  int            reset_slot_count = 0;
  int            reset_fall_edge  = -1;
  bit            reset_low        = 1'b0;
  bit            reset_released   = 1'b0;
  realtime       reset_fall_time;
  int            reset_acts_edge  = -1;

  string         case_name        = "";
  int            case_misses      = 0;
  int            case_injections  = 0;
  int            bench_errors     = 0;
  logic [3:0]    stage_seen       = 4'd0;

  always @(posedge pipe_clk) edge_count++;

  function automatic void miss(int sample_edge, string text);
    case_misses++;
    if (case_misses <= MISS_PRINT_LIMIT) begin
      $display("miss  %s  edge %0d (slot+%0d)  %s", case_name, sample_edge, sample_edge - last_accepted_edge, text);
    end
  endfunction

  function automatic void check_outputs(int sample_edge);
    bit expected = pending_edge.size() != 0 && pending_edge[0] == sample_edge;

    if ($isunknown(inj_valid)) miss(sample_edge, "inj_valid unknown");

    if (expected) begin
      int entry = pending_entry[0];
      int stage = pending_stage[0];
      void'(pending_edge.pop_front());
      void'(pending_entry.pop_front());
      void'(pending_stage.pop_front());
      void'(pending_slot.pop_front());
      case_injections++;
      if (inj_valid !== 1'b1) begin
        miss(sample_edge, $sformatf("inj_valid %b where 1 is expected for entry %0d", inj_valid, entry));
      end else begin
        if (inj_entry !== 8'(entry)) miss(sample_edge, $sformatf("inj_entry %0d where %0d is expected", inj_entry, entry));
        if (inj_data !== vectors[entry]) miss(sample_edge, $sformatf("inj_data is %s where that of entry %0d is expected", describe_data(inj_data), entry));
        if (inj_stage !== 4'(stage)) miss(sample_edge, $sformatf("inj_stage %0d where %0d is expected", inj_stage, stage));
      end
    end else if (inj_valid === 1'b1) begin
      miss(sample_edge, $sformatf("inj_valid 1 with inj_entry %0d where no injection is expected", inj_entry));
    end

    // Held values between transfers
    if (held_valid && inj_valid === 1'b0 && (inj_entry !== held_entry || inj_data !== held_data)) begin
      miss(sample_edge, $sformatf("inj_entry %0d with %s while inj_valid is 0, where inj_entry %0d and its vector are held",
                                  inj_entry, describe_data(inj_data), held_entry));
    end
    if (inj_valid === 1'b1) held_valid = 1'b1;
    held_entry = inj_entry;
    held_data  = inj_data;
  endfunction

  function automatic void judge_announcement(int sample_edge);
    int test;
    judged_accepted = 1'b0;
    judged_entry    = -1;
    if (!model_armed || sample_edge - last_accepted_edge < PACING || sample_edge <= holdoff_last_edge) return;
    if (bus_busy) begin
      $display("BENCH ERROR case %s: announcement at edge %0d during a register write", case_name, sample_edge);
      bench_errors++;
    end
    test = model_pointer >= model_count ? 0 : model_pointer;
    judged_accepted    = 1'b1;
    judged_entry       = (model_base + 13 * test) % 256;
    model_pointer      = test + 1 == model_count ? 0 : test + 1;
    last_accepted_edge = sample_edge;
    accepted_total++;
    pending_edge.push_back(sample_edge + LATENCY);
    pending_entry.push_back(judged_entry);
    pending_stage.push_back(model_stage);
    pending_slot.push_back(sample_edge);
    if (!loaded[judged_entry]) begin
      $display("BENCH ERROR case %s: entry %0d of the slot at edge %0d is not loaded", case_name, judged_entry, sample_edge);
      bench_errors++;
    end
  endfunction

  // The reset acts at the second edge after the one that first samples it
  // low, and cancels every injection whose output register loads from then
  function automatic void drop_reset(int sample_edge, bit timed);
    pipe_rst_n      = 1'b0;
    reset_low       = 1'b1;
    reset_fall_time = $realtime;
    reset_acts_edge = sample_edge + 2;
    model_reset();
    while (pending_edge.size() != 0 && pending_edge[pending_edge.size() - 1] > reset_acts_edge) begin
      void'(pending_edge.pop_back());
      void'(pending_entry.pop_back());
      void'(pending_stage.pop_back());
      void'(pending_slot.pop_back());
    end
    $display("reset  %s  falls before edge %0d, acts at edge %0d%s", case_name, sample_edge, reset_acts_edge,
             timed ? $sformatf(" (slot+%0d)", reset_acts_edge - last_accepted_edge) : "");
  endfunction

  always @(negedge pipe_clk) begin
    automatic int sample_edge = edge_count + 1;

    if (checking) check_outputs(sample_edge);

    // A stage change at edge c holds off the announcements of edges c to c + 8
    if (inj_stage !== stage_seen) begin
      holdoff_last_edge = sample_edge - 1 + HOLDOFF_EDGES;
      stage_seen        = inj_stage;
    end

    ann_valid   = ann_stream || ann_request;
    ann_request = 1'b0;
    if (ann_valid) judge_announcement(sample_edge);
    else judged_accepted = 1'b0;

    if (reset_now) begin
      reset_now = 1'b0;
      drop_reset(sample_edge, 1'b0);
    end else if (reset_slot_edge != 0 && judged_accepted && accepted_total == reset_slot_count) begin
      reset_fall_edge = sample_edge + reset_slot_edge - 2;
      reset_slot_edge = 0;
    end
    if (reset_fall_edge == sample_edge) begin
      reset_fall_edge = -1;
      drop_reset(sample_edge, 1'b1);
    end else if (reset_low && $realtime - reset_fall_time > RESET_FAB_CYCLES * fab_period - 0.001) begin
      pipe_rst_n     = 1'b1;
      reset_low      = 1'b0;
      reset_released = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------
  int failed_cases = 0;
  int case_count   = 0;
  string case_tag  = "";

  task automatic next_edge();
    @(posedge pipe_clk);
  endtask

  task automatic fab_cycles(int count);
    repeat (count) @(posedge fab_clk);
  endtask

  task automatic wait_reset(int line_number);
    int cycles = 0;
    while (!reset_released && cycles < RESET_WAIT_LIMIT) begin
      next_edge();
      cycles++;
    end
    if (!reset_released) begin
      $display("BENCH ERROR case %s: the reset of line %0d never fell and rose", case_name, line_number);
      bench_errors++;
      reset_slot_edge = 0;
      reset_fall_edge = -1;
      if (reset_low) begin
        pipe_rst_n = 1'b1;
        reset_low  = 1'b0;
      end
    end
    reset_released = 1'b0;
    fab_cycles(SETTLE_FAB_CYCLES);
    next_edge();
  endtask

  task automatic drain();
    int cycles = 0;
    while (pending_edge.size() != 0 && cycles < DRAIN_LIMIT) begin
      next_edge();
      cycles++;
    end
    repeat (2) next_edge();
  endtask

  task automatic finish_case();
    if (case_name == "") return;
    drain();
    if (case_injections == 0) begin
      $display("BENCH ERROR case %s: no injection was expected", case_name);
      bench_errors++;
    end
    if (case_misses != 0) failed_cases++;
    $display("result  %s  %s  %s  injections %0d  misses %0d", case_name, case_tag,
             case_misses == 0 ? "PASS" : "FAIL", case_injections, case_misses);
  endtask

  task automatic run_command(command_t command);
    int errors;
    case (command.op)
      "case": begin
        finish_case();
        case_name       = command.name;
        case_tag        = command.tag;
        case_misses     = 0;
        case_injections = 0;
        case_count++;
        reset_now = 1'b1;
        wait_reset(command.line_number);
      end
      "reset": begin
        if (command.argc == 0) begin
          reset_now = 1'b1;
        end else begin
          reset_slot_count = accepted_total + command.args[1];
          reset_slot_edge  = command.args[0];
        end
        wait_reset(command.line_number);
      end
      "tests", "ctrl": begin
        logic [31:0] value;
        if (ann_stream) begin
          $display("BENCH ERROR case %s: register write on line %0d while announcements stream", case_name, command.line_number);
          bench_errors++;
        end
        if (command.op == "tests") value = 32'(command.args[1]) << 16 | 32'(command.args[0]);
        else                       value = 32'(command.args[0]) << 8 | 32'(command.args[1]);
        write_register(command.op == "tests" ? TESTS : CTRL, value, errors);
        if (errors != 0) miss(edge_count, $sformatf("%s write 0x%08h ended ERROR", command.op == "tests" ? "TESTS" : "CTRL", value));
        if (command.op == "tests") model_tests(command.args[0], command.args[1]);
        else                       model_ctrl(command.args[0], command.args[1]);
        next_edge();
      end
      "wait":   repeat (command.args[0]) next_edge();
      "stream": ann_stream = command.args[0];
      "ann": begin
        ann_request = 1'b1;
        next_edge();
      end
      "inject": begin
        ann_request = 1'b1;
        next_edge();
        if (!judged_accepted || judged_entry != command.args[0]) begin
          $display("BENCH ERROR case %s: line %0d asks an injection of entry %0d, the rules give %s", case_name,
                   command.line_number, command.args[0],
                   judged_accepted ? $sformatf("entry %0d", judged_entry) : "no accepted slot");
          bench_errors++;
        end
      end
      default: $fatal(1, "unknown command %s", command.op);
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------
  initial begin
    int entries;
    int errors;
    read_clock_plusargs();
    read_cases();
    mark_entries();

    // Both resets at their minimum length
    #(RESET_FAB_CYCLES * fab_period);
    pipe_rst_n = 1'b1;
    fab_rst_n  = 1'b1;
    fab_cycles(SETTLE_FAB_CYCLES);
    $display("clocks  pipe_clk %0.3f ns  fab_clk %0.3f ns", pipe_period, fab_period);

    load_entries(entries, errors);
    $display("loaded  %0d entries, %0d write errors", entries, errors);
    if (errors != 0) bench_errors++;

    next_edge();
    checking = 1'b1;
    foreach (commands[index]) run_command(commands[index]);
    finish_case();

    $display("end  cases %0d  failed %0d  bench_errors %0d", case_count, failed_cases, bench_errors);
    if (failed_cases != 0 || bench_errors != 0) $error("%0d of %0d cases failed, %0d bench errors", failed_cases, case_count, bench_errors);
    $finish;
  end

  initial begin
    #(SIM_LIMIT);
    $fatal(1, "time limit of %0.0f ns reached", SIM_LIMIT);
  end

endmodule
