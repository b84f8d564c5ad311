// Scan shift testbench: flushes patterns through every chain of a stitched tdmd netlist

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;
  localparam int PHASES = 3;
  localparam real HALF_PERIOD = 10.0;

  logic        clk_dmd = 1'b0;
  logic        rst_dmd_n = 1'b1;
  logic        pclk = 1'b0;
  logic        presetn = 1'b1;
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
  logic        soft0_ready = 1'b0;
  logic [1:0]  soft0_slot;
  logic        soft0_frame;
  logic [4:0]  soft0_base0;
  logic [4:0]  soft0_base1;
  logic [4:0]  soft0_overlay;
  logic        soft0_overlay_valid;
  logic        soft0_combined;
  logic        soft1_valid;
  logic        soft1_ready = 1'b0;
  logic [1:0]  soft1_slot;
  logic        soft1_frame;
  logic [4:0]  soft1_base0;
  logic [4:0]  soft1_base1;
  logic [4:0]  soft1_overlay;
  logic        soft1_overlay_valid;
  logic        soft1_combined;
  logic        scan_en = 1'b1;
  logic        scan_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  tdmd dut (.*);

  // Both clocks run in phase at the shift period.
  always #(HALF_PERIOD) clk_dmd = ~clk_dmd;
  always #(HALF_PERIOD) pclk = ~pclk;

  int unsigned length [CHAINS];
  bit          inverted [CHAINS];
  int unsigned cycles;
  bit          pattern [PHASES][CHAINS][];
  logic        seen [PHASES][CHAINS][];
  string       phase_name [PHASES] = '{"walking one ", "walking zero", "random      "};
  int unsigned seed = 1;
  int unsigned longest = 0;
  int          failures = 0;

  // patterns
  // The walking bit recurs every 37 to 51 cycles, a spacing of its own in each chain.
  function automatic void make_patterns(int unsigned start);
    int unsigned state = start;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        pattern[phase][chain] = new[cycles];
        seen[phase][chain] = new[cycles];
      end
      for (int t = 0; t < cycles; t++) begin
        bit walking = ((t + 3 * chain) % (37 + 2 * chain)) == 0;
        state = state * 1103515245 + 12345;
        pattern[0][chain][t] = walking;
        pattern[1][chain][t] = !walking;
        pattern[2][chain][t] = state[16];
      end
    end
  endfunction

  // The delay and polarity at which the output follows the pattern, or -1 when none fits.
  // At least MARGIN cycles are compared, so every window holds a walking bit.
  function automatic int fitting_length(int phase, int chain, output bit fit_inverted);
    for (int delay = 0; delay <= cycles - MARGIN; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int t = delay; t < cycles && fits; t++) begin
          if (seen[phase][chain][t] !== (pattern[phase][chain][t - delay] ^ polarity[0])) fits = 1'b0;
        end
        if (fits) begin
          fit_inverted = polarity[0];
          return delay;
        end
      end
    end
    fit_inverted = 1'b0;
    return -1;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d given", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("inverted%0d=%%d", chain), inverted[chain])) inverted[chain] = 1'b0;
      if (length[chain] > longest) longest = length[chain];
    end
    void'($value$plusargs("seed=%d", seed));
    cycles = longest + MARGIN;
    make_patterns(seed);

    // shift
    // Each bit is driven at the falling edge before the rising edge that takes it, and scan_out
    // is sampled at that same falling edge, so it shows what the last rising edge left.
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int t = 0; t < cycles; t++) begin
        @(negedge clk_dmd);
        for (int chain = 0; chain < CHAINS; chain++) begin
          seen[phase][chain][t] = scan_out[chain];
          scan_in[chain] = pattern[phase][chain][t];
        end
      end
    end

    // compare
    // After exactly length rising edges a bit taken at scan_in stands at scan_out.
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int phase = 0; phase < PHASES; phase++) begin
        automatic int mismatches = 0;
        automatic int first_bad = -1;
        automatic int checked = cycles - length[chain];
        for (int t = length[chain]; t < cycles; t++) begin
          automatic logic expected = pattern[phase][chain][t - length[chain]] ^ inverted[chain];
          if (seen[phase][chain][t] !== expected) begin
            mismatches++;
            if (first_bad < 0) first_bad = t;
          end
        end
        if (mismatches == 0) begin
          $display("PASS  chain %0d %s length %0d, %0d bits compared", chain, phase_name[phase], length[chain], checked);
        end else begin
          automatic bit fit_inverted;
          automatic int fit = fitting_length(phase, chain, fit_inverted);
          failures++;
          $display("FAIL  chain %0d %s length %0d, %0d of %0d bits wrong from cycle %0d, scan_out %s",
                   chain, phase_name[phase], length[chain], mismatches, checked, first_bad,
                   fit < 0 ? "follows no length" :
                   $sformatf("follows length %0d%s", fit, fit_inverted != inverted[chain] ? " with the other polarity" : ""));
        end
      end
    end

    if (failures) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chain patterns", failures, CHAINS * PHASES);
      $error("scan shift failed");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d patterns each", CHAINS, PHASES);
    end
    $finish;
  end

endmodule
