diff --git a/design.json b/design.json
index 42d7422..6e1dd66 100644
--- a/design.json
+++ b/design.json
@@ -39,7 +39,8 @@
       "+test=leads_short +valid_pct=85 +ready_pct=80 +slot0_pause=6 +seed=11",
       "+test=leads_long",
       "+test=frame_faults +seed=13",
-      "+test=rotation_config +seed=17"
+      "+test=rotation_config +seed=17",
+      "+test=erasure +valid_pct=90 +seed=19"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/design_135.json b/design_135.json
--- a/design_135.json
+++ b/design_135.json
@@ -39,7 +39,8 @@
       "+test=leads_short +valid_pct=85 +ready_pct=80 +slot0_pause=6 +seed=11",
       "+test=leads_long",
       "+test=frame_faults +seed=13",
-      "+test=rotation_config +seed=17"
+      "+test=rotation_config +seed=17",
+      "+test=erasure +valid_pct=90 +seed=19"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/design_1k.json b/design_1k.json
--- a/design_1k.json
+++ b/design_1k.json
@@ -39,7 +39,8 @@
       "+test=leads_short +valid_pct=85 +ready_pct=80 +slot0_pause=6 +seed=11",
       "+test=leads_long",
       "+test=frame_faults +seed=13",
-      "+test=rotation_config +seed=17"
+      "+test=rotation_config +seed=17",
+      "+test=erasure +valid_pct=90 +seed=19"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/tb/README.rst b/tb/README.rst
index cd0aeb0..60a63f3 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -11,6 +11,11 @@ word with the reference model's expected words. The run's name is given as
 ``+test=NAME``, and the last line of a passing run is ``BENCH PASS``. The first
 error ends the run with ``BENCH FAIL``.
 
+The bench checks the respin A1 (see *tdmd: TDM demodulator specification*,
+section The respin A1). It refuses a case folder that was not made for A1,
+and the closing lines of a run give the number of symbols that the model
+erased in the case.
+
 Clocks and stimulus
 ===================
 
@@ -164,6 +169,8 @@ run                  plusargs                                what it adds
                                                              writes
 ``rotation_config``  none                                    slots out of rotation, gains and
                                                              thresholds changed mid-traffic
+``erasure``          ``+valid_pct=90``                       symbols on the erasure threshold and a
+                                                             port with most symbols erased
 ==================== ======================================= ==========================================
 
 Running it here
diff --git a/tb/tdmd_tb.sv b/tb/tdmd_tb.sv
index 1bdeb23..166f19d 100644
--- a/tb/tdmd_tb.sv
+++ b/tb/tdmd_tb.sv
@@ -191,6 +191,8 @@ module tdmd_tb;
   logic [19:0] expected [2][$];
   int segment_starts [2][$];
   int derot_width = -1;
+  string respin = "";
+  int model_erasures = -1;
 
   string command_op [$];
   logic [31:0] command_arg [$][4];
@@ -350,15 +352,22 @@ module tdmd_tb;
     int handle;
     string line;
     string word;
+    string text;
     int value;
     handle = open_case_file("params.txt");
     while ($fgets(line, handle) != 0) begin
       if ($sscanf(line, "%s %d", word, value) == 2 && word == "derot_width")
         derot_width = value;
+      if ($sscanf(line, "%s %d", word, value) == 2 && word == "erasures")
+        model_erasures = value;
+      if ($sscanf(line, "%s %s", word, text) == 2 && word == "respin")
+        respin = text;
     end
     $fclose(handle);
     if (derot_width < 0)
       fail("params.txt gives no derot_width");
+    if (respin != "a1")
+      fail($sformatf("params.txt gives respin '%s', but the bench checks A1 (make model writes A1 cases)", respin));
   endfunction
 
   // Cross-check the files before anything runs, so that a case fault is not taken for a design fault.
@@ -1232,6 +1241,7 @@ module tdmd_tb;
     end
     $display("test %s: %0d and %0d symbols sent, %0d and %0d lane words checked in %0d segments, %0d clk_dmd cycles",
              test_name, next_index[0], next_index[1], checked[0], checked[1], segment + 1, dmd_cycle);
+    $display("test %s: the model erases %0d of the symbols in the case", test_name, model_erasures);
     if (rate_mark_total >= 0 && rate_last_cycle > rate_mark_cycle) begin
       rate = real'(rate_last_total - rate_mark_total) / real'(rate_last_cycle - rate_mark_cycle);
       if (test_name == "workload")
