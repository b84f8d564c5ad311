// Self-checking testbench of tdmd stepping B0 and its CONTROL register, driven by the cases in tests/b0_cases/<test>/

`timescale 1ns/1ps

module tdmd_b0_tb;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_EARLY = 12'h004;
  localparam logic [11:0] ADDR_LOCK = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h020;
  localparam logic [11:0] ADDR_STICKY = 12'h024;
  localparam logic [11:0] ADDR_CONTROL = 12'h02C;
  localparam logic [11:0] ADDR_CARRIER = 12'h100;
  localparam logic [11:0] ADDR_CARRIER_END = 12'h17C;

  // EARLY, LOOP0, LOOP1, DEMAP, OFFSET, LOCK
  localparam int CONFIG_COUNT = 6;
  localparam logic [31:0] CONFIG_RESET [CONFIG_COUNT] = '{32'h0, 32'h0C06, 32'h0C06, 32'h4040, 32'h6A, 32'h0180_0100};
  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{32'hF, 32'h1F1F, 32'h1F1F, 32'hFFFF, 32'hFF, 32'hFFFF_FFFF};

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int RELOAD_LIMIT = 200;
  localparam real RELOAD_BOUND_NS = 200.0;
  localparam int STATUS_POLL_LIMIT = 200;
  localparam int CONFIG_SETTLE = 40;
  localparam int RATE_START = 500;

  // CONTROL: enables in bits 2:0, those in force in bits 10:8, the stepping in bits 31:24
  localparam logic [7:0] STEPPING = 8'hB0;
  localparam logic [2:0] COPIED = 3'b101;

  // knobs
  string test_name = "workload";
  string case_dir = "";
  real period_ns = 8.51;
  int valid_pct = 100;
  int ready_pct = 100;
  int stall_len = 0;
  int slot0_pause = 0;
  int seed = 1;
  real min_rate = 0.0;
  bit poll_status = 1'b0;
  bit gate_check = 1'b0;
  int watchdog_cycles = 4000;

  // ports
  logic clk_dmd = 1'b0;
  logic pclk = 1'b0;
  logic rst_dmd_n = 1'b0;
  logic presetn = 1'b0;

  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  wire [31:0] prdata;
  wire pready;
  wire pslverr;

  logic [1:0] sym_valid = '0;
  wire [1:0] sym_ready;
  logic [1:0][9:0] sym_i = '0;
  logic [1:0][9:0] sym_q = '0;
  logic [1:0][1:0] sym_slot = '0;
  logic [1:0] sym_frame = '0;

  wire [1:0] soft_valid;
  logic [1:0] soft_ready = '0;
  wire [1:0][1:0] soft_slot;
  wire [1:0] soft_frame;
  wire [1:0][4:0] soft_base0;
  wire [1:0][4:0] soft_base1;
  wire [1:0][4:0] soft_overlay;
  wire [1:0] soft_overlay_valid;
  wire [1:0] soft_combined;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  tdmd dut (
    .clk_dmd(clk_dmd),
    .rst_dmd_n(rst_dmd_n),
    .pclk(pclk),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .sym0_valid(sym_valid[0]),
    .sym0_ready(sym_ready[0]),
    .sym0_i(sym_i[0]),
    .sym0_q(sym_q[0]),
    .sym0_slot(sym_slot[0]),
    .sym0_frame(sym_frame[0]),
    .sym1_valid(sym_valid[1]),
    .sym1_ready(sym_ready[1]),
    .sym1_i(sym_i[1]),
    .sym1_q(sym_q[1]),
    .sym1_slot(sym_slot[1]),
    .sym1_frame(sym_frame[1]),
    .soft0_valid(soft_valid[0]),
    .soft0_ready(soft_ready[0]),
    .soft0_slot(soft_slot[0]),
    .soft0_frame(soft_frame[0]),
    .soft0_base0(soft_base0[0]),
    .soft0_base1(soft_base1[0]),
    .soft0_overlay(soft_overlay[0]),
    .soft0_overlay_valid(soft_overlay_valid[0]),
    .soft0_combined(soft_combined[0]),
    .soft1_valid(soft_valid[1]),
    .soft1_ready(soft_ready[1]),
    .soft1_slot(soft_slot[1]),
    .soft1_frame(soft_frame[1]),
    .soft1_base0(soft_base0[1]),
    .soft1_base1(soft_base1[1]),
    .soft1_overlay(soft_overlay[1]),
    .soft1_overlay_valid(soft_overlay_valid[1]),
    .soft1_combined(soft_combined[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure and progress
  string current_command = "initial reset";
  int unsigned dmd_cycle = 0;
  int unsigned last_progress = 0;
  int quiet_holders = 0;
  longint unsigned cycle_limit = 0;

  // $finish ends the run only after the current time step, so later calls stay quiet.
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR at %0.3f ns (%s): %s", $realtime, current_command, message);
    $display("BENCH FAIL test=%s", test_name);
    $finish;
  endfunction

  function automatic void note(string message);
    $display("note at %0.3f ns: %s", $realtime, message);
  endfunction

  // xorshift, seeded from the test name and +seed
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return limit == 0 ? 0 : random_word() % limit;
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // a random time strictly inside one period
  task automatic random_phase(real period);
    int unsigned span_ps;
    span_ps = int'(period * 1000.0);
    #(real'(1 + random_below(span_ps - 1)) / 1000.0);
  endtask

  // clocks
  initial begin
    clk_dmd = 1'b0;
    forever #(period_ns / 2.0) clk_dmd = ~clk_dmd;
  end

  initial begin
    pclk = 1'b0;
    #(0.001);
    random_phase(PCLK_PERIOD_NS);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // case data
  logic [22:0] symbols [2][$];
  logic [19:0] expected [2][$];
  int segment_starts [2][$];
  int derot_width = -1;
  string stepping = "";
  int model_erasures = -1;
  int model_gated = -1;

  string command_op [$];
  logic [31:0] command_arg [$][6];
  int command_line [$];

  function automatic int open_case_file(string name);
    int handle;
    handle = $fopen({case_dir, name}, "r");
    if (handle == 0)
      fail($sformatf("cannot open %s%s", case_dir, name));
    return handle;
  endfunction

  function automatic void load_symbols(int port);
    int handle;
    int line_number;
    string line;
    string word;
    int unsigned i_value, q_value, slot, frame;
    handle = open_case_file($sformatf("sym%0d.txt", port));
    line_number = 0;
    while ($fgets(line, handle) != 0) begin
      line_number++;
      if ($sscanf(line, "%s", word) != 1 || word[0] == "#")
        continue;
      if ($sscanf(line, "%h %h %h %h", i_value, q_value, slot, frame) != 4 || i_value > 'h3FF || q_value > 'h3FF || slot > 3 || frame > 1)
        fail($sformatf("sym%0d.txt line %0d is not a symbol: %s", port, line_number, line));
      symbols[port].push_back({i_value[9:0], q_value[9:0], slot[1:0], frame[0]});
    end
    $fclose(handle);
  endfunction

  function automatic void load_expected(int port);
    int handle;
    int line_number;
    string line;
    string word;
    int unsigned slot, frame, base0, base1, overlay, overlay_valid, combined;
    handle = open_case_file($sformatf("expect%0d.txt", port));
    line_number = 0;
    segment_starts[port].push_back(0);
    while ($fgets(line, handle) != 0) begin
      line_number++;
      if ($sscanf(line, "%s", word) != 1 || word[0] == "#")
        continue;
      if (word == "segment") begin
        segment_starts[port].push_back(expected[port].size());
        continue;
      end
      if ($sscanf(line, "%h %h %h %h %h %h %h", slot, frame, base0, base1, overlay, overlay_valid, combined) != 7
          || slot > 3 || frame > 1 || base0 > 'h1F || base1 > 'h1F || overlay > 'h1F || overlay_valid > 1 || combined > 1)
        fail($sformatf("expect%0d.txt line %0d is not a lane word: %s", port, line_number, line));
      expected[port].push_back({slot[1:0], frame[0], base0[4:0], base1[4:0], overlay[4:0], overlay_valid[0], combined[0]});
    end
    $fclose(handle);
  endfunction

  function automatic void load_script();
    int handle;
    int line_number;
    string line;
    string op;
    logic [31:0] args [6];
    int fields;
    int wanted;
    handle = open_case_file("script.txt");
    line_number = 0;
    while ($fgets(line, handle) != 0) begin
      line_number++;
      if ($sscanf(line, "%s", op) != 1 || op[0] == "#")
        continue;
      args = '{default: '0};
      case (op)
        "send": begin
          fields = $sscanf(line, "%s %d %d", op, args[0], args[1]);
          wanted = 3;
        end
        "config": begin
          fields = $sscanf(line, "%s %h %h", op, args[0], args[1]);
          wanted = 3;
        end
        "read": begin
          fields = $sscanf(line, "%s %h %h %h", op, args[0], args[1], args[2]);
          wanted = 4;
        end
        "reset_apb": begin
          fields = $sscanf(line, "%s %d %d %d %d", op, args[0], args[1], args[2], args[3]);
          wanted = 5;
        end
        // a reset_dmd may name a write of CONTROL made while the domain is held
        "reset_dmd": begin
          fields = $sscanf(line, "%s %d %d %d %d %h %h", op, args[0], args[1], args[2], args[3], args[4], args[5]);
          wanted = 7;
          if (fields == 7 && {args[4][11:2], 2'b00} != ADDR_CONTROL)
            fields = 0;
          else if (fields != 7) begin
            args = '{default: '0};
            fields = $sscanf(line, "%s %d %d %d %d", op, args[0], args[1], args[2], args[3]);
            wanted = 5;
          end
        end
        "idle": begin
          fields = $sscanf(line, "%s %d", op, args[0]);
          wanted = 2;
        end
        "drain": begin
          fields = 1;
          wanted = 1;
        end
        default: begin
          fields = 0;
          wanted = 1;
        end
      endcase
      if (fields != wanted)
        fail($sformatf("script.txt line %0d is not a command: %s", line_number, line));
      command_op.push_back(op);
      command_arg.push_back(args);
      command_line.push_back(line_number);
    end
    $fclose(handle);
  endfunction

  // Live writes: the script line of the write and how many port 0 symbols of
  // the next send go first. A word inside a live write's window may instead
  // have its form under the roles before the write, keyed by port and word.
  int live_start [int];
  logic [19:0] old_word [int];
  int old_window [int];
  int window_first [int];

  function automatic int word_key(int port, int index);
    return (port << 24) | index;
  endfunction

  function automatic void load_live();
    int handle;
    int line_number;
    string line;
    string op;
    int script_line, start, port, index, number, key;
    int unsigned slot, frame, base0, base1, overlay, overlay_valid, combined;
    handle = open_case_file("live.txt");
    line_number = 0;
    while ($fgets(line, handle) != 0) begin
      line_number++;
      if ($sscanf(line, "%s", op) != 1 || op[0] == "#")
        continue;
      if (op == "live" && $sscanf(line, "%s %d %d", op, script_line, start) == 3 && start > 0) begin
        live_start[script_line] = start;
      end else if (op == "either"
                   && $sscanf(line, "%s %d %d %d %h %h %h %h %h %h %h", op, port, index, number,
                              slot, frame, base0, base1, overlay, overlay_valid, combined) == 11
                   && port >= 0 && port < 2 && index >= 0 && index < expected[port].size() && number >= 0
                   && slot <= 3 && frame <= 1 && base0 <= 'h1F && base1 <= 'h1F && overlay <= 'h1F
                   && overlay_valid <= 1 && combined <= 1) begin
        key = word_key(port, index);
        old_word[key] = {slot[1:0], frame[0], base0[4:0], base1[4:0], overlay[4:0], overlay_valid[0], combined[0]};
        old_window[key] = number;
        if (!window_first.exists(word_key(port, number)))
          window_first[word_key(port, number)] = index;
      end else
        fail($sformatf("live.txt line %0d is not a live write or word: %s", line_number, line));
    end
    $fclose(handle);
  endfunction

  function automatic void load_params();
    int handle;
    string line;
    string word;
    string text;
    int value;
    handle = open_case_file("params.txt");
    while ($fgets(line, handle) != 0) begin
      if ($sscanf(line, "%s %d", word, value) == 2 && word == "derot_width")
        derot_width = value;
      if ($sscanf(line, "%s %d", word, value) == 2 && word == "erasures")
        model_erasures = value;
      if ($sscanf(line, "%s %d", word, value) == 2 && word == "gated")
        model_gated = value;
      if ($sscanf(line, "%s %s", word, text) == 2 && word == "stepping")
        stepping = text;
    end
    $fclose(handle);
    if (derot_width < 0)
      fail("params.txt gives no derot_width");
    if (stepping != "b0")
      fail($sformatf("params.txt gives stepping '%s', but the bench checks B0's cases", stepping));
  endfunction

  // Cross-check the files before anything runs, so that a case fault is not taken for a design fault.
  function automatic void check_case();
    longint symbols_used [2];
    int dmd_resets;
    longint budget;
    int slowdown;
    symbols_used = '{0, 0};
    dmd_resets = 0;
    budget = 20000;
    slowdown = (100 * 100) / (valid_pct * ready_pct) + 1 + stall_len / 8 + slot0_pause;
    foreach (command_op[index]) begin
      case (command_op[index])
        "send", "reset_dmd", "reset_apb": begin
          symbols_used[0] += command_arg[index][0];
          symbols_used[1] += command_arg[index][1];
          budget += 2000 + 4 * slowdown * (command_arg[index][0] + command_arg[index][1]);
          if (command_op[index] != "send")
            budget += command_arg[index][2] + 2 * command_arg[index][3] + 2000;
          if (command_op[index] == "reset_dmd")
            dmd_resets++;
        end
        "idle": budget += command_arg[index][0] + 100;
        default: budget += 4000;
      endcase
    end
    for (int port = 0; port < 2; port++) begin
      if (symbols_used[port] > symbols[port].size())
        fail($sformatf("script.txt sends %0d symbols on port %0d, sym%0d.txt holds %0d", symbols_used[port], port, port, symbols[port].size()));
      if (segment_starts[port].size() != dmd_resets + 1)
        fail($sformatf("expect%0d.txt has %0d segments for %0d rst_dmd_n events", port, segment_starts[port].size(), dmd_resets));
    end
    cycle_limit = budget;
  endfunction

  // CONTROL as the bench knows it: the APB enables, and the clk_dmd copies of
  // bits 0 and 2, which are unknown while a live write of CONTROL may land.
  logic [2:0] control_apb = 3'b000;
  logic [2:0] control_copy = 3'b000;
  bit copy_known = 1'b1;

  // The copies read 0 while the clk_dmd domain is in reset.
  function automatic logic [31:0] control_value(bit in_reset);
    logic [2:0] in_force;
    in_force = (in_reset ? 3'b000 : control_copy & COPIED) | (control_apb & ~COPIED);
    return {STEPPING, 13'h0, in_force, 5'h0, control_apb};
  endfunction

  // Checks of A1 and A2 that met their enable off, where the bench checks A0's outcome
  int first_words = 0;
  int a0_first_words = 0;
  int a0_status_writes = 0;
  int a0_polls = 0;

  // Overlay gate as each of the first four kept symbols of a segment met it: 1 on, 0 off, -1 unknown
  int first_gate [2][4];

  // Lane words are compared in the order of the expected file, segment by
  // segment. A drain waits for one word per kept symbol, so the rotation check
  // is followed here to count them.
  int segment = 0;
  int received [2] = '{0, 0};
  int checked [2] = '{0, 0};
  int kept [2] = '{0, 0};
  logic [1:0] expected_slot [2] = '{2'd0, 2'd0};

  function automatic int segment_size(int port);
    int next_start;
    next_start = segment + 1 < segment_starts[port].size() ? segment_starts[port][segment + 1] : expected[port].size();
    return next_start - segment_starts[port][segment];
  endfunction

  function automatic string word_text(logic [19:0] word);
    return $sformatf("slot %0d frame %0d base0 %0d base1 %0d overlay %0d overlay_valid %0d combined %0d",
                     word[19:18], word[17], $signed(word[16:12]), $signed(word[11:7]), $signed(word[6:2]), word[1], word[0]);
  endfunction

  function automatic logic [19:0] lane_word(int port);
    return {soft_slot[port], soft_frame[port], soft_base0[port], soft_base1[port], soft_overlay[port],
            soft_overlay_valid[port], soft_combined[port]};
  endfunction

  // Gate checks of overlay_gate, made from the lane words alone.
  // Carrier 2 takes carrier 1's samples, so a word of carrier 1, which ensemble 0
  // always sends alone, gives carrier 2's LLR of the same rotation.
  localparam logic [11:0] ADDR_CARRIER3_NOISE = ADDR_CARRIER + 12'h03C;

  int gate_from = -1;
  logic [19:0] gate_words [4];
  logic [4:0] twin_llr [int];
  bit gate_late3 = 1'b0;
  int gate_roles_from = 0;
  int gate_early_frame = -1;
  int gate_lead = -1;
  int gate_counts [4] = '{0, 0, 0, 0};
  int twin_words = 0;
  int twin_zeros = 0;
  string gate_kinds [4] = '{"carrier 3 alone", "carrier 3 combined", "carrier 2 alone", "carrier 2 combined"};

  function automatic logic [4:0] saturate7(logic [4:0] value);
    if ($signed(value) > 5'sd7)
      return 5'd7;
    if ($signed(value) < -5'sd7)
      return 5'(-7);
    return value;
  endfunction

  // A read of carrier 3's noise register starts the checks when it shows the
  // lock bit clear, and every later one must show it clear too.
  function automatic void gate_lock_read(logic [31:0] noise);
    if (noise[31] && gate_from >= 0)
      fail($sformatf("carrier 3 reads locked (%h) after the gate checks started", noise));
    if (!noise[31] && gate_from < 0 && segment == 0) begin
      gate_from = kept[0];
      note($sformatf("carrier 3 reads unlocked, gate checks from lane 0 word %0d", gate_from));
    end
  endfunction

  // Called with every word of lane 0. A rotation is checked once its four words are in.
  function automatic void check_gate(logic [19:0] word, int position);
    int rotation;
    int partner;
    int kind;
    bit late3;
    logic [19:0] early;
    logic [19:0] late;
    logic [4:0] wanted;
    gate_words[position % 4] = word;
    if (position % 4 != 3)
      return;
    rotation = position / 4;
    if (!gate_words[1][1] || gate_words[1][0])
      fail($sformatf("gate check: carrier 1 in rotation %0d is not a late word sent alone (%s)", rotation,
                     word_text(gate_words[1])));
    twin_llr[rotation] = gate_words[1][6:2];
    if (gate_words[2][1] == gate_words[3][1])
      fail($sformatf("gate check: ensemble 1 in rotation %0d has not one early and one late word", rotation));

    // roles, and the lead from the frame starts since they were taken
    late3 = gate_words[3][1];
    early = late3 ? gate_words[2] : gate_words[3];
    late = late3 ? gate_words[3] : gate_words[2];
    if (rotation == 0 || late3 != gate_late3) begin
      gate_late3 = late3;
      gate_roles_from = rotation;
      gate_early_frame = -1;
      gate_lead = -1;
    end
    if (early[17])
      gate_early_frame = rotation;
    if (late[17])
      gate_lead = gate_early_frame >= 0 ? rotation - gate_early_frame : -1;
    if (gate_from < 0 || 4 * rotation < gate_from)
      return;
    twin_words++;
    if (twin_llr[rotation] == 5'd0)
      twin_zeros++;

    // Carrier 3 is unlocked, so its own LLR is 0 and it stores 0 as the early copy.
    if (late3 && !late[0]) begin
      kind = 0;
      wanted = 5'd0;
    end else if (late3) begin
      kind = 1;
      partner = rotation - gate_lead;
      if (gate_lead < 0 || 4 * partner < gate_from || !twin_llr.exists(partner))
        return;
      wanted = saturate7(twin_llr[partner]);
    end else if (!late[0]) begin
      kind = 2;
      wanted = twin_llr[rotation];
    end else begin
      kind = 3;
      if (4 * gate_roles_from < gate_from)
        return;
      wanted = saturate7(twin_llr[rotation]);
    end
    if (late[6:2] !== wanted)
      fail($sformatf("gate check, %s in rotation %0d: overlay %0d, not %0d (carrier 1 gives %0d, lead %0d)",
                     gate_kinds[kind], rotation, $signed(late[6:2]), $signed(wanted), $signed(twin_llr[rotation]),
                     gate_lead));
    gate_counts[kind]++;
  endfunction

  int window_seen [2] = '{-1, -1};
  bit window_new [2] = '{1'b0, 1'b0};

  function automatic void check_word(int port, logic [19:0] word);
    logic [19:0] wanted;
    int index;
    int key;
    if (received[port] >= segment_size(port))
      fail($sformatf("lane %0d gave an extra word in segment %0d after %0d words: %s", port, segment, received[port], word_text(word)));
    index = segment_starts[port][segment] + received[port];
    // Every lock bit is 0 after a reset, so with the overlay gate on the first
    // symbol of each carrier is gated. With the gate off the model alone judges it.
    if (received[port] < 4) begin
      if (first_gate[port][received[port]] == 1) begin
        first_words++;
        if (!word[0] && word[6:2] != 5'd0)
          fail($sformatf("lane %0d segment %0d word %0d, the first of its carrier, has overlay %0d and is not combined",
                         port, segment, received[port], $signed(word[6:2])));
      end else
        a0_first_words++;
    end
    if (gate_check && port == 0 && segment == 0)
      check_gate(word, received[port]);
    wanted = expected[port][index];
    key = word_key(port, index);
    if (old_word.exists(key)) begin
      if (old_window[key] != window_seen[port]) begin
        window_seen[port] = old_window[key];
        window_new[port] = 1'b0;
      end
      if (word === wanted && !window_new[port]) begin
        window_new[port] = 1'b1;
        note($sformatf("lane %0d took live write %0d from word %0d of its window", port, old_window[key],
                       index - window_first[word_key(port, old_window[key])]));
      end else if (word === old_word[key] && !window_new[port])
        wanted = word;
      else if (word === old_word[key])
        fail($sformatf("lane %0d word %0d is in its form before live write %0d, after a word in the form after it", port, index,
                       old_window[key]));
    end
    if (word !== wanted)
      fail($sformatf("lane %0d segment %0d word %0d mismatch\n  expected %s\n  received %s", port, segment, received[port],
                     word_text(wanted), word_text(word)));
    received[port]++;
    checked[port]++;
  endfunction

  // Reset windows. The ports must be closed from the third clock edge after the
  // fall of a reset until the domain has left reset on the third edge after its
  // release, so the fourth sample after release (clk_dmd) and the third (pclk)
  // are still checked.
  bit dmd_window = 1'b1;
  int dmd_after_fall = 0;
  int dmd_after_release = -1;
  bit dmd_trusted = 1'b0;

  // In scan mode the resets bypass their synchronizers, so the ports must be
  // closed from the second edge after a fall (the value left by the first).
  bit scan_dmd_reset = 1'b0;
  int scan_dmd_edges = 0;
  bit scan_apb_reset = 1'b0;
  int scan_apb_edges = 0;

  bit apb_window = 1'b1;
  int apb_after_fall = 0;
  int apb_after_release = -1;
  bit apb_trusted = 1'b0;

  task automatic drop_rst_dmd();
    dmd_window = 1'b1;
    dmd_after_fall = 0;
    dmd_after_release = -1;
    rst_dmd_n = 1'b0;
  endtask

  // The reload is timed from the edge on which the domain leaves reset, and
  // only when presetn stays released through it.
  real dmd_left_time = 0.0;
  real ready_rise_time [2] = '{0.0, 0.0};
  bit reload_timed = 1'b0;

  always @(posedge sym_ready[0])
    ready_rise_time[0] = $realtime;

  always @(posedge sym_ready[1])
    ready_rise_time[1] = $realtime;

  // The reload loads the copies from the APB register before the ports open.
  task automatic raise_rst_dmd();
    dmd_after_release = 0;
    reload_timed = presetn && !apb_window;
    control_copy = control_apb & COPIED;
    copy_known = 1'b1;
    rst_dmd_n = 1'b1;
  endtask

  task automatic drop_presetn();
    reload_timed = 1'b0;
    apb_window = 1'b1;
    apb_after_fall = 0;
    apb_after_release = -1;
    presetn = 1'b0;
  endtask

  task automatic raise_presetn();
    apb_after_release = 0;
    presetn = 1'b1;
  endtask

  // symbol sources and lane sinks
  int next_index [2] = '{0, 0};
  int issued [2] = '{0, 0};
  int limit [2] = '{0, 0};
  bit steady [2] = '{1'b0, 1'b0};
  bit skip_armed = 1'b0;
  int skip_command = 0;
  bit offering [2] = '{1'b0, 1'b0};
  int source_stall [2] = '{0, 0};
  bit force_ready [2] = '{1'b1, 1'b1};
  int sink_stall [2] = '{0, 0};
  bit ready_seen [2] = '{1'b0, 1'b0};
  bit lane_waiting [2] = '{1'b0, 1'b0};
  logic [19:0] lane_held [2];

  longint accepted_total = 0;
  longint rate_mark_total = -1;
  longint rate_mark_cycle = 0;
  longint rate_last_total = 0;
  longint rate_last_cycle = 0;

  always @(posedge clk_dmd) begin
    bit closed;
    int transfers;
    dmd_cycle++;

    // reset window
    closed = 1'b0;
    if (dmd_window) begin
      dmd_after_fall++;
      if (dmd_after_release >= 0)
        dmd_after_release++;
      if (dmd_after_release == 3)
        dmd_left_time = $realtime;
      closed = dmd_after_fall >= 3 && (dmd_after_release < 0 || dmd_after_release <= 4);
      if (dmd_after_fall >= 3)
        dmd_trusted = 1'b1;
      if (dmd_after_release >= 4)
        dmd_window = 1'b0;
    end
    if (scan_dmd_reset) begin
      scan_dmd_edges++;
      if (scan_dmd_edges >= 2 && (sym_ready != 2'b00 || soft_valid != 2'b00))
        fail($sformatf("symK_ready is %b and softK_valid %b on the clk_dmd edge %0d after rst_dmd_n fell in scan mode",
                       sym_ready, soft_valid, scan_dmd_edges));
    end
    if (closed) begin
      if (sym_ready != 2'b00)
        fail($sformatf("symK_ready is %b on the clk_dmd edge %0d after rst_dmd_n fell (%0d after release)",
                       sym_ready, dmd_after_fall, dmd_after_release));
      if (soft_valid != 2'b00)
        fail($sformatf("softK_valid is %b on the clk_dmd edge %0d after rst_dmd_n fell (%0d after release)",
                       soft_valid, dmd_after_fall, dmd_after_release));
    end

    // symbol ports
    transfers = 0;
    for (int port = 0; port < 2; port++) begin
      if (dmd_trusted && sym_ready[port]) begin
        if (!ready_seen[port] && dmd_after_release >= 0 && !sym_valid[port] && steady[port])
          fail($sformatf("bench: port %0d had no symbol up when symK_ready rose", port));
        ready_seen[port] = 1'b1;
      end
      if (dmd_trusted && sym_valid[port] && sym_ready[port]) begin
        if (sym_slot[port] == expected_slot[port]) begin
          if (kept[port] < 4)
            first_gate[port][kept[port]] = copy_known ? int'(control_copy[2]) : -1;
          kept[port]++;
          expected_slot[port]++;
        end
        next_index[port]++;
        transfers++;
        offering[port] = 1'b0;
        last_progress = dmd_cycle;
        if (slot0_pause > 0 && !steady[port] && sym_slot[port] == 2'd0)
          source_stall[port] = random_below(slot0_pause + 1);
      end
      // The ports close on the second edge after the fall, so the rest of the
      // command is dropped there and the next command's first symbol put up.
      if (skip_armed && dmd_after_fall == 2) begin
        next_index[port] = issued[port];
        offering[port] = 1'b0;
        preoffer(port, skip_command);
      end
      if (!offering[port]) begin
        if (next_index[port] < limit[port] && next_index[port] < symbols[port].size()) begin
          if (steady[port])
            offering[port] = 1'b1;
          else if (source_stall[port] > 0)
            source_stall[port]--;
          else if (chance(valid_pct))
            offering[port] = 1'b1;
          else if (stall_len > 0 && random_below(16) == 0)
            source_stall[port] = random_below(stall_len);
        end
      end
      if (offering[port]) begin
        sym_valid[port] <= 1'b1;
        {sym_i[port], sym_q[port], sym_slot[port], sym_frame[port]} <= symbols[port][next_index[port]];
      end else begin
        sym_valid[port] <= 1'b0;
        {sym_i[port], sym_q[port], sym_slot[port], sym_frame[port]} <= 23'(random_word());
      end
    end

    if (skip_armed && dmd_after_fall >= 2)
      skip_armed = 1'b0;

    // throughput over the steady part of the run
    if (transfers > 0) begin
      accepted_total += transfers;
      if (rate_mark_total < 0 && accepted_total >= RATE_START) begin
        rate_mark_total = accepted_total;
        rate_mark_cycle = dmd_cycle;
      end
      rate_last_total = accepted_total;
      rate_last_cycle = dmd_cycle;
    end

    // lanes
    for (int port = 0; port < 2; port++) begin
      if (dmd_trusted) begin
        if (lane_waiting[port] && !(dmd_window && dmd_after_fall >= 3)) begin
          if (!soft_valid[port])
            fail($sformatf("lane %0d dropped softK_valid before its word was taken", port));
          else if (lane_word(port) !== lane_held[port])
            fail($sformatf("lane %0d changed its word while waiting\n  held %s\n  now  %s", port,
                           word_text(lane_held[port]), word_text(lane_word(port))));
        end
        if (soft_valid[port] && soft_ready[port]) begin
          check_word(port, lane_word(port));
          last_progress = dmd_cycle;
          if (dmd_after_release >= 0)
            force_ready[port] = 1'b0;
        end
        lane_waiting[port] = soft_valid[port] && !soft_ready[port];
        lane_held[port] = lane_word(port);
      end
      if (force_ready[port])
        soft_ready[port] <= 1'b1;
      else if (sink_stall[port] > 0) begin
        sink_stall[port]--;
        soft_ready[port] <= 1'b0;
      end else if (chance(ready_pct))
        soft_ready[port] <= 1'b1;
      else begin
        soft_ready[port] <= 1'b0;
        if (stall_len > 0 && random_below(16) == 0)
          sink_stall[port] = random_below(stall_len);
      end
    end

    // watchdog
    if (quiet_holders > 0)
      last_progress = dmd_cycle;
    if (dmd_cycle - last_progress > watchdog_cycles)
      fail($sformatf("watchdog: nothing moved for %0d clk_dmd cycles, lanes gave %0d and %0d words for %0d and %0d kept symbols",
                     watchdog_cycles, received[0], received[1], kept[0], kept[1]));
    if (cycle_limit != 0 && dmd_cycle > cycle_limit)
      fail($sformatf("watchdog: the run took over %0d clk_dmd cycles", cycle_limit));
  end

  // APB monitor
  always @(posedge pclk) begin
    if (scan_apb_reset) begin
      scan_apb_edges++;
      if (scan_apb_edges >= 2 && pready)
        fail($sformatf("pready is high on the pclk edge %0d after presetn fell in scan mode", scan_apb_edges));
    end
    if (apb_window) begin
      apb_after_fall++;
      if (apb_after_release >= 0)
        apb_after_release++;
      if (apb_after_fall >= 3 && (apb_after_release < 0 || apb_after_release <= 3)) begin
        apb_trusted = 1'b1;
        if (pready)
          fail($sformatf("pready is high on the pclk edge %0d after presetn fell (%0d after release)", apb_after_fall, apb_after_release));
      end
      if (apb_after_release >= 3)
        apb_window = 1'b0;
    end
    if (apb_trusted) begin
      if (prdata != 32'h0 && !(psel && penable && !pwrite && pready))
        fail($sformatf("prdata is %h outside the last cycle of a read", prdata));
      if (pslverr && !(psel && penable && pready))
        fail("pslverr is high outside the last cycle of an access");
    end
  end

  // APB master
  bit apb_busy = 1'b0;

  function automatic bit is_mapped(logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    return word_address <= ADDR_LOCK || word_address == ADDR_STATUS || word_address == ADDR_STICKY
           || word_address == ADDR_CONTROL || (word_address >= ADDR_CARRIER && word_address <= ADDR_CARRIER_END);
  endfunction

  // STATUS takes writes while lost_en is set, for its lock-loss flags.
  function automatic bit is_writable(logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    return (word_address >= ADDR_EARLY && word_address <= ADDR_LOCK) || (word_address == ADDR_STATUS && control_apb[1])
           || word_address == ADDR_STICKY || word_address == ADDR_CONTROL;
  endfunction

  function automatic int config_slot(logic [11:0] address);
    logic [11:0] word_address;
    word_address = {address[11:2], 2'b00};
    return (word_address >= ADDR_EARLY && word_address <= ADDR_LOCK) ? int'(word_address[4:2]) - 1 : -1;
  endfunction

  function automatic logic [31:0] id_value();
    return {16'h7464, 8'h01, 8'(derot_width)};
  endfunction

  // idle bus values are random
  task automatic apb_idle();
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'(random_word());
    paddr = 12'(random_word());
    pwdata = random_word();
  endtask

  // One APB3 transfer. With at_once and a free bus the setup phase is put up at
  // once, else just after the next free pclk edge.
  // The master samples on the edge and drives a little after it: in Verilator a
  // task woken by an edge runs ahead of the clocked logic, so a change made on
  // the edge would already be seen by the design on that edge.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data_in, bit at_once,
                              output logic [31:0] data_out, output bit error, output int waits);
    if (!at_once || apb_busy) begin
      @(posedge pclk);
      while (apb_busy)
        @(posedge pclk);
      #(DRIVE_DELAY_NS);
    end
    apb_busy = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = {address[11:2], 2'(random_word())};
    pwdata = write ? data_in : random_word();
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (pready)
        break;
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB %s of %h gets no pready after %0d wait states", write ? "write" : "read", address, APB_WAIT_LIMIT));
    end
    data_out = prdata;
    error = pslverr;
    #(DRIVE_DELAY_NS);
    apb_idle();
    apb_busy = 1'b0;
    last_progress = dmd_cycle;
  endtask

  // expect_waits < 0 accepts any number of wait states
  task automatic apb_write(logic [11:0] address, logic [31:0] data, int expect_waits = -1, bit at_once = 1'b0);
    logic [31:0] unused;
    bit error;
    int waits;
    apb_transfer(1'b1, address, data, at_once, unused, error, waits);
    if (error !== !(is_mapped(address) && is_writable(address)))
      fail($sformatf("write of %h to %h ended with pslverr %0d", data, address, error));
    if (expect_waits >= 0 && waits != expect_waits)
      fail($sformatf("write of %h to %h took %0d wait states, not %0d", data, address, waits, expect_waits));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data, input int expect_waits = -1, input bit at_once = 1'b0);
    bit error;
    int waits;
    apb_transfer(1'b0, address, 32'h0, at_once, data, error, waits);
    if (error !== !is_mapped(address))
      fail($sformatf("read of %h ended with pslverr %0d", address, error));
    if (!is_mapped(address) && data != 32'h0)
      fail($sformatf("read of unmapped %h gave %h", address, data));
    if (expect_waits >= 0 && waits != expect_waits)
      fail($sformatf("read of %h took %0d wait states, not %0d", address, waits, expect_waits));
  endtask

  task automatic apb_check(logic [11:0] address, logic [31:0] value, logic [31:0] mask = 32'hFFFF_FFFF,
                           int expect_waits = -1, bit at_once = 1'b0);
    logic [31:0] data;
    apb_read(address, data, expect_waits, at_once);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, value, mask));
  endtask

  // APB copies of the configuration registers
  logic [31:0] config_shadow [CONFIG_COUNT];

  function automatic void shadow_reset();
    for (int slot = 0; slot < CONFIG_COUNT; slot++)
      config_shadow[slot] = CONFIG_RESET[slot];
    control_apb = 3'b000;
  endfunction

  task automatic check_config_values(bit in_dmd_reset = 1'b0);
    for (int slot = 0; slot < CONFIG_COUNT; slot++)
      apb_check(ADDR_EARLY + 12'(4 * slot), config_shadow[slot], 32'hFFFF_FFFF, 0);
    apb_check(ADDR_CONTROL, control_value(in_dmd_reset), 32'hFFFF_FFFF, 0);
  endtask

  // With lost_en clear a STATUS write answers pslverr and the flags read 0, as in A0.
  task automatic check_flags_off();
    logic [31:0] status;
    apb_write(ADDR_STATUS, random_word() | 32'hA0);
    apb_read(ADDR_STATUS, status, 0);
    if (status[7] || status[5])
      fail($sformatf("a lock-loss flag is set with lost_en clear (STATUS %h)", status));
    a0_status_writes++;
  endtask

  task automatic wait_config_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    forever begin
      apb_read(ADDR_STATUS, status, 0);
      if (!status[1])
        break;
      polls++;
      if (polls > STATUS_POLL_LIMIT)
        fail($sformatf("STATUS.cfg_busy still set after %0d polls", STATUS_POLL_LIMIT));
    end
  endtask

  // Unmapped addresses and read-only registers answer with pslverr and change nothing.
  // CONTROL's read-only and unlisted bits ignore a write.
  task automatic check_register_map();
    logic [11:0] unmapped [6];
    logic [31:0] data;
    unmapped = '{12'h01C, 12'h028, 12'h030, 12'h0FC, 12'h180, 12'(12'h180 + 4 * random_below(928))};
    check_config_values(1'b1);
    apb_check(ADDR_STICKY, 32'h0, 32'hFFFF_FFFF, 0);
    foreach (unmapped[index]) begin
      apb_read(unmapped[index], data);
      apb_write(unmapped[index], random_word());
    end
    apb_write(ADDR_ID, random_word());
    apb_write(ADDR_CARRIER + 12'(4 * random_below(32)), random_word());
    check_flags_off();
    apb_write(ADDR_CONTROL, random_word() & ~32'h7, 0);
    apb_check(ADDR_ID, id_value(), 32'hFFFF_FFFF, 0);
    check_config_values(1'b1);
  endtask

  // symbol stream control, always changed away from the rising edge
  task automatic issue(int count0, int count1);
    @(negedge clk_dmd);
    issued[0] += count0;
    issued[1] += count1;
    limit = issued;
    steady = '{1'b0, 1'b0};
  endtask

  task automatic wait_issued();
    while (next_index[0] != issued[0] || next_index[1] != issued[1])
      @(negedge clk_dmd);
  endtask

  // Put up the next command's first symbol with valid held, so that the first
  // edge with symK_ready high after a reset is a transfer.
  function automatic void preoffer(int port, int command_index);
    limit[port] = issued[port];
    steady[port] = 1'b0;
    if (command_index < command_op.size()
        && (command_op[command_index] == "send" || command_op[command_index] == "reset_dmd" || command_op[command_index] == "reset_apb")
        && command_arg[command_index][port] > 0) begin
      limit[port] = issued[port] + 1;
      steady[port] = 1'b1;
    end
  endfunction

  // A scrambled value and then the shadow value, so the reload must take the second write.
  // CONTROL is picked too, with only bits 0 and 2 scrambled, since bit 1 acts
  // at once and would clear the flags.
  task automatic write_in_dmd_reset();
    int slot;
    logic [31:0] scrambled;
    slot = random_below(CONFIG_COUNT + 1);
    if (slot == CONFIG_COUNT) begin
      scrambled = {29'(random_word()), control_apb ^ (3'(random_word()) & COPIED)};
      apb_write(ADDR_CONTROL, scrambled, 0, 1'b1);
      apb_write(ADDR_CONTROL, {29'(random_word()), control_apb}, 0, 1'b1);
      return;
    end
    scrambled = (config_shadow[slot] ^ random_word()) & CONFIG_MASK[slot];
    apb_write(ADDR_EARLY + 12'(4 * slot), scrambled, 0, 1'b1);
    apb_write(ADDR_EARLY + 12'(4 * slot), config_shadow[slot], 0, 1'b1);
  endtask

  // STATUS.dmd_reset is given four pclk edges after the domain has entered or
  // left reset. Each access takes two pclk edges from an edge.
  function automatic bit apb_time_left(real release_time, int accesses);
    return $realtime + (2 * accesses) * PCLK_PERIOD_NS + 10.0 < release_time;
  endfunction

  // A write of CONTROL named by the script, made once the reset has cleared
  // both lock summaries. Bit 1 acts at once. Set from clear it finds both flags
  // at 0, and no summary can fall again before the release, so they stay 0. Set
  // again it keeps the flags that the reset's own fall set, and cleared it
  // clears them. The copies read 0 until the reload.
  bit reset_control_wanted = 1'b0;
  logic [31:0] reset_control_data = '0;
  bit reset_control_done = 1'b0;
  int reset_control_writes = 0;
  int reset_flags_kept = 0;

  task automatic write_control_in_dmd_reset(logic [31:0] data);
    logic [31:0] status;
    logic [1:0] flags_before;
    logic [1:0] flags_wanted;
    bit was_on;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status, 0, 1'b1);
      polls++;
      if (polls > 8)
        fail($sformatf("the lock summaries still read %b after %0d STATUS reads during rst_dmd_n (STATUS %h)",
                       {status[6], status[4]}, polls, status));
    end while (status[6] || status[4] || !status[0]);

    // a flag shows at the latest on the read after the one that shows its fall
    apb_read(ADDR_STATUS, status, 0, 1'b1);
    was_on = control_apb[1];
    flags_before = {status[7], status[5]};
    if (!was_on && flags_before != 2'b00)
      fail($sformatf("a lock-loss flag is set during rst_dmd_n with lost_en clear (STATUS %h)", status));

    control_apb = data[2:0];
    apb_write(ADDR_CONTROL, data, 0, 1'b1);
    apb_check(ADDR_CONTROL, control_value(1'b1), 32'hFFFF_FFFF, 0, 1'b1);
    flags_wanted = was_on && data[1] ? flags_before : 2'b00;
    for (int round = 0; round < 3; round++) begin
      apb_read(ADDR_STATUS, status, 0, 1'b1);
      if (!status[0] || status[6] || status[4] || {status[7], status[5]} != flags_wanted)
        fail($sformatf("STATUS %h during rst_dmd_n after CONTROL = %h, lost_en %0d before it, flags %b before it, expected flags %b",
                       status, data, was_on, flags_before, flags_wanted));
      // A write of 0 clears nothing, and answers as the new lost_en says.
      if (round < 2)
        apb_write(ADDR_STATUS, 32'h0, data[1] ? 0 : -1, 1'b1);
      repeat (3) @(posedge pclk);
      #(DRIVE_DELAY_NS);
    end
    reset_control_writes++;
    if (flags_wanted != 2'b00)
      reset_flags_kept++;
    note($sformatf("CONTROL = %h written during rst_dmd_n, lost_en %0d before it, flags %b before and %b after",
                   data, was_on, flags_before, flags_wanted));
  endtask

  // APB checks while the clk_dmd domain is in reset, each started only where it
  // ends before the planned release
  task automatic check_apb_in_dmd_reset(real release_time);
    logic [31:0] status;
    while (dmd_after_fall < 3)
      @(negedge clk_dmd);
    repeat (2) @(posedge pclk);
    if (!apb_time_left(release_time, 1)) begin
      note("rst_dmd_n too short for APB accesses inside it");
      return;
    end
    apb_read(ADDR_STATUS, status, 0, 1'b1);
    if (!status[0])
      fail($sformatf("STATUS.dmd_reset reads 0 during rst_dmd_n (STATUS %h)", status));
    if (reset_control_wanted) begin
      write_control_in_dmd_reset(reset_control_data);
      reset_control_done = 1'b1;
    end
    if (!apb_time_left(release_time, 1)) begin
      note("rst_dmd_n too short for a CARRIER read inside it");
      return;
    end
    apb_check(ADDR_CARRIER + 12'(4 * random_below(32)), 32'h0, 32'hFFFF_FFFF, 0, 1'b1);
    if (!apb_time_left(release_time, 2)) begin
      note("rst_dmd_n too short for writes inside it");
      return;
    end
    write_in_dmd_reset();
    if (!apb_time_left(release_time, 1)) begin
      note("rst_dmd_n too short for a CONTROL read inside it");
      return;
    end
    apb_check(ADDR_CONTROL, control_value(1'b1), 32'hFFFF_FFFF, 0, 1'b1);
  endtask

  // After the release: an access in the first pclk cycle, then STATUS.dmd_reset clears.
  task automatic check_apb_after_dmd_reset();
    logic [31:0] status;
    if (apb_busy)
      note("APB still busy at the release of rst_dmd_n, no access in its first cycle");
    else
      apb_check(ADDR_CARRIER + 12'(4 * random_below(32)), 32'h0, 32'hFFFF_FFFF, 0, 1'b1);
    while (dmd_after_release < 3)
      @(negedge clk_dmd);
    repeat (2) @(posedge pclk);
    apb_read(ADDR_STATUS, status, 0, 1'b1);
    if (status[0])
      fail($sformatf("STATUS.dmd_reset still set four pclk cycles after the clk_dmd domain left reset (STATUS %h)", status));
  endtask

  // The APB checks around rst_dmd_n run beside the script, in processes of their own.
  bit in_reset_request = 1'b0;
  real planned_release = 0.0;
  bit after_reset_done = 1'b1;

  initial forever begin
    wait (in_reset_request);
    in_reset_request = 1'b0;
    check_apb_in_dmd_reset(planned_release);
  end

  initial forever begin
    @(posedge rst_dmd_n);
    if (scan_mode)
      continue;
    after_reset_done = 1'b0;
    check_apb_after_dmd_reset();
    after_reset_done = 1'b1;
  end

  task automatic check_reload_time();
    real delay [2];
    for (int port = 0; port < 2; port++) begin
      delay[port] = ready_rise_time[port] - dmd_left_time;
      if (delay[port] <= 0.0)
        fail($sformatf("symK_ready of port %0d rose before the clk_dmd domain left reset", port));
      else if (delay[port] > RELOAD_BOUND_NS)
        fail($sformatf("symK_ready of port %0d rose %0.1f ns after the clk_dmd domain left reset, more than %0.0f ns",
                       port, delay[port], RELOAD_BOUND_NS));
    end
    note($sformatf("reload: symK_ready rose %0.1f and %0.1f ns after the clk_dmd domain left reset", delay[0], delay[1]));
  endtask

  task automatic wait_ports_open();
    int cycles;
    cycles = 0;
    while (!(ready_seen[0] && ready_seen[1])) begin
      @(posedge clk_dmd);
      cycles++;
      if (cycles > RELOAD_LIMIT)
        fail($sformatf("symK_ready is %b %0d clk_dmd cycles after rst_dmd_n was released", {ready_seen[1], ready_seen[0]}, RELOAD_LIMIT));
    end
    if (reload_timed)
      check_reload_time();
    @(negedge clk_dmd);
    steady = '{1'b0, 1'b0};
    while (!after_reset_done)
      @(negedge clk_dmd);
  endtask

  function automatic void close_segment();
    segment++;
    received = '{0, 0};
    kept = '{0, 0};
    expected_slot = '{2'd0, 2'd0};
  endfunction

  // commands
  task automatic run_reset_dmd(int count0, int count1, int delay, int hold, int next_command, bit write_control = 1'b0,
                               logic [31:0] control_data = '0);
    if (hold < 3) begin
      note($sformatf("rst_dmd_n held 3 cycles, not %0d", hold));
      hold = 3;
    end
    issue(count0, count1);
    repeat (delay) @(posedge clk_dmd);
    random_phase(period_ns);
    quiet_holders++;
    force_ready = '{1'b1, 1'b1};
    skip_command = next_command;
    skip_armed = 1'b1;
    planned_release = $realtime + (hold - 1) * period_ns;
    reset_control_wanted = write_control;
    reset_control_data = control_data;
    reset_control_done = 1'b0;
    drop_rst_dmd();
    in_reset_request = 1'b1;
    repeat (hold) @(posedge clk_dmd);
    if (write_control && !reset_control_done)
      fail($sformatf("rst_dmd_n held %0d cycles, too short for the write of CONTROL and its checks inside it", hold));
    reset_control_wanted = 1'b0;
    random_phase(period_ns);
    ready_seen = '{1'b0, 1'b0};
    close_segment();
    raise_rst_dmd();
    wait_ports_open();
    quiet_holders--;
  endtask

  task automatic run_reset_apb(int count0, int count1, int delay, int hold);
    issue(count0, count1);
    repeat (delay) @(posedge clk_dmd);
    @(posedge pclk);
    while (apb_busy)
      @(posedge pclk);
    apb_busy = 1'b1;
    random_phase(PCLK_PERIOD_NS);
    drop_presetn();
    repeat (hold) @(posedge pclk);
    random_phase(PCLK_PERIOD_NS);
    raise_presetn();
    shadow_reset();
    apb_busy = 1'b0;
    apb_check(ADDR_ID, id_value(), 32'hFFFF_FFFF, -1, 1'b1);
    check_config_values();
    check_flags_off();
    wait_issued();
  endtask

  // With +poll_status, STATUS is read back to back while a send runs. Nothing
  // clears a flag then, a flag may rise only with a fall of its lock summary,
  // and it must read 1 at the latest on the read after the one that first
  // shows the fall (the flag is set in the pclk cycle after the fall). With
  // lost_en clear the flags must stay 0, as in A0.
  //
  // A live write runs between two polls, so the reads on either side of it
  // are four pclk cycles apart. When it sets lost_en, a summary that reads 1
  // before it and 0 after it fell within those cycles, where the flag may be
  // set or not (a race). The flag may then rise on either of the two reads
  // after the write, and never later. A summary that still reads 1 after the
  // write falls with lost_en in force and owes its flag, and one that read 0
  // before it fell with lost_en clear and leaves the flag at 0.
  bit polling = 1'b0;
  bit poll_busy = 1'b0;
  int poll_reads = 0;
  int poll_falls = 0;
  int poll_same_read = 0;

  bit poll_write_wanted = 1'b0;
  logic [11:0] poll_write_address;
  logic [31:0] poll_write_data;
  int race_writes = 0;
  int race_before = 0;
  int race_window = 0;
  int race_after = 0;
  int race_after_close = 0;
  int race_window_set = 0;

  task automatic poll_lock_flags();
    logic [31:0] status;
    logic [31:0] last;
    bit [1:0] owed;
    bit [1:0] grace;
    bit [1:0] fell_off;
    bit [1:0] watching;
    bit first;
    bit enabled;
    int reads_after;
    bit lock_now, lost_now, lock_last, lost_last;
    first = 1'b1;
    owed = '0;
    grace = '0;
    fell_off = '0;
    watching = '0;
    enabled = 1'b0;
    reads_after = 0;
    while (polling) begin
      if (poll_write_wanted) begin
        enabled = {poll_write_address[11:2], 2'b00} == ADDR_CONTROL && !control_apb[1] && poll_write_data[1];
        if ({poll_write_address[11:2], 2'b00} == ADDR_CONTROL)
          control_apb = poll_write_data[2:0];
        apb_write(poll_write_address, poll_write_data, 0, 1'b1);
        poll_write_wanted = 1'b0;
        reads_after = 0;
        if (enabled)
          race_writes++;
        continue;
      end
      apb_read(ADDR_STATUS, status, 0, 1'b1);
      poll_reads++;
      reads_after++;
      if (!control_apb[1]) begin
        if (status[7] || status[5])
          fail($sformatf("a lock-loss flag is set with lost_en clear (STATUS %h)", status));
        a0_polls++;
        for (int port = 0; port < 2; port++)
          if (!first && last[4 + 2 * port] && !status[4 + 2 * port])
            fell_off[port] = 1'b1;
        last = status;
        first = 1'b0;
        continue;
      end
      for (int port = 0; port < 2; port++) begin
        lock_now = status[4 + 2 * port];
        lost_now = status[5 + 2 * port];
        lock_last = last[4 + 2 * port];
        lost_last = last[5 + 2 * port];
        if (first)
          continue;
        if (enabled && reads_after == 1) begin
          if (lock_last && !lock_now) begin
            race_window++;
            grace[port] = 1'b1;
          end else if (lock_last)
            watching[port] = 1'b1;
          else if (fell_off[port])
            race_before++;
          note($sformatf("lost_en set by live write %0d, lock%0d %s", race_writes, port,
                         lock_last && !lock_now ? "fell around it" : lock_last ? "still high after it"
                         : fell_off[port] ? "fell before it" : "low before it"));
        end
        if (lost_last && !lost_now)
          fail($sformatf("STATUS.lost%0d cleared while symbols flow (STATUS %h, before %h)", port, status, last));
        if (owed[port] && !lost_now)
          fail($sformatf("STATUS.lost%0d still clear on the second read after lock%0d fell (STATUS %h, before %h)",
                         port, port, status, last));
        if (!lost_last && lost_now && !owed[port] && !(lock_last && !lock_now) && !grace[port])
          fail($sformatf("STATUS.lost%0d set without a fall of lock%0d (STATUS %h, before %h)", port, port, status, last));
        owed[port] = 1'b0;
        if (grace[port] && reads_after == 2) begin
          race_window_set += lost_now;
          grace[port] = 1'b0;
        end
        if (lock_last && !lock_now && !(enabled && reads_after == 1)) begin
          poll_falls++;
          if (!lost_last && lost_now)
            poll_same_read++;
          owed[port] = !lost_now;
          if (watching[port]) begin
            race_after++;
            if (reads_after == 2)
              race_after_close++;
            watching[port] = 1'b0;
          end
        end
      end
      last = status;
      first = 1'b0;
    end
  endtask

  initial forever begin
    wait (polling);
    poll_busy = 1'b1;
    poll_lock_flags();
    poll_busy = 1'b0;
  end

  // The same value is written a second time at once to see it wait for the
  // transfer of the first. EARLY and STICKY are left out, where a second write
  // could act differently from the first.
  // A write of CONTROL puts bit 1 in force at once, so a STATUS write put up as
  // it completes answers as the new lost_en says. With lost_en set that write
  // completes at once while the transfer of bits 0 and 2 still runs, and the
  // repeat of CONTROL after it must still wait. With lost_en clear a STATUS
  // write may wait for the transfer, as in A0, so there is no repeat. CONTROL
  // then reads the new copies as soon as STATUS.cfg_busy is clear.
  task automatic run_config(logic [11:0] address, logic [31:0] data);
    logic [31:0] status;
    logic [31:0] unused;
    bit error;
    int waits;
    int slot;
    bit control;
    wait_issued();
    repeat (CONFIG_SETTLE) @(posedge clk_dmd);
    apb_read(ADDR_STATUS, status, 0);
    slot = config_slot(address);
    control = {address[11:2], 2'b00} == ADDR_CONTROL;
    if (control)
      control_apb = data[2:0];
    apb_write(address, data, status[1] ? -1 : 0, 1'b1);
    if (control) begin
      apb_write(ADDR_STATUS, 32'h0, control_apb[1] ? 0 : -1, 1'b1);
      if (!control_apb[1])
        a0_status_writes++;
    end
    if (slot > 0 || (control && control_apb[1])) begin
      apb_transfer(1'b1, address, data, 1'b1, unused, error, waits);
      if (error || waits == 0)
        fail($sformatf("a write to %h during a configuration transfer ended after %0d wait states with pslverr %0d", address, waits, error));
    end
    wait_config_done();
    if (slot >= 0) begin
      config_shadow[slot] = data & CONFIG_MASK[slot];
      apb_check(address, config_shadow[slot], 32'hFFFF_FFFF, 0);
    end
    if (control) begin
      control_copy = control_apb & COPIED;
      apb_check(ADDR_CONTROL, control_value(1'b0), 32'hFFFF_FFFF, 0);
    end
  endtask

  // The write starts while the next send runs, so it takes effect at a symbol
  // that the bench does not choose.
  task automatic run_live_config(logic [11:0] address, logic [31:0] data, int start, int count0, int count1);
    logic [31:0] status;
    int first;
    int slot;
    bit control;
    wait_issued();
    apb_read(ADDR_STATUS, status, 0);
    if (status[1])
      fail($sformatf("STATUS.cfg_busy is set before a live write (STATUS %h)", status));
    control = {address[11:2], 2'b00} == ADDR_CONTROL;
    if (control)
      copy_known = 1'b0;
    first = next_index[0];
    issue(count0, count1);
    polling = poll_status;
    while (next_index[0] < first + start)
      @(negedge clk_dmd);
    if (polling) begin
      poll_write_address = address;
      poll_write_data = data;
      poll_write_wanted = 1'b1;
      wait (!poll_write_wanted);
    end else begin
      if (control)
        control_apb = data[2:0];
      apb_write(address, data, 0, 1'b1);
    end
    wait_issued();
    polling = 1'b0;
    wait (!poll_busy);
    wait_config_done();
    slot = config_slot(address);
    if (slot >= 0) begin
      config_shadow[slot] = data & CONFIG_MASK[slot];
      apb_check(address, config_shadow[slot], 32'hFFFF_FFFF, 0);
    end
    if (control) begin
      control_copy = control_apb & COPIED;
      copy_known = 1'b1;
      apb_check(ADDR_CONTROL, control_value(1'b0), 32'hFFFF_FFFF, 0);
    end
  endtask

  task automatic run_send(int count0, int count1);
    issue(count0, count1);
    polling = poll_status;
    wait_issued();
    polling = 1'b0;
    wait (!poll_busy);
  endtask

  task automatic run_read(logic [11:0] address, logic [31:0] value, logic [31:0] mask);
    logic [31:0] data;
    wait_issued();
    repeat (CONFIG_SETTLE) @(posedge clk_dmd);
    apb_read(address, data, address >= ADDR_CARRIER ? -1 : 0);
    if ((data & mask) !== (value & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, value, mask));
    if (gate_check && {address[11:2], 2'b00} == ADDR_CARRIER3_NOISE)
      gate_lock_read(data);
  endtask

  task automatic run_drain();
    for (int port = 0; port < 2; port++)
      if (kept[port] > segment_size(port))
        fail($sformatf("port %0d has %0d kept symbols in segment %0d, expect%0d.txt %0d words", port, kept[port], segment, port, segment_size(port)));
    while (received[0] != kept[0] || received[1] != kept[1])
      @(negedge clk_dmd);
  endtask

  task automatic run_idle(int cycles);
    quiet_holders++;
    repeat (cycles) @(posedge clk_dmd);
    quiet_holders--;
  endtask

  // Every carrier's loop state is 0 after reset until its first symbol.
  task automatic check_carriers_clear();
    for (int index = 0; index < 32; index++)
      apb_check(ADDR_CARRIER + 12'(4 * index), 32'h0);
  endtask

  task automatic initial_reset();
    logic [31:0] status;
    bit symbols_offered;
    apb_idle();
    shadow_reset();
    preoffer(0, 0);
    preoffer(1, 0);
    quiet_holders++;

    // both resets for twelve pclk cycles, about 28 clk_dmd cycles
    repeat (12) @(posedge pclk);
    random_phase(PCLK_PERIOD_NS);
    raise_presetn();
    apb_check(ADDR_ID, id_value(), 32'hFFFF_FFFF, -1, 1'b1);
    if (derot_width < 10 || derot_width > 14)
      fail($sformatf("params.txt gives derot_width %0d, outside 10 to 14", derot_width));
    apb_read(ADDR_STATUS, status, 0);
    if (!status[0])
      fail($sformatf("STATUS.dmd_reset reads 0 during rst_dmd_n (STATUS %h)", status));
    if (status[7] || status[5])
      fail($sformatf("a lock-loss flag is set after presetn (STATUS %h)", status));
    apb_check(ADDR_CARRIER + 12'(4 * random_below(32)), 32'h0, 32'hFFFF_FFFF, 0);
    check_register_map();
    write_in_dmd_reset();

    @(posedge clk_dmd);
    random_phase(period_ns);
    ready_seen = '{1'b0, 1'b0};
    symbols_offered = steady[0] || steady[1];
    raise_rst_dmd();
    wait_ports_open();
    if (!symbols_offered)
      check_carriers_clear();
    quiet_holders--;
  endtask

  // Scan mode with scan_en low, at the end of a run. The specification gives no
  // reload time in scan mode, so symK_ready is left unchecked after the release.
  task automatic check_scan_bypass();
    logic [31:0] status;
    logic [31:0] locked;
    current_command = "scan mode";
    quiet_holders++;
    @(negedge clk_dmd);
    scan_mode = 1'b1;
    repeat (4) @(posedge pclk);

    // presetn, with an ID read in the first pclk cycle after the release
    random_phase(PCLK_PERIOD_NS);
    scan_apb_edges = 0;
    scan_apb_reset = 1'b1;
    presetn = 1'b0;
    repeat (6) @(posedge pclk);
    random_phase(PCLK_PERIOD_NS);
    scan_apb_reset = 1'b0;
    presetn = 1'b1;
    shadow_reset();
    apb_check(ADDR_ID, id_value(), 32'hFFFF_FFFF, 0, 1'b1);
    check_config_values();
    apb_read(ADDR_STATUS, locked, 0);
    if (locked[7] || locked[5])
      fail($sformatf("a lock-loss flag is set after presetn in scan mode (STATUS %h)", locked));

    // rst_dmd_n
    @(posedge clk_dmd);
    random_phase(period_ns);
    scan_dmd_edges = 0;
    scan_dmd_reset = 1'b1;
    rst_dmd_n = 1'b0;
    repeat (4) @(posedge pclk);
    apb_read(ADDR_STATUS, status, 0);
    if (!status[0])
      fail($sformatf("STATUS.dmd_reset reads 0 during rst_dmd_n in scan mode (STATUS %h)", status));
    // The presetn above has cleared lost_en, so the reset sets no flag.
    if ({status[7], status[5]} != (control_apb[1] ? {locked[6], locked[4]} : 2'b00))
      fail($sformatf("lock-loss flags %b after rst_dmd_n in scan mode, lock summaries were %b before it, lost_en %0d (STATUS %h)",
                     {status[7], status[5]}, {locked[6], locked[4]}, control_apb[1], status));
    if (!control_apb[1])
      note("scan mode: lost_en is clear after presetn, so rst_dmd_n must leave both flags at 0, as in A0");
    @(posedge clk_dmd);
    random_phase(period_ns);
    scan_dmd_reset = 1'b0;
    rst_dmd_n = 1'b1;
    repeat (6) @(posedge pclk);
    apb_read(ADDR_STATUS, status, 0);
    if (status[0])
      fail($sformatf("STATUS.dmd_reset still set six pclk cycles after rst_dmd_n rose in scan mode (STATUS %h)", status));
    run_idle(RELOAD_LIMIT);
    quiet_holders--;
  endtask

  task automatic run_script();
    for (int index = 0; index < command_op.size(); index++) begin
      logic [31:0] args [6];
      args = command_arg[index];
      current_command = $sformatf("script line %0d: %s", command_line[index], command_op[index]);
      case (command_op[index])
        "send": run_send(args[0], args[1]);
        "reset_dmd": run_reset_dmd(args[0], args[1], args[2], args[3], index + 1, args[4] != 0, args[5]);
        "reset_apb": run_reset_apb(args[0], args[1], args[2], args[3]);
        "config": begin
          if (live_start.exists(command_line[index])) begin
            if (index + 1 >= command_op.size() || command_op[index + 1] != "send")
              fail("a live write is not followed by a send");
            run_live_config(args[0][11:0], args[1], live_start[command_line[index]], command_arg[index + 1][0], command_arg[index + 1][1]);
            index++;
          end else
            run_config(args[0][11:0], args[1]);
        end
        "read": run_read(args[0][11:0], args[1], args[2]);
        "idle": run_idle(args[0]);
        "drain": run_drain();
        default: fail($sformatf("unknown command %s", command_op[index]));
      endcase
    end
  endtask

  task automatic finish_run();
    real rate;
    current_command = "end of run";
    @(negedge clk_dmd);
    force_ready = '{1'b1, 1'b1};
    run_idle(200);
    for (int port = 0; port < 2; port++) begin
      if (received[port] != segment_size(port))
        fail($sformatf("lane %0d gave %0d of the %0d words of the last segment", port, received[port], segment_size(port)));
    end
    $display("test %s: %0d and %0d symbols sent, %0d and %0d lane words checked in %0d segments, %0d clk_dmd cycles",
             test_name, next_index[0], next_index[1], checked[0], checked[1], segment + 1, dmd_cycle);
    $display("test %s: the model erases %0d of the symbols in the case and gates the overlay LLR of %0d",
             test_name, model_erasures, model_gated);
    $display("test %s: CONTROL is 0x%h at the end; %0d first words of a carrier checked for a gated overlay",
             test_name, control_value(1'b0), first_words);
    $display("test %s: checked for A0's outcome with the enable clear: %0d first words (left to the model), %0d STATUS write and flag checks, %0d STATUS polls",
             test_name, a0_first_words, a0_status_writes, a0_polls);
    if (gate_check) begin
      $display("test %s: gate checks from lane 0 word %0d: %0d words of %s, %0d of %s, %0d of %s, %0d of %s",
               test_name, gate_from, gate_counts[0], gate_kinds[0], gate_counts[1], gate_kinds[1], gate_counts[2],
               gate_kinds[2], gate_counts[3], gate_kinds[3]);
      $display("test %s: %0d of the %0d words of carrier 1 in the gate checks have overlay 0", test_name, twin_zeros,
               twin_words);
      if (gate_from < 0)
        fail("carrier 3 never read unlocked, so no gate check ran");
      foreach (gate_counts[kind])
        if (gate_counts[kind] == 0)
          fail($sformatf("the gate checks saw no word of %s", gate_kinds[kind]));
      // Carrier 1 is locked, and a gate that zeroes its LLR too would leave the
      // checks above nothing to tell apart.
      if (2 * twin_zeros > twin_words)
        fail($sformatf("%0d of the %0d words of carrier 1, which is locked, have overlay 0", twin_zeros, twin_words));
    end
    if (reset_control_writes > 0)
      $display("test %s: %0d writes of CONTROL during rst_dmd_n checked, %0d of them keeping flags that the reset set",
               test_name, reset_control_writes, reset_flags_kept);
    if (race_writes > 0) begin
      $display("test %s: %0d live writes setting lost_en: %0d summaries fell before the write, %0d within the four pclk cycles around it (%0d of them set the flag), %0d after it (%0d on the second read after it)",
               test_name, race_writes, race_before, race_window, race_window_set, race_after, race_after_close);
      // Each side of the race must be seen, or the checks above are not exercised.
      if (race_before == 0 || race_window == 0 || race_after_close == 0)
        fail("the live writes of lost_en did not meet a lock fall before, around and just after each");
    end
    if (poll_status) begin
      $display("test %s: %0d STATUS polls saw %0d lock falls, %0d of them with the flag already set on the first read",
               test_name, poll_reads, poll_falls, poll_same_read);
      if (poll_falls == 0)
        fail("no lock fall seen while STATUS was polled");
      // A fall lands at a random phase of the two-cycle poll, and a flag set in
      // the cycle after it shows on the first low read for about half of them.
      // A flag set a cycle later never does.
      if (poll_falls >= 6 && poll_same_read == 0)
        fail($sformatf("none of %0d lock falls showed its flag on the first read with the summary low", poll_falls));
    end
    if (rate_mark_total >= 0 && rate_last_cycle > rate_mark_cycle) begin
      rate = real'(rate_last_total - rate_mark_total) / real'(rate_last_cycle - rate_mark_cycle);
      if (test_name == "workload")
        $display("FIGURE symbols_per_cycle %0.4f", rate);
      if (rate < min_rate)
        fail($sformatf("%0.4f symbols per clk_dmd cycle, below %0.4f", rate, min_rate));
    end else if (min_rate > 0.0)
      fail($sformatf("fewer than %0d symbols to measure the rate", RATE_START + 1));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("valid_pct=%d", valid_pct));
    void'($value$plusargs("ready_pct=%d", ready_pct));
    void'($value$plusargs("stall_len=%d", stall_len));
    void'($value$plusargs("slot0_pause=%d", slot0_pause));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("poll_status=%d", poll_status));
    void'($value$plusargs("gate_check=%d", gate_check));
    if (test_name == "workload")
      min_rate = 2.0;
    void'($value$plusargs("min_rate=%f", min_rate));
    if (valid_pct < 1 || valid_pct > 100 || ready_pct < 1 || ready_pct > 100 || stall_len < 0 || slot0_pause < 0)
      fail("knobs out of range");
    watchdog_cycles = 4000 + 4 * stall_len + 4 * slot0_pause;
    for (int index = 0; index < test_name.len(); index++)
      random_state = random_state * 33 + test_name[index];
    random_state ^= seed * 32'h9E37_79B9;
    if (random_state == 0)
      random_state = 1;
    case_dir = {"tests/b0_cases/", test_name, "/"};
    $display("test %s: seed %0d, clk_dmd %0.3f ns, valid %0d%%, ready %0d%%, stalls up to %0d, slot 0 pauses up to %0d",
             test_name, seed, period_ns, valid_pct, ready_pct, stall_len, slot0_pause);

    load_params();
    load_symbols(0);
    load_symbols(1);
    load_expected(0);
    load_expected(1);
    load_script();
    load_live();
    check_case();

    initial_reset();
    run_script();
    finish_run();
    if (test_name == "presetn_enables")
      check_scan_bypass();
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
