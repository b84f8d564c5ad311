// Lockstep testbench of tdmd, with one symbol stream on both ports and shared configuration written live

`timescale 1ns/1ps

module tdmd_config_tb;

  localparam logic [11:0] ADDR_EARLY = 12'h004;
  localparam logic [11:0] ADDR_DEMAP = 12'h010;
  localparam logic [11:0] ADDR_OFFSET = 12'h014;
  localparam logic [11:0] ADDR_STATUS = 12'h020;

  localparam real PCLK_PERIOD_NS = 20.0;
  localparam real DRIVE_DELAY_NS = 1.0;
  localparam int APB_WAIT_LIMIT = 64;
  localparam int BUSY_POLL_LIMIT = 100;
  localparam int RELOAD_LIMIT = 200;
  localparam int FRAME_ROTATIONS = 24;
  localparam int SETTLE_CYCLES = 16;
  localparam int DRAIN_LIMIT = 200;
  localparam int CYCLE_LIMIT = 40000;

  // Live writes
  // Only registers that act alike on both datapaths are written, and EARLY
  // always gives ensembles 2 and 3 the bits of ensembles 0 and 1. Each DEMAP
  // write moves the base gain by a factor of two or more, so that the symbol
  // demapped in the cycle of the change differs under either value.
  localparam int WRITE_COUNT = 12;
  localparam logic [11:0] WRITE_ADDRESS [WRITE_COUNT] = '{
    ADDR_DEMAP, ADDR_OFFSET, ADDR_EARLY, ADDR_DEMAP, ADDR_EARLY, ADDR_OFFSET,
    ADDR_DEMAP, ADDR_EARLY, ADDR_DEMAP, ADDR_EARLY, ADDR_DEMAP, ADDR_OFFSET};
  localparam logic [31:0] WRITE_DATA [WRITE_COUNT] = '{
    32'h2010, 32'h40, 32'h5, 32'h80C0, 32'hF, 32'h90,
    32'h3818, 32'hA, 32'h4040, 32'h0, 32'h28C0, 32'h6A};

  // knobs
  real period_ns = 8.51;
  int seed = 1;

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
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // failure
  bit failed = 1'b0;

  function automatic void fail(string message);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL seed=%0d", seed);
    $finish;
  endfunction

  // xorshift, seeded from +seed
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

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_dmd = 1'b0;
    forever #(period_ns / 2.0) clk_dmd = ~clk_dmd;
  end

  // pclk phase from the seed
  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state ^= 32'(seed) * 32'h9E37_79B9;
    pclk = 1'b0;
    #(0.001 + real'(random_below(19000)) / 1000.0);
    forever #(PCLK_PERIOD_NS / 2.0) pclk = ~pclk;
  end

  // Symbol stream
  // Both ports are offered the same symbol in the same cycle. Each component
  // is 96 to 480 in magnitude, large enough for every gain change to move
  // the base LLRs.
  bit streaming = 1'b0;
  int stream_length = 0;
  int offered = 0;
  int rotation = 0;
  logic [1:0] next_slot = 2'd0;
  int accepted = 0;
  int unsigned dmd_cycle = 0;

  function automatic logic [9:0] random_component();
    int magnitude;
    magnitude = 96 + random_below(385);
    return random_word() & 1 ? 10'(-magnitude) : 10'(magnitude);
  endfunction

  task automatic offer_next();
    logic [9:0] in_phase;
    logic [9:0] quadrature;
    offered++;
    in_phase = random_component();
    quadrature = random_component();
    for (int port = 0; port < 2; port++) begin
      sym_valid[port] <= 1'b1;
      sym_i[port] <= in_phase;
      sym_q[port] <= quadrature;
      sym_slot[port] <= next_slot;
      sym_frame[port] <= rotation % FRAME_ROTATIONS == 0;
    end
  endtask

  // Live write window
  // Both ports must take a symbol in every cycle from the start of a write
  // until SETTLE_CYCLES after cfg_busy reads clear. Whatever cycle the
  // crossing picks, the change then meets a symbol in every stage.
  bit window_open = 1'b0;
  int window_cycles = 0;

  // Lane words in arrival order
  logic [19:0] lane_words [2][$];
  int compared = 0;

  function automatic logic [19:0] lane_word(int port);
    return {soft_slot[port], soft_frame[port], soft_base0[port], soft_base1[port], soft_overlay[port],
            soft_overlay_valid[port], soft_combined[port]};
  endfunction

  function automatic string word_text(logic [19:0] word);
    return $sformatf("slot %0d frame %0d base0 %0d base1 %0d overlay %0d overlay_valid %0d combined %0d",
                     word[19:18], word[17], $signed(word[16:12]), $signed(word[11:7]), $signed(word[6:2]),
                     word[1], word[0]);
  endfunction

  always @(posedge clk_dmd) begin
    bit [1:0] transfer;
    dmd_cycle++;
    if (dmd_cycle > CYCLE_LIMIT)
      fail($sformatf("watchdog: the run took over %0d clk_dmd cycles", CYCLE_LIMIT));

    // symbol ports
    transfer = sym_valid & sym_ready;
    if (transfer[0] != transfer[1])
      fail($sformatf("the datapaths left lockstep: symK_ready is %b with both ports offering symbol %0d", sym_ready,
                     accepted));
    if (window_open) begin
      window_cycles++;
      if (transfer != 2'b11)
        fail($sformatf("bench: the stream paused in cycle %0d of a live write (symK_ready %b)", window_cycles,
                       sym_ready));
    end
    if (transfer[0]) begin
      accepted++;
      next_slot++;
      if (next_slot == 2'd0)
        rotation++;
    end
    if (transfer[0] || !sym_valid[0]) begin
      if (streaming && (stream_length == 0 || offered < stream_length))
        offer_next();
      else
        sym_valid <= 2'b00;
    end

    // Lanes
    // Both datapaths take every configuration change in the same cycle, so
    // word m of lane 0 must equal word m of lane 1. Words are compared only
    // when taken, because the fields are undefined while softK_valid is low.
    for (int port = 0; port < 2; port++)
      if (soft_valid[port] && soft_ready[port])
        lane_words[port].push_back(lane_word(port));
    while (lane_words[0].size() > 0 && lane_words[1].size() > 0) begin
      logic [19:0] word0;
      logic [19:0] word1;
      word0 = lane_words[0].pop_front();
      word1 = lane_words[1].pop_front();
      if (word0 !== word1)
        fail($sformatf("word %0d differs between the lanes\n  lane 0 %s\n  lane 1 %s", compared, word_text(word0),
                       word_text(word1)));
      compared++;
    end
    soft_ready <= 2'b11;
  end

  // APB master
  // Signals change a little after the pclk edge, so that the design samples
  // them on the next edge and not on the one that woke the task.
  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] data_in, output logic [31:0] data_out);
    int waits;
    @(posedge pclk);
    #(DRIVE_DELAY_NS);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data_in;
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
        fail($sformatf("APB %s of %h gets no pready after %0d wait states", write ? "write" : "read", address,
                       APB_WAIT_LIMIT));
    end
    if (pslverr)
      fail($sformatf("APB %s of %h ended with pslverr", write ? "write" : "read", address));
    data_out = prdata;
    #(DRIVE_DELAY_NS);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused);
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data);
    apb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic wait_transfer_done();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      polls++;
      if (polls > BUSY_POLL_LIMIT)
        fail("STATUS.cfg_busy stays set");
    end while (status[1]);
  endtask

  // Sequence
  initial begin
    logic [31:0] data;
    int target;

    // both resets for twelve pclk cycles, presetn released first
    repeat (12) @(posedge pclk);
    #(DRIVE_DELAY_NS);
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    @(posedge clk_dmd);
    #(DRIVE_DELAY_NS);
    rst_dmd_n = 1'b1;

    // wait for the reload to open both ports
    for (int cycle = 0; sym_ready != 2'b11; cycle++) begin
      if (cycle > RELOAD_LIMIT)
        fail($sformatf("symK_ready is %b %0d cycles after the release of rst_dmd_n", sym_ready, RELOAD_LIMIT));
      @(posedge clk_dmd);
    end
    streaming = 1'b1;

    // live writes, each after 150 to 400 more symbols
    for (int index = 0; index < WRITE_COUNT; index++) begin
      target = accepted + 150 + random_below(251);
      while (accepted < target)
        @(posedge clk_dmd);
      repeat (random_below(3)) @(posedge pclk);
      window_cycles = 0;
      window_open = 1'b1;
      apb_write(WRITE_ADDRESS[index], WRITE_DATA[index]);
      wait_transfer_done();
      repeat (SETTLE_CYCLES) @(posedge clk_dmd);
      window_open = 1'b0;
      apb_read(WRITE_ADDRESS[index], data);
      if (data !== WRITE_DATA[index])
        fail($sformatf("register %h reads %h after a write of %h", WRITE_ADDRESS[index], data, WRITE_DATA[index]));
    end

    // end on a whole rotation, then drain both lanes
    stream_length = (offered + 200 + 3) / 4 * 4;
    while (accepted < stream_length)
      @(posedge clk_dmd);
    streaming = 1'b0;
    for (int cycle = 0; compared < accepted || lane_words[0].size() + lane_words[1].size() > 0; cycle++) begin
      if (cycle > DRAIN_LIMIT)
        fail($sformatf("the lanes gave %0d and %0d words for %0d symbols", compared + lane_words[0].size(),
                       compared + lane_words[1].size(), accepted));
      @(posedge clk_dmd);
    end

    $display("%0d symbols on each port, %0d live writes, %0d words equal in both lanes", accepted, WRITE_COUNT,
             compared);
    $display("BENCH PASS");
    $finish;
  end

endmodule
