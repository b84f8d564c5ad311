// Unknown-value check of the tdmd control outputs through reset, idle cycles and a few APB accesses

`timescale 1ns/1ps

module xcheck_tb;

  // The reset synchronizers take both assertion and release on their third edge.
  localparam int SYNC_EDGES = 3;
  localparam int IDLE_CYCLES = 300;
  localparam int WAIT_LIMIT = 100;

  logic        clk_dmd = 1'b0;
  logic        rst_dmd_n = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        sym0_valid = 1'b0;
  logic        sym0_ready;
  logic [9:0]  sym0_i = '0;
  logic [9:0]  sym0_q = '0;
  logic [1:0]  sym0_slot = '0;
  logic        sym0_frame = 1'b0;
  logic        sym1_valid = 1'b0;
  logic        sym1_ready;
  logic [9:0]  sym1_i = '0;
  logic [9:0]  sym1_q = '0;
  logic [1:0]  sym1_slot = '0;
  logic        sym1_frame = 1'b0;
  logic        soft0_valid;
  logic        soft0_ready = 1'b1;
  logic [1:0]  soft0_slot;
  logic        soft0_frame;
  logic [4:0]  soft0_base0;
  logic [4:0]  soft0_base1;
  logic [4:0]  soft0_overlay;
  logic        soft0_overlay_valid;
  logic        soft0_combined;
  logic        soft1_valid;
  logic        soft1_ready = 1'b1;
  logic [1:0]  soft1_slot;
  logic        soft1_frame;
  logic [4:0]  soft1_base0;
  logic [4:0]  soft1_base1;
  logic [4:0]  soft1_overlay;
  logic        soft1_overlay_valid;
  logic        soft1_combined;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tdmd dut (.*);

  // clocks
  // pclk starts 3 ns late, so the two clocks never share an edge.
  initial forever #4.255 clk_dmd = ~clk_dmd;
  initial begin
    #3;
    forever #10 pclk = ~pclk;
  end

  // Edges of each clock since its reset port fell; checking starts once the synchronizer has acted.
  int dmd_edges = 0;
  int apb_edges = 0;
  always @(posedge clk_dmd) if (!rst_dmd_n || dmd_edges > 0) dmd_edges++;
  always @(posedge pclk) if (!presetn || apb_edges > 0) apb_edges++;

  // checks
  // Outputs are sampled at the falling edge, half a cycle after the rising edge that moved them.
  int unknown [string];
  int first_unknown [string];
  int samples = 0;

  // Narrow outputs are widened with zeros, so only their own bits can be unknown.
  function automatic void note(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        unknown[name] = 0;
        first_unknown[name] = int'($realtime);
        $display("%0.1f ns: %s is %h", $realtime, name, value);
      end
      unknown[name]++;
    end
  endfunction

  always @(negedge clk_dmd) if (dmd_edges >= SYNC_EDGES) begin
    note("sym0_ready", sym0_ready);
    note("sym1_ready", sym1_ready);
    note("soft0_valid", soft0_valid);
    note("soft1_valid", soft1_valid);
    samples++;
  end

  always @(negedge pclk) if (apb_edges >= SYNC_EDGES) begin
    note("pready", pready);
    note("pslverr", pslverr);
    note("prdata", prdata);
    samples++;
  end

  // APB
  // every register, carriers 0 and 7, and an unmapped address
  localparam logic [11:0] READS [13] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
                                         12'h020, 12'h024, 12'h100, 12'h104, 12'h17C, 12'h030};

  int wait_overruns = 0;

  // An access leaves psel and penable low for a cycle after it, so each one starts from idle.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data);
    int waits = 0;
    @(posedge pclk);
    psel <= 1'b1;
    pwrite <= write;
    paddr <= address;
    pwdata <= data;
    @(posedge pclk);
    penable <= 1'b1;
    do begin
      @(posedge pclk);
      waits++;
    end while (pready !== 1'b1 && waits < WAIT_LIMIT);
    if (waits >= WAIT_LIMIT) begin
      wait_overruns++;
      $display("%0.1f ns: access to 0x%03h still waits after %0d cycles", $realtime, address, WAIT_LIMIT);
    end
    $display("%0.1f ns: %s 0x%03h, prdata 0x%08h, pslverr %b", $realtime, write ? "write" : "read ",
             address, prdata, pslverr);
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    @(posedge pclk);
  endtask

  // The design's assertions see an unknown reset until the synchronizers have acted, so they start then.
  initial begin
    $assertoff(0, dut);
    wait (dmd_edges >= SYNC_EDGES && apb_edges >= SYNC_EDGES);
    @(negedge clk_dmd);
    $asserton(0, dut);
  end

  initial begin
    // both resets with clocks running, presetn released first
    repeat (12) @(posedge pclk);
    #7 presetn = 1'b1;
    repeat (4) @(posedge clk_dmd);
    #2 rst_dmd_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_dmd);
    foreach (READS[index]) apb_access(1'b0, READS[index], '0);
    apb_access(1'b1, 12'h004, 32'h5);
    apb_access(1'b0, 12'h004, '0);
    repeat (IDLE_CYCLES) @(posedge clk_dmd);

    $display("%0d samples from the edge after the synchronizers acted", samples);
    foreach (unknown[name]) $display("FAIL  %s unknown in %0d samples from %0d ns", name, unknown[name], first_unknown[name]);
    if (unknown.num() || wait_overruns || samples == 0) begin
      $display("XCHECK FAIL");
      $error("control outputs unknown or accesses stuck");
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
