diff --git a/design.json b/design.json
index 6e1dd66..0ccbe45 100644
--- a/design.json
+++ b/design.json
@@ -40,7 +40,7 @@
       "+test=leads_long",
       "+test=frame_faults +seed=13",
       "+test=rotation_config +seed=17",
-      "+test=erasure +valid_pct=90 +seed=19"
+      "+test=lock_loss +poll_status=1 +valid_pct=90 +seed=19"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/design_135.json b/design_135.json
--- a/design_135.json
+++ b/design_135.json
@@ -40,7 +40,7 @@
       "+test=leads_long",
       "+test=frame_faults +seed=13",
       "+test=rotation_config +seed=17",
-      "+test=erasure +valid_pct=90 +seed=19"
+      "+test=lock_loss +poll_status=1 +valid_pct=90 +seed=19"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/design_1k.json b/design_1k.json
--- a/design_1k.json
+++ b/design_1k.json
@@ -40,7 +40,7 @@
       "+test=leads_long",
       "+test=frame_faults +seed=13",
       "+test=rotation_config +seed=17",
-      "+test=erasure +valid_pct=90 +seed=19"
+      "+test=lock_loss +poll_status=1 +valid_pct=90 +seed=19"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/README.rst b/tb/README.rst
index 60a63f3..2383802 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -44,6 +44,8 @@ plusarg             default meaning
 ``+seed=N``         1       seed of the bubbles and reset phases
 ``+min_rate=R``     2.0     fail when fewer symbols per ``clk_dmd`` cycle are
                             accepted than R (workload only)
+``+poll_status=N``  0       1 reads STATUS back to back during every ``send``
+                            and checks the lock-loss flags (see below)
 =================== ======= ==================================================
 
 Checks
@@ -91,11 +93,13 @@ time allows (a note is printed for what did not fit):
   current runs it is 77 to 94 ns.
 
 After the release of ``presetn`` an ID read starts in the first ``pclk``
-cycle, and every configuration register must then read its reset value.
+cycle, and every configuration register must then read its reset value. The
+first STATUS read of the run must show both lock-loss flags clear.
 
 Once in each run, during the first ``rst_dmd_n``, the bench reads every
 configuration register's reset value and checks that unmapped addresses and
-writes to ID, STATUS and CARRIER answer with ``pslverr`` and change nothing.
+writes to ID and CARRIER answer with ``pslverr`` and change nothing, and that
+a write to STATUS completes without ``pslverr``.
 The case's ``derot_width`` must match ID[7:0]. When the script does not start
 with symbols, every CARRIER register must read 0 once the ports have opened.
 
@@ -136,7 +140,33 @@ configuration register reads its reset value. While ``rst_dmd_n`` is low, both
 ``clk_dmd`` edge after the fall, and STATUS.dmd_reset must read 1. Six
 ``pclk`` cycles after the release it must read 0. The specification gives no
 reload time in scan mode, so the symbol ports are not checked after the release,
-but no lane word may appear.
+but no lane word may appear. Both lock-loss flags must be clear after the
+``presetn``, and inside the ``rst_dmd_n`` each flag must equal the lock
+summary that STATUS showed just before it.
+
+Lock-loss flags
+---------------
+
+STATUS writes come from the script's ``config`` lines, so they are checked as
+other writes are (no ``pslverr``, no wait states when ``cfg_busy`` was clear),
+and the STATUS reads that follow are compared with the model. With
+``+poll_status=1`` the bench also reads STATUS back to back, one read every two
+``pclk`` cycles, while each ``send`` runs. Nothing clears a flag then, so for
+each datapath:
+
+* a flag must not fall,
+* a flag may rise only on a read that shows its lock summary fall, or on the
+  read after it,
+* a flag must read 1 at the latest on the second read that shows the summary
+  low, since it is set in the ``pclk`` cycle after the fall.
+
+The run fails if no fall was seen at all. The log gives the number of falls
+and how many of them already showed the flag on the first read with the
+summary low. A fall lands at a random phase of the two-cycle poll, so with the
+flag set in the cycle after the fall about half of them do, and a flag set one
+cycle later never does. Six or more falls with none of them showing the flag
+on that read therefore fail the run. A fall and a clear in the same ``pclk`` cycle cannot be timed
+from the ports, so that case is left to the model's self-tests.
 
 Runs
 ====
@@ -169,8 +199,10 @@ run                  plusargs                                what it adds
                                                              writes
 ``rotation_config``  none                                    slots out of rotation, gains and
                                                              thresholds changed mid-traffic
-``erasure``          ``+valid_pct=90``                       symbols on the erasure threshold and a
-                                                             port with most symbols erased
+``lock_loss``        ``+poll_status=1 +valid_pct=90``        symbols on the erasure threshold, a port
+                                                             with most symbols erased, and the
+                                                             lock-loss flags through LOCK writes,
+                                                             noise, STATUS writes and both resets
 ==================== ======================================= ==========================================
 
 Running it here
diff --git a/tb/tdmd_tb.sv b/tb/tdmd_tb.sv
index 166f19d..4896aba 100644
--- a/tb/tdmd_tb.sv
+++ b/tb/tdmd_tb.sv
@@ -37,6 +37,7 @@ module tdmd_tb;
   int slot0_pause = 0;
   int seed = 1;
   real min_rate = 0.0;
+  bit poll_status = 1'b0;
   int watchdog_cycles = 4000;
 
   // ports
@@ -719,10 +720,12 @@ module tdmd_tb;
            || (word_address >= ADDR_CARRIER && word_address <= ADDR_CARRIER_END);
   endfunction
 
+  // STATUS takes writes from A1 on, for its lock-loss flags.
   function automatic bit is_writable(logic [11:0] address);
     logic [11:0] word_address;
     word_address = {address[11:2], 2'b00};
-    return (word_address >= ADDR_EARLY && word_address <= ADDR_LOCK) || word_address == ADDR_STICKY;
+    return (word_address >= ADDR_EARLY && word_address <= ADDR_LOCK) || word_address == ADDR_STATUS
+           || word_address == ADDR_STICKY;
   endfunction
 
   function automatic int config_slot(logic [11:0] address);
@@ -1095,6 +1098,69 @@ module tdmd_tb;
     end
   endtask
 
+  // With +poll_status, STATUS is read back to back while a send runs. Nothing
+  // clears a flag then, a flag may rise only with a fall of its lock summary,
+  // and it must read 1 at the latest on the read after the one that first
+  // shows the fall (the flag is set in the pclk cycle after the fall).
+  bit polling = 1'b0;
+  bit poll_busy = 1'b0;
+  int poll_reads = 0;
+  int poll_falls = 0;
+  int poll_same_read = 0;
+
+  task automatic poll_lock_flags();
+    logic [31:0] status;
+    logic [31:0] last;
+    bit [1:0] owed;
+    bit first;
+    bit lock_now, lost_now, lock_last, lost_last;
+    first = 1'b1;
+    owed = '0;
+    while (polling) begin
+      apb_read(ADDR_STATUS, status, 0, 1'b1);
+      poll_reads++;
+      for (int port = 0; port < 2; port++) begin
+        lock_now = status[4 + 2 * port];
+        lost_now = status[5 + 2 * port];
+        lock_last = last[4 + 2 * port];
+        lost_last = last[5 + 2 * port];
+        if (!first) begin
+          if (lost_last && !lost_now)
+            fail($sformatf("STATUS.lost%0d cleared while symbols flow (STATUS %h, before %h)", port, status, last));
+          if (owed[port] && !lost_now)
+            fail($sformatf("STATUS.lost%0d still clear on the second read after lock%0d fell (STATUS %h, before %h)",
+                           port, port, status, last));
+          if (!lost_last && lost_now && !owed[port] && !(lock_last && !lock_now))
+            fail($sformatf("STATUS.lost%0d set without a fall of lock%0d (STATUS %h, before %h)", port, port, status, last));
+          owed[port] = 1'b0;
+          if (lock_last && !lock_now) begin
+            poll_falls++;
+            if (!lost_last && lost_now)
+              poll_same_read++;
+            owed[port] = !lost_now;
+          end
+        end
+      end
+      last = status;
+      first = 1'b0;
+    end
+  endtask
+
+  initial forever begin
+    wait (polling);
+    poll_busy = 1'b1;
+    poll_lock_flags();
+    poll_busy = 1'b0;
+  end
+
+  task automatic run_send(int count0, int count1);
+    issue(count0, count1);
+    polling = poll_status;
+    wait_issued();
+    polling = 1'b0;
+    wait (!poll_busy);
+  endtask
+
   task automatic run_read(logic [11:0] address, logic [31:0] value, logic [31:0] mask);
     wait_issued();
     repeat (CONFIG_SETTLE) @(posedge clk_dmd);
@@ -1140,6 +1206,8 @@ module tdmd_tb;
     apb_read(ADDR_STATUS, status, 0);
     if (!status[0])
       fail($sformatf("STATUS.dmd_reset reads 0 during rst_dmd_n (STATUS %h)", status));
+    if (status[7] || status[5])
+      fail($sformatf("a lock-loss flag is set after presetn (STATUS %h)", status));
     apb_check(ADDR_CARRIER + 12'(4 * random_below(32)), 32'h0, 32'hFFFF_FFFF, 0);
     check_register_map();
     write_in_dmd_reset();
@@ -1159,6 +1227,7 @@ module tdmd_tb;
   // reload time in scan mode, so symK_ready is left unchecked after the release.
   task automatic check_scan_bypass();
     logic [31:0] status;
+    logic [31:0] locked;
     current_command = "scan mode";
     quiet_holders++;
     @(negedge clk_dmd);
@@ -1177,6 +1246,9 @@ module tdmd_tb;
     shadow_reset();
     apb_check(ADDR_ID, id_value(), 32'hFFFF_FFFF, 0, 1'b1);
     check_config_values();
+    apb_read(ADDR_STATUS, locked, 0);
+    if (locked[7] || locked[5])
+      fail($sformatf("a lock-loss flag is set after presetn in scan mode (STATUS %h)", locked));
 
     // rst_dmd_n
     @(posedge clk_dmd);
@@ -1188,6 +1260,9 @@ module tdmd_tb;
     apb_read(ADDR_STATUS, status, 0);
     if (!status[0])
       fail($sformatf("STATUS.dmd_reset reads 0 during rst_dmd_n in scan mode (STATUS %h)", status));
+    if ({status[7], status[5]} != {locked[6], locked[4]})
+      fail($sformatf("lock-loss flags %b after rst_dmd_n in scan mode, lock summaries were %b before it (STATUS %h)",
+                     {status[7], status[5]}, {locked[6], locked[4]}, status));
     @(posedge clk_dmd);
     random_phase(period_ns);
     scan_dmd_reset = 1'b0;
@@ -1206,10 +1281,7 @@ module tdmd_tb;
       args = command_arg[index];
       current_command = $sformatf("script line %0d: %s", command_line[index], command_op[index]);
       case (command_op[index])
-        "send": begin
-          issue(args[0], args[1]);
-          wait_issued();
-        end
+        "send": run_send(args[0], args[1]);
         "reset_dmd": run_reset_dmd(args[0], args[1], args[2], args[3], index + 1);
         "reset_apb": run_reset_apb(args[0], args[1], args[2], args[3]);
         "config": begin
@@ -1242,6 +1314,17 @@ module tdmd_tb;
     $display("test %s: %0d and %0d symbols sent, %0d and %0d lane words checked in %0d segments, %0d clk_dmd cycles",
              test_name, next_index[0], next_index[1], checked[0], checked[1], segment + 1, dmd_cycle);
     $display("test %s: the model erases %0d of the symbols in the case", test_name, model_erasures);
+    if (poll_status) begin
+      $display("test %s: %0d STATUS polls saw %0d lock falls, %0d of them with the flag already set on the first read",
+               test_name, poll_reads, poll_falls, poll_same_read);
+      if (poll_falls == 0)
+        fail("no lock fall seen while STATUS was polled");
+      // A fall lands at a random phase of the two-cycle poll, and a flag set in
+      // the cycle after it shows on the first low read for about half of them.
+      // A flag set a cycle later never does.
+      if (poll_falls >= 6 && poll_same_read == 0)
+        fail($sformatf("none of %0d lock falls showed its flag on the first read with the summary low", poll_falls));
+    end
     if (rate_mark_total >= 0 && rate_last_cycle > rate_mark_cycle) begin
       rate = real'(rate_last_total - rate_mark_total) / real'(rate_last_cycle - rate_mark_cycle);
       if (test_name == "workload")
@@ -1260,6 +1343,7 @@ module tdmd_tb;
     void'($value$plusargs("stall_len=%d", stall_len));
     void'($value$plusargs("slot0_pause=%d", slot0_pause));
     void'($value$plusargs("seed=%d", seed));
+    void'($value$plusargs("poll_status=%d", poll_status));
     if (test_name == "workload")
       min_rate = 2.0;
     void'($value$plusargs("min_rate=%f", min_rate));
