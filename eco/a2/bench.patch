diff --git a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -40,7 +40,8 @@
       "+test=leads_long",
       "+test=frame_faults +seed=13",
       "+test=rotation_config +seed=17",
-      "+test=lock_loss +poll_status=1 +valid_pct=90 +seed=19"
+      "+test=lock_loss +poll_status=1 +valid_pct=90 +seed=19",
+      "+test=overlay_gate +gate_check=1 +valid_pct=85 +ready_pct=85 +seed=23"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/design_135.json b/design_135.json
--- a/design_135.json
+++ b/design_135.json
@@ -40,7 +40,8 @@
       "+test=leads_long",
       "+test=frame_faults +seed=13",
       "+test=rotation_config +seed=17",
-      "+test=lock_loss +poll_status=1 +valid_pct=90 +seed=19"
+      "+test=lock_loss +poll_status=1 +valid_pct=90 +seed=19",
+      "+test=overlay_gate +gate_check=1 +valid_pct=85 +ready_pct=85 +seed=23"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/design_1k.json b/design_1k.json
--- a/design_1k.json
+++ b/design_1k.json
@@ -40,7 +40,8 @@
       "+test=leads_long",
       "+test=frame_faults +seed=13",
       "+test=rotation_config +seed=17",
-      "+test=lock_loss +poll_status=1 +valid_pct=90 +seed=19"
+      "+test=lock_loss +poll_status=1 +valid_pct=90 +seed=19",
+      "+test=overlay_gate +gate_check=1 +valid_pct=85 +ready_pct=85 +seed=23"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,10 +11,13 @@
 ``+test=NAME``, and the last line of a passing run is ``BENCH PASS``. The first
 error ends the run with ``BENCH FAIL``.
 
-The bench checks the respin A1 (see *tdmd: TDM demodulator specification*,
-section The respin A1). It refuses a case folder that was not made for A1,
-and the closing lines of a run give the number of symbols that the model
-erased in the case.
+The bench checks the respin A2 (see *tdmd: TDM demodulator specification*,
+section The respin A2). A2 keeps the two changes of A1 and gives the overlay
+LLR of a symbol whose carrier is unlocked the value 0 on its way to the
+diversity unit, by the lock bit that the carrier's previous symbol left. The
+bench refuses a case folder that was not made for A2, and the closing lines
+of a run give the number of symbols that the model erased and gated in the
+case.
 
 Clocks and stimulus
 ===================
@@ -46,6 +49,8 @@
                             accepted than R (workload only)
 ``+poll_status=N``  0       1 reads STATUS back to back during every ``send``
                             and checks the lock-loss flags (see below)
+``+gate_check=N``   0       1 checks the overlay gate from the lane words
+                            of ``overlay_gate`` alone (see below)
 =================== ======= ==================================================
 
 Checks
@@ -168,6 +173,39 @@
 on that read therefore fail the run. A fall and a clear in the same ``pclk`` cycle cannot be timed
 from the ports, so that case is left to the model's self-tests.
 
+Overlay gate
+------------
+
+Every lock bit is 0 after a reset, so in every run the first four words of
+each segment, the first symbol of each carrier, must have overlay 0 unless
+they are combined.
+
+With ``+gate_check=1`` the bench also checks the gate on lane 0 without the
+expected words. The case (see the README in ``tests/cases``) gives carriers 1
+and 2 the same samples and never aligns ensemble 0, so the overlay of each
+carrier 1 word is carrier 2's LLR in the same rotation. Carrier 3 clips and
+stays unlocked. The checks start with the first read of carrier 3's noise
+register (``0x13C``) that shows its lock bit clear, and every later read of it
+must show the bit clear too. From then on, in each rotation:
+
+* carrier 1's word must be late and not combined, and ensemble 1 must have one
+  early and one late word,
+* a late word of carrier 3 that is not combined must have overlay 0,
+* a combined late word of carrier 3 must have carrier 2's LLR of its partner's
+  rotation, saturated to 4 bits, since carrier 3 adds 0,
+* a late word of carrier 2 that is not combined must have carrier 2's LLR,
+* a combined late word of carrier 2 must have that LLR saturated to 4 bits,
+  since its partner, carrier 3, stored 0.
+
+The bench takes the early and late satellite of ensemble 1 from the
+``overlay_valid`` bits of each rotation, and the lead from the frame starts
+of the words since the roles last changed. A combined word is checked only
+where its partner came after the start of the checks. The log gives the
+number of words of each of the four kinds, and the run fails if any kind has
+none. Carrier 1 is locked, so the run also fails when over half of its words
+from the start of the checks have overlay 0. A gate that zeroed every LLR
+would otherwise pass the checks above.
+
 Runs
 ====
 
@@ -203,6 +241,10 @@
                                                              with most symbols erased, and the
                                                              lock-loss flags through LOCK writes,
                                                              noise, STATUS writes and both resets
+``overlay_gate``     ``+gate_check=1 +valid_pct=85``         an unlocked satellite beside a locked
+                     ``+ready_pct=85``                       one, aligned and unaligned, in both
+                                                             orders, and a carrier that loses and
+                                                             regains its lock while symbols flow
 ==================== ======================================= ==========================================
 
 Running it here
diff --git a/tb/tdmd_tb.sv b/tb/tdmd_tb.sv
--- a/tb/tdmd_tb.sv
+++ b/tb/tdmd_tb.sv
@@ -38,6 +38,7 @@
   int seed = 1;
   real min_rate = 0.0;
   bit poll_status = 1'b0;
+  bit gate_check = 1'b0;
   int watchdog_cycles = 4000;
 
   // ports
@@ -194,6 +195,7 @@
   int derot_width = -1;
   string respin = "";
   int model_erasures = -1;
+  int model_gated = -1;
 
   string command_op [$];
   logic [31:0] command_arg [$][4];
@@ -361,14 +363,16 @@
         derot_width = value;
       if ($sscanf(line, "%s %d", word, value) == 2 && word == "erasures")
         model_erasures = value;
+      if ($sscanf(line, "%s %d", word, value) == 2 && word == "gated")
+        model_gated = value;
       if ($sscanf(line, "%s %s", word, text) == 2 && word == "respin")
         respin = text;
     end
     $fclose(handle);
     if (derot_width < 0)
       fail("params.txt gives no derot_width");
-    if (respin != "a1")
-      fail($sformatf("params.txt gives respin '%s', but the bench checks A1 (make model writes A1 cases)", respin));
+    if (respin != "a2")
+      fail($sformatf("params.txt gives respin '%s', but the bench checks A2 (make model writes A2 cases)", respin));
   endfunction
 
   // Cross-check the files before anything runs, so that a case fault is not taken for a design fault.
@@ -430,6 +434,108 @@
             soft_overlay_valid[port], soft_combined[port]};
   endfunction
 
+  // Gate checks of overlay_gate, made from the lane words alone.
+  // Carrier 2 takes carrier 1's samples, so a word of carrier 1, which ensemble 0
+  // always sends alone, gives carrier 2's LLR of the same rotation.
+  localparam logic [11:0] ADDR_CARRIER3_NOISE = ADDR_CARRIER + 12'h03C;
+
+  int gate_from = -1;
+  logic [19:0] gate_words [4];
+  logic [4:0] twin_llr [int];
+  bit gate_late3 = 1'b0;
+  int gate_roles_from = 0;
+  int gate_early_frame = -1;
+  int gate_lead = -1;
+  int gate_counts [4] = '{0, 0, 0, 0};
+  int twin_words = 0;
+  int twin_zeros = 0;
+  string gate_kinds [4] = '{"carrier 3 alone", "carrier 3 combined", "carrier 2 alone", "carrier 2 combined"};
+
+  function automatic logic [4:0] saturate7(logic [4:0] value);
+    if ($signed(value) > 5'sd7)
+      return 5'd7;
+    if ($signed(value) < -5'sd7)
+      return 5'(-7);
+    return value;
+  endfunction
+
+  // A read of carrier 3's noise register starts the checks when it shows the
+  // lock bit clear, and every later one must show it clear too.
+  function automatic void gate_lock_read(logic [31:0] noise);
+    if (noise[31] && gate_from >= 0)
+      fail($sformatf("carrier 3 reads locked (%h) after the gate checks started", noise));
+    if (!noise[31] && gate_from < 0 && segment == 0) begin
+      gate_from = kept[0];
+      note($sformatf("carrier 3 reads unlocked, gate checks from lane 0 word %0d", gate_from));
+    end
+  endfunction
+
+  // Called with every word of lane 0. A rotation is checked once its four words are in.
+  function automatic void check_gate(logic [19:0] word, int position);
+    int rotation;
+    int partner;
+    int kind;
+    bit late3;
+    logic [19:0] early;
+    logic [19:0] late;
+    logic [4:0] wanted;
+    gate_words[position % 4] = word;
+    if (position % 4 != 3)
+      return;
+    rotation = position / 4;
+    if (!gate_words[1][1] || gate_words[1][0])
+      fail($sformatf("gate check: carrier 1 in rotation %0d is not a late word sent alone (%s)", rotation,
+                     word_text(gate_words[1])));
+    twin_llr[rotation] = gate_words[1][6:2];
+    if (gate_words[2][1] == gate_words[3][1])
+      fail($sformatf("gate check: ensemble 1 in rotation %0d has not one early and one late word", rotation));
+
+    // roles, and the lead from the frame starts since they were taken
+    late3 = gate_words[3][1];
+    early = late3 ? gate_words[2] : gate_words[3];
+    late = late3 ? gate_words[3] : gate_words[2];
+    if (rotation == 0 || late3 != gate_late3) begin
+      gate_late3 = late3;
+      gate_roles_from = rotation;
+      gate_early_frame = -1;
+      gate_lead = -1;
+    end
+    if (early[17])
+      gate_early_frame = rotation;
+    if (late[17])
+      gate_lead = gate_early_frame >= 0 ? rotation - gate_early_frame : -1;
+    if (gate_from < 0 || 4 * rotation < gate_from)
+      return;
+    twin_words++;
+    if (twin_llr[rotation] == 5'd0)
+      twin_zeros++;
+
+    // Carrier 3 is unlocked, so its own LLR is 0 and it stores 0 as the early copy.
+    if (late3 && !late[0]) begin
+      kind = 0;
+      wanted = 5'd0;
+    end else if (late3) begin
+      kind = 1;
+      partner = rotation - gate_lead;
+      if (gate_lead < 0 || 4 * partner < gate_from || !twin_llr.exists(partner))
+        return;
+      wanted = saturate7(twin_llr[partner]);
+    end else if (!late[0]) begin
+      kind = 2;
+      wanted = twin_llr[rotation];
+    end else begin
+      kind = 3;
+      if (4 * gate_roles_from < gate_from)
+        return;
+      wanted = saturate7(twin_llr[rotation]);
+    end
+    if (late[6:2] !== wanted)
+      fail($sformatf("gate check, %s in rotation %0d: overlay %0d, not %0d (carrier 1 gives %0d, lead %0d)",
+                     gate_kinds[kind], rotation, $signed(late[6:2]), $signed(wanted), $signed(twin_llr[rotation]),
+                     gate_lead));
+    gate_counts[kind]++;
+  endfunction
+
   int window_seen [2] = '{-1, -1};
   bit window_new [2] = '{1'b0, 1'b0};
 
@@ -440,6 +546,12 @@
     if (received[port] >= segment_size(port))
       fail($sformatf("lane %0d gave an extra word in segment %0d after %0d words: %s", port, segment, received[port], word_text(word)));
     index = segment_starts[port][segment] + received[port];
+    // Every lock bit is 0 after a reset, so the first symbol of each carrier is gated.
+    if (received[port] < 4 && !word[0] && word[6:2] != 5'd0)
+      fail($sformatf("lane %0d segment %0d word %0d, the first of its carrier, has overlay %0d and is not combined",
+                     port, segment, received[port], $signed(word[6:2])));
+    if (gate_check && port == 0 && segment == 0)
+      check_gate(word, received[port]);
     wanted = expected[port][index];
     key = word_key(port, index);
     if (old_word.exists(key)) begin
@@ -1162,9 +1274,14 @@
   endtask
 
   task automatic run_read(logic [11:0] address, logic [31:0] value, logic [31:0] mask);
+    logic [31:0] data;
     wait_issued();
     repeat (CONFIG_SETTLE) @(posedge clk_dmd);
-    apb_check(address, value, mask, address >= ADDR_CARRIER ? -1 : 0);
+    apb_read(address, data, address >= ADDR_CARRIER ? -1 : 0);
+    if ((data & mask) !== (value & mask))
+      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, data, value, mask));
+    if (gate_check && {address[11:2], 2'b00} == ADDR_CARRIER3_NOISE)
+      gate_lock_read(data);
   endtask
 
   task automatic run_drain();
@@ -1313,7 +1430,24 @@
     end
     $display("test %s: %0d and %0d symbols sent, %0d and %0d lane words checked in %0d segments, %0d clk_dmd cycles",
              test_name, next_index[0], next_index[1], checked[0], checked[1], segment + 1, dmd_cycle);
-    $display("test %s: the model erases %0d of the symbols in the case", test_name, model_erasures);
+    $display("test %s: the model erases %0d of the symbols in the case and gates the overlay LLR of %0d",
+             test_name, model_erasures, model_gated);
+    if (gate_check) begin
+      $display("test %s: gate checks from lane 0 word %0d: %0d words of %s, %0d of %s, %0d of %s, %0d of %s",
+               test_name, gate_from, gate_counts[0], gate_kinds[0], gate_counts[1], gate_kinds[1], gate_counts[2],
+               gate_kinds[2], gate_counts[3], gate_kinds[3]);
+      $display("test %s: %0d of the %0d words of carrier 1 in the gate checks have overlay 0", test_name, twin_zeros,
+               twin_words);
+      if (gate_from < 0)
+        fail("carrier 3 never read unlocked, so no gate check ran");
+      foreach (gate_counts[kind])
+        if (gate_counts[kind] == 0)
+          fail($sformatf("the gate checks saw no word of %s", gate_kinds[kind]));
+      // Carrier 1 is locked, and a gate that zeroes its LLR too would leave the
+      // checks above nothing to tell apart.
+      if (2 * twin_zeros > twin_words)
+        fail($sformatf("%0d of the %0d words of carrier 1, which is locked, have overlay 0", twin_zeros, twin_words));
+    end
     if (poll_status) begin
       $display("test %s: %0d STATUS polls saw %0d lock falls, %0d of them with the flag already set on the first read",
                test_name, poll_reads, poll_falls, poll_same_read);
@@ -1344,6 +1478,7 @@
     void'($value$plusargs("slot0_pause=%d", slot0_pause));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("poll_status=%d", poll_status));
+    void'($value$plusargs("gate_check=%d", gate_check));
     if (test_name == "workload")
       min_rate = 2.0;
     void'($value$plusargs("min_rate=%f", min_rate));
