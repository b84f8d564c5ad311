diff --git a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -14,12 +14,14 @@
 ``presetn`` alone leaves the datapaths on the written values and a
 ``rst_dmd_n`` reloads every copy from the APB registers.
 
-Both the signed-off design A0 and the respin A1 are in the model, selected by
-``respin`` (``a1`` by default, ``a0`` for the signed-off design). A1 adds the
-erasure in L2 and the lock-loss flags in STATUS bits 5 and 7, which can be
-cleared by writing STATUS. ``make model`` writes A1 cases, and
-``make model RESPIN=a0`` writes the A0 ones. Each case records its respin in
-``params.txt``.
+The signed-off design A0 and the respins A1 and A2 are in the model, selected
+by ``respin`` (``a2`` by default). A1 adds the erasure in L2 and the lock-loss
+flags in STATUS bits 5 and 7, which can be cleared by writing STATUS. A2 keeps
+both and gives an unlocked carrier's symbols an overlay LLR of 0 on their way
+to the diversity unit (see *tdmd: TDM demodulator specification*, section The
+respin A2). ``make model`` writes A2 cases, and
+``make model RESPIN=a1`` or ``RESPIN=a0`` writes those of the earlier designs.
+Each case records its respin in ``params.txt``.
 
 ``gen_cases.py`` builds the testbench's case folders (see the README in
 ``tests/cases``). It makes hierarchical symbols (QPSK at an amplitude of about
@@ -37,8 +39,8 @@
 ======================== ===================================================
 ``make model``           regenerates every folder in ``tests/cases``
                          (about 9 s with two jobs) and prints, for each
-                         run, the symbols that the model erased and the
-                         falls of the lock summaries
+                         run, the symbols that the model erased and gated
+                         and the falls of the lock summaries
 ``make model-test``      direct checks of the model against hand-worked
                          cases from the specification
 ``make model-check``     replays the committed case folders and compares
@@ -90,3 +92,16 @@
   ``reset_dmd`` and ``reset_apb`` command, because the model feeds the
   command's symbols before the reset and the block may take the reset
   anywhere among them. A case that breaks either rule is not written.
+
+A2 adds these points.
+
+- The gate takes the carrier's lock bit as the carrier's previous kept symbol
+  left it, because the symbol's own estimator update and its overlay LLR load
+  on the same edge. A symbol whose own update turns the lock on still gets 0,
+  and one whose update turns it off still passes its LLR.
+- A gated symbol updates the estimator as any other. Only its overlay LLR is
+  0, so an early copy stores 0, a late copy adds 0 to its partner, and a late
+  copy sent alone, also when its ensemble's EARLY bit changes while it waits,
+  goes out as 0.
+- Every lock bit is 0 after ``rst_dmd_n``, so the first symbol of each carrier
+  after a reset is always gated.
diff --git a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -27,6 +27,12 @@
 SATELLITE_A = 0
 SATELLITE_B = 1
 
+# A frame length that no run reaches, for an ensemble that must never align
+NO_FRAMES = 1 << 20
+
+# An amplitude at which the samples clip and a carrier cannot lock
+CLIPPED = 1000.0
+
 
 def lane_words(model, port):
     return [word for segment in model.lane(port) for word in segment]
@@ -119,6 +125,8 @@
         self.lines = []
         self.junk = {}
         self.forced = {}
+        self.twins = {}
+        self.previous = {}
 
     def boundary(self):
         return self.rotation if self.slot == 0 else self.rotation + 1
@@ -143,8 +151,12 @@
             index = ensemble.index(satellite, self.rotation)
             bits = ensemble.bits(index)
             frame = ensemble.frame(satellite, self.rotation, index)
-            sample_i, sample_q = self.carriers[self.slot].sample(self.rng, bits)
+            if self.slot in self.twins:
+                sample_i, sample_q = self.previous[self.twins[self.slot]]
+            else:
+                sample_i, sample_q = self.carriers[self.slot].sample(self.rng, bits)
             sample_i, sample_q = self.forced.pop((self.rotation, self.slot), (sample_i, sample_q))
+            self.previous[self.slot] = (sample_i, sample_q)
             self.lines.append("%03x %03x %x %x" % (sample_i & 0x3FF, sample_q & 0x3FF, self.slot, frame))
 
             self.slot += 1
@@ -226,8 +238,8 @@
         for shadow in self.shadows:
             shadow.execute(fields)
         # The model feeds a reset's symbols before the reset, but the block may
-        # take the reset anywhere among them. Only A1 keeps flags that could tell.
-        if self.respin == "a1" and fields[0] in ("reset_dmd", "reset_apb"):
+        # take the reset anywhere among them. Only A1 and A2 keep flags that could tell.
+        if self.respin != "a0" and fields[0] in ("reset_dmd", "reset_apb"):
             if any(event[3] == "symbol" for event in self.model.lock_events[events:]):
                 raise ValueError("%s: a lock summary changes during %s" % (self.name, fields[0]))
 
@@ -266,6 +278,26 @@
         lines = self.emit((count0, count1))
         self.command("send %d %d" % tuple(lines))
 
+    def send_watched(self, parts, watch):
+        """One send of whole rotations on both ports, with watch() called after every rotation.
+
+        parts is a list of (rotations, action). An action changes the signals
+        before its rotations are made, so the change comes while symbols flow.
+        """
+        if self.shadows:
+            raise ValueError("%s: a watched send after a live write" % self.name)
+        total = 0
+        for rotations, action in parts:
+            if action:
+                action()
+            if self.emit((4 * rotations, 4 * rotations)) != [4 * rotations, 4 * rotations]:
+                raise ValueError("%s: a watched send with lines out of rotation" % self.name)
+            total += 4 * rotations
+        self.script.append("send %d %d" % (total, total))
+        for _ in range(total // 4):
+            self.runner.feed((4, 4))
+            watch()
+
     def send_to(self, rotation, slot0=0, slot1=0):
         """Send both ports up to kept symbol (rotation, slot)."""
         counts = [4 * rotation + slot - port.position() for port, slot in zip(self.ports, (slot0, slot1))]
@@ -388,7 +420,7 @@
     def write(self, folder):
         if not self.script or self.script[-1] != "drain":
             self.drain()
-        if self.respin == "a1":
+        if self.respin != "a0":
             self.check_lock_events()
         # Every shadow must end with the main model's words outside its window
         # and with the same register reads.
@@ -410,7 +442,7 @@
         os.makedirs(folder, exist_ok=True)
         files = {
             "params.txt": ["derot_width %d" % self.width, "respin %s" % self.respin,
-                           "erasures %d" % self.model.erasures],
+                           "erasures %d" % self.model.erasures, "gated %d" % self.model.gated],
             "script.txt": self.script,
             "sym0.txt": self.ports[0].lines,
             "sym1.txt": self.ports[1].lines,
@@ -434,7 +466,7 @@
             combined.append(sum(word.combined for word in lane))
         falls = sum(1 for event in self.model.lock_events if not event[2])
         return {"symbols": symbols, "words": words, "combined": combined, "segments": self.resets + 1,
-                "erasures": self.model.erasures, "falls": falls}
+                "erasures": self.model.erasures, "gated": self.model.gated, "falls": falls}
 
 
 # Runs
@@ -805,7 +837,7 @@
     kept_state = (kept.carriers[slot].phase, kept.carriers[slot].frequency, kept.carriers[slot].noise)
     if kept_state == erased_state:
         raise ValueError("%s: symbol at %d leaves the same loop state erased or kept" % (case.name, target))
-    if case.respin == "a1" and model.erasures - before != int(abs(target) < 1 << (case.width - 5)):
+    if case.respin != "a0" and model.erasures - before != int(abs(target) < 1 << (case.width - 5)):
         raise ValueError("%s: symbol at %d is not erased as expected" % (case.name, target))
     case.read_carrier(4 * port + slot)
 
@@ -815,7 +847,7 @@
     value = case.read(ADDR_STATUS)
     seen_lock = tuple(value >> bit & 1 for bit in (4, 6))
     seen_lost = tuple(value >> bit & 1 for bit in STATUS_LOST)
-    if seen_lock != lock or (case.respin == "a1" and seen_lost != lost):
+    if seen_lock != lock or (case.respin != "a0" and seen_lost != lost):
         raise ValueError("%s: STATUS %08x, not lock %s and lost %s" % (case.name, value, lock, lost))
 
 
@@ -911,6 +943,90 @@
     return case
 
 
+def lock_bit(case, number):
+    """Read the noise register of a carrier and give its lock bit."""
+    return case.read(ADDR_CARRIER + 16 * number + 12) >> 31
+
+
+def run_overlay_gate(width, respin):
+    # Ensemble 0 never sees a frame start, so it never aligns and each late
+    # word of carrier 1 carries that carrier's own LLR. Carrier 2 repeats
+    # carrier 1's samples, so its LLRs are the same. Carrier 3 clips at full
+    # scale, and carrier 6 does so in the middle of the run.
+    case = Case("overlay_gate", 1010, width, respin, (NO_FRAMES, 40, 44, 48), (10.0,) * 8)
+    case.ports[0].twins[2] = 1
+    # Clipped with no phase and no frequency offset, the points move furthest
+    # from the overlay offset, and the noise level stays above 1,400.
+    for number in (3, 6):
+        case.carriers[number].phase = 0.0
+        case.carriers[number].step = 0.0
+    case.carriers[3].amplitude = CLIPPED
+    normal = case.carriers[6].amplitude
+    state = {"checked": False, "lock6": 1, "falls": 0, "rises": 0}
+
+    def clip_carrier_6():
+        case.carriers[6].amplitude = CLIPPED
+
+    def restore_carrier_6():
+        case.carriers[6].amplitude = normal
+
+    def watch():
+        carriers0 = case.model.datapaths[0].carriers
+        if case.model.ensemble(0).aligned:
+            raise ValueError("overlay_gate: ensemble 0 aligned")
+        if state["checked"] and (carriers0[3].lock or not carriers0[2].lock):
+            raise ValueError("overlay_gate: carrier 3 locked or carrier 2 unlocked while the bench checks them")
+        lock = case.model.datapaths[1].carriers[2].lock
+        if lock != state["lock6"]:
+            state["rises" if lock else "falls"] += 1
+            state["lock6"] = lock
+
+    case.comment("acquisition with lock at a level below 384 and loss above 640, carrier 3 stays unlocked")
+    case.roles(0, SATELLITE_A, 0, NO_FRAMES // 2)
+    case.roles(1, SATELLITE_A, 0, 5)
+    case.roles(2, SATELLITE_B, 4, 3)
+    case.roles(3, SATELLITE_B, 9, 7)
+    case.config(ADDR_LOCK, 0x02800180)
+    case.config(ADDR_EARLY, 0xC)
+    case.send(1600)
+    case.drain()
+    if lock_bit(case, 3) or not all(lock_bit(case, number) for number in (0, 1, 2, 4, 5, 6, 7)):
+        raise ValueError("overlay_gate: the carriers are not locked as planned after acquisition")
+    first = len(lane_words(case.model, 0))
+    state["checked"] = True
+    final_reads(case)
+
+    case.comment("satellite B of ensemble 1 early at lead 3, so carrier 3 stores 0 and carrier 2 is late, "
+                 "carrier 6 clips from rotation 100 on")
+    case.roles(1, SATELLITE_B, 3, 30)
+    case.config(ADDR_EARLY, 0xE)
+    case.send_watched([(100, None), (200, clip_carrier_6)], watch)
+    case.drain()
+    lock_bit(case, 3)
+    lock_bit(case, 6)
+    final_reads(case)
+
+    case.comment("satellite A of ensemble 1 early at lead 7, so carrier 3 is late again, "
+                 "carrier 6 back at its amplitude from rotation 40 on")
+    case.roles(1, SATELLITE_A, 7, 30)
+    case.config(ADDR_EARLY, 0xC)
+    case.send_watched([(40, None), (300, restore_carrier_6)], watch)
+    case.drain()
+    lock_bit(case, 3)
+    lock_bit(case, 6)
+    final_reads(case, (2, 3, 6))
+
+    # Every kind of word that the bench checks on its own must be there.
+    kinds = {"carrier 3 alone": 0, "carrier 3 combined": 0, "carrier 2 alone": 0, "carrier 2 combined": 0}
+    for word in lane_words(case.model, 0)[first:]:
+        if word.slot in (2, 3) and word.overlay_valid:
+            kinds["carrier %d %s" % (word.slot, "combined" if word.combined else "alone")] += 1
+    if min(kinds.values()) < 16 or (state["falls"], state["rises"]) != (1, 1):
+        raise ValueError("overlay_gate: words %s, carrier 6 lost lock %d times and regained it %d times"
+                         % (kinds, state["falls"], state["rises"]))
+    return case
+
+
 RUNS = {
     "workload": run_workload,
     "backpressure": run_backpressure,
@@ -921,10 +1037,16 @@
     "frame_faults": run_frame_faults,
     "rotation_config": run_rotation_config,
     "lock_loss": run_lock_loss,
+    "overlay_gate": run_overlay_gate,
 }
 
-# runs that write STATUS, which A0 answers with pslverr
-A1_RUNS = ("lock_loss",)
+# The first respin that each of these runs needs: lock_loss writes STATUS,
+# which A0 answers with pslverr, and overlay_gate sets up the A2 gate's cases.
+FIRST_RESPIN = {"lock_loss": "a1", "overlay_gate": "a2"}
+
+
+def runs_for(respin):
+    return [name for name in RUNS if RESPINS.index(respin) >= RESPINS.index(FIRST_RESPIN.get(name, "a0"))]
 
 
 def generate(job):
@@ -942,15 +1064,15 @@
     parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                       "..", "tests", "cases"))
     parser.add_argument("--derot-width", type=int, default=14)
-    parser.add_argument("--respin", choices=RESPINS, default="a1")
+    parser.add_argument("--respin", choices=RESPINS, default="a2")
     parser.add_argument("--jobs", type=int, default=1)
     parser.add_argument("runs", nargs="*")
     arguments = parser.parse_args()
     if not arguments.runs:
-        arguments.runs = [name for name in RUNS if arguments.respin == "a1" or name not in A1_RUNS]
+        arguments.runs = runs_for(arguments.respin)
     for name in arguments.runs:
-        if arguments.respin != "a1" and name in A1_RUNS:
-            parser.error("%s needs respin a1" % name)
+        if name not in runs_for(arguments.respin):
+            parser.error("%s needs respin %s or later" % (name, FIRST_RESPIN.get(name)))
 
     jobs = [(name, arguments.derot_width, arguments.respin, arguments.out) for name in arguments.runs]
     if arguments.jobs > 1:
@@ -962,14 +1084,15 @@
     failed = False
     total = 0
     print("respin %s" % arguments.respin)
-    print("%-16s %8s %8s %8s %8s %9s %9s %4s %7s %5s %6s" % (
-        "run", "sym0", "sym1", "words0", "words1", "combined0", "combined1", "segs", "erased", "falls", "time"))
+    print("%-16s %8s %8s %8s %8s %9s %9s %4s %7s %6s %5s %6s" % (
+        "run", "sym0", "sym1", "words0", "words1", "combined0", "combined1", "segs", "erased", "gated", "falls",
+        "time"))
     for name, summary, problems, seconds in results:
         total += sum(summary["symbols"])
-        print("%-16s %8d %8d %8d %8d %9d %9d %4d %7d %5d %5.1fs" % (
+        print("%-16s %8d %8d %8d %8d %9d %9d %4d %7d %6d %5d %5.1fs" % (
             name, summary["symbols"][0], summary["symbols"][1], summary["words"][0],
             summary["words"][1], summary["combined"][0], summary["combined"][1],
-            summary["segments"], summary["erasures"], summary["falls"], seconds))
+            summary["segments"], summary["erasures"], summary["gated"], summary["falls"], seconds))
         for problem in problems:
             print("    " + problem)
         failed |= bool(problems)
diff --git a/model/model.mk b/model/model.mk
--- a/model/model.mk
+++ b/model/model.mk
@@ -5,7 +5,7 @@
 MODEL_JOBS ?= 2
 MODEL_CASES ?= $(abspath $(MODEL_DIR)/../tests/cases)
 DEROT_WIDTH ?= 14
-RESPIN ?= a1
+RESPIN ?= a2
 
 .PHONY: model model-test model-check
 
diff --git a/model/tdmd_model.py b/model/tdmd_model.py
--- a/model/tdmd_model.py
+++ b/model/tdmd_model.py
@@ -41,8 +41,9 @@
 STICKY_MASK = 0x3FF
 
 # A0 is the signed-off design, A1 its metal-only respin with the erasure and
-# the lock-loss flags.
-RESPINS = ("a0", "a1")
+# the lock-loss flags, and A2 the second respin, which keeps both and gates the
+# overlay LLR of an unlocked carrier.
+RESPINS = ("a0", "a1", "a2")
 STATUS_LOST = (5, 7)
 
 
@@ -308,12 +309,14 @@
 class Datapath:
     """Input stage, carrier loop, estimator and demapper of one datapath."""
 
-    def __init__(self, number, width, table, erasure):
+    def __init__(self, number, width, table, erasure, gate):
         self.number = number
         self.width = width
         self.table = table
         self.erasure = erasure
         self.erasures = 0
+        self.gate = gate
+        self.gated = 0
         self.diversity = Diversity(number)
         self.reset()
 
@@ -358,6 +361,7 @@
         carrier.phase = (carrier.phase + carrier.frequency + kp) & MASK24
 
         # Estimator
+        locked = carrier.lock
         carrier.amplitude += ((z_r << 8) - carrier.amplitude) >> 6
         carrier.offset = ((carrier.amplitude >> 8) * config.offset_gain) >> 8
         carrier.noise += ((abs(error) << 4) - carrier.noise) >> 6
@@ -371,6 +375,11 @@
         base0 = sat((y_i * config.base_gain) >> (width + 1), 15)
         base1 = sat((y_q * config.base_gain) >> (width + 1), 15)
         overlay = sat((z_i * config.overlay_gain) >> (width + 1), 15)
+        # The gate takes the lock bit that the carrier's previous symbol left,
+        # since the symbol's own update lands on the same edge as its LLR.
+        if self.gate and not locked:
+            overlay = 0
+            self.gated += 1
 
         self.diversity.accept(slot, frame, base0, base1, overlay, config.early)
         return True
@@ -382,7 +391,7 @@
 class Tdmd:
     """Both datapaths, the APB register file and the clk_dmd configuration copies."""
 
-    def __init__(self, width=14, respin="a1"):
+    def __init__(self, width=14, respin="a2"):
         if not 10 <= width <= 14:
             raise ValueError("DEROT_WIDTH must be 10 to 14")
         if respin not in RESPINS:
@@ -392,7 +401,7 @@
         self.table = quarter_wave_table(width)
         self.registers = Config()
         self.copies = Config()
-        self.datapaths = [Datapath(k, width, self.table, respin == "a1") for k in range(2)]
+        self.datapaths = [Datapath(k, width, self.table, respin != "a0", respin == "a2") for k in range(2)]
         self.segments = [[], []]
         # Lock summaries as the pclk side last saw them, falls not yet taken
         # into the A1 flags, and every change of a summary as (datapath, kept
@@ -428,6 +437,10 @@
     def erasures(self):
         return sum(datapath.erasures for datapath in self.datapaths)
 
+    @property
+    def gated(self):
+        return sum(datapath.gated for datapath in self.datapaths)
+
     def pending(self):
         return sum(datapath.diversity.pending() for datapath in self.datapaths)
 
@@ -477,7 +490,7 @@
         if address == ADDR_STICKY:
             self.clear_sticky(data & STICKY_MASK)
             return False
-        if address == ADDR_STATUS and self.respin == "a1":
+        if address == ADDR_STATUS and self.respin != "a0":
             # Falls before the write are taken in an earlier cycle than its clear.
             self.flag_cycle()
             self.flag_cycle(data)
@@ -502,7 +515,7 @@
     def status(self):
         value = self.datapaths[0].lock_summary() << 4
         value |= self.datapaths[1].lock_summary() << 6
-        if self.respin == "a1":
+        if self.respin != "a0":
             self.flag_cycle()
             for port, bit in enumerate(STATUS_LOST):
                 value |= self.lost[port] << bit
@@ -568,7 +581,7 @@
 class Runner:
     """Executes script commands on a model, as the testbench does on the block."""
 
-    def __init__(self, width, symbols, respin="a1"):
+    def __init__(self, width, symbols, respin="a2"):
         self.model = Tdmd(width, respin)
         self.symbols = symbols
         self.position = [0, 0]
@@ -641,6 +654,8 @@
         problems.append("script ends with a late symbol waiting")
     if "erasures" in params and int(params["erasures"]) != runner.model.erasures:
         problems.append("params.txt gives %s erasures, model %d" % (params["erasures"], runner.model.erasures))
+    if "gated" in params and int(params["gated"]) != runner.model.gated:
+        problems.append("params.txt gives %s gated symbols, model %d" % (params["gated"], runner.model.gated))
     for port in range(2):
         expected = read_lines(os.path.join(folder, "expect%d.txt" % port))
         actual = expect_lines(runner.model.lane(port))
diff --git a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -368,5 +368,94 @@
         self.assertTrue(block.write(model.ADDR_STATUS, 0x20))
 
 
+class OverlayGateTests(unittest.TestCase):
+    """The first symbol (115, 277) at phase 0 gives zI = 2213 - 927 = 1286, so an
+    overlay gain of 255 gives the LLR (1286 * 255) >> 15 = 10."""
+
+    def block(self, respin, early=0x0, lock=None):
+        block = model.Tdmd(14, respin)
+        block.write(model.ADDR_DEMAP, 0xFF40)
+        block.write(model.ADDR_EARLY, early)
+        if lock is not None:
+            block.write(model.ADDR_LOCK, lock)
+        return block
+
+    def send(self, block, frame=0):
+        for slot in range(4):
+            block.symbol(0, 115, 277, slot, frame if slot < 2 else 0)
+        return block.lane(0)[-1][-4:]
+
+    def lock(self, block, carrier):
+        return block.read(model.ADDR_CARRIER + 16 * carrier + 12)[0] >> 31
+
+    def test_first_symbols_after_reset(self):
+        # Ensemble 0 has A early and ensemble 1 B early, so slots 1 and 2 are
+        # late and, unaligned, go out alone.
+        a1 = self.send(self.block("a1", early=0x2))
+        block = self.block("a2", early=0x2)
+        a2 = self.send(block)
+        self.assertEqual([word.overlay for word in a1], [0, 10, 10, 0])
+        self.assertEqual([word.overlay for word in a2], [0, 0, 0, 0])
+        for old, new in zip(a1, a2):
+            self.assertEqual(old.fields()[:4] + old.fields()[5:], new.fields()[:4] + new.fields()[5:])
+        self.assertEqual(block.gated, 4)
+        self.assertEqual([word.overlay for word in self.send(block)], [0, 10, 10, 0])
+        block.reset_datapaths()
+        self.assertEqual([word.overlay for word in self.send(block)], [0, 0, 0, 0])
+        self.assertEqual(block.gated, 8)
+
+    def test_lock_timing(self):
+        # LOCK 0xFFFF0000 never changes a lock bit, 0xFFFFFFFF turns it on at
+        # the next update and 0x00000000 off (the level is above 0 by then).
+        blocks = {respin: self.block(respin, early=0x2, lock=0xFFFF0000) for respin in ("a1", "a2")}
+
+        def carrier_2(lock=None):
+            words = {}
+            for respin, block in blocks.items():
+                if lock is not None:
+                    block.write(model.ADDR_LOCK, lock)
+                words[respin] = self.send(block)[2]
+            self.assertEqual(words["a1"].fields()[:4], words["a2"].fields()[:4])
+            self.assertNotEqual(words["a1"].overlay, 0)
+            return words["a2"].overlay, words["a1"].overlay, self.lock(blocks["a2"], 2)
+
+        for _ in range(3):
+            self.assertEqual(carrier_2()[::2], (0, 0))
+        # symbol n turns the lock on and is still gated, symbol n+1 is not
+        gated, _, lock = carrier_2(0xFFFFFFFF)
+        self.assertEqual((gated, lock), (0, 1))
+        overlay, ungated, lock = carrier_2(0xFFFF0000)
+        self.assertEqual((overlay, lock), (ungated, 1))
+        # symbol m turns it off and still passes its LLR, symbol m+1 is gated
+        overlay, ungated, lock = carrier_2(0x00000000)
+        self.assertEqual((overlay, lock), (ungated, 0))
+        self.assertEqual(carrier_2(0xFFFF0000)[::2], (0, 0))
+
+    def test_unlocked_copy_adds_nothing(self):
+        # Slots 0 and 1 take the same samples, so both copies have the LLR 10,
+        # saturated to 7 in the buffer. A frame start on both at lead 0 aligns
+        # ensemble 0 at once, and A1 sends 7 + 7.
+        a1 = self.send(self.block("a1", lock=0xFFFF0000), frame=1)
+        self.assertEqual((a1[1].overlay, a1[1].combined), (14, 1))
+        for early_lock, late_lock in ((1, 0), (0, 1), (0, 0)):
+            block = self.block("a2", lock=0xFFFF0000)
+            carriers = block.datapaths[0].carriers
+            carriers[0].lock, carriers[1].lock = early_lock, late_lock
+            late = self.send(block, frame=1)[1]
+            self.assertEqual((late.overlay, late.combined), (7 * (early_lock + late_lock), 1))
+
+    def test_unlocked_late_copy_alone(self):
+        for late_lock in (0, 1):
+            block = self.block("a2", lock=0xFFFF0000)
+            block.datapaths[0].carriers[1].lock = late_lock
+            late = self.send(block)[1]
+            self.assertEqual((late.overlay, late.overlay_valid, late.combined), (10 * late_lock, 1, 0))
+
+    def test_a1_has_no_gate(self):
+        block = self.block("a1", early=0x2)
+        self.send(block)
+        self.assertEqual(block.gated, 0)
+
+
 if __name__ == "__main__":
     unittest.main(verbosity=2)
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -24,8 +24,10 @@
 ``expect0.txt`` expected lane words of port 0, in order
 ``expect1.txt`` expected lane words of port 1
 ``params.txt``  ``derot_width <decimal>``, the DEROT_WIDTH the case was made
-                for, ``respin a0`` or ``respin a1``, and ``erasures
-                <decimal>``, the number of symbols that the model erased
+                for, ``respin a0``, ``a1`` or ``a2``, ``erasures
+                <decimal>``, the number of symbols that the model erased,
+                and ``gated <decimal>``, the number of symbols whose overlay
+                LLR it gated
 ``live.txt``    live writes and the other allowed form of the words around
                 them, often only the comment line
 =============== ============================================================
@@ -41,7 +43,7 @@
 words before a ``rst_dmd_n`` event from those after it.
 
 The bench checks ``derot_width`` against ID[7:0] and fails when they differ.
-It also fails on a case that was not made for A1.
+It also fails on a case that was not made for A2.
 
 A line ``live L N`` of ``live.txt`` makes the ``config`` on line L of
 ``script.txt`` (the comment line is line 1) a live write. The bench makes it
@@ -124,6 +126,10 @@
 ``lock_loss``       the A1 changes: symbols on the erasure threshold, a
                     port with most symbols erased, and the lock-loss flags
                     through falls, STATUS writes and both resets
+``overlay_gate``    the A2 gate: one satellite of an ensemble unlocked
+                    beside a locked partner, aligned and unaligned, in both
+                    orders, and a carrier that loses and regains its lock
+                    while symbols flow
 =================== =========================================================
 
 ``leads_short`` has five parts. Each part gives the ensembles new leads or
@@ -158,3 +164,34 @@
 ``presetn`` clears the flag of datapath 1, and a ``rst_dmd_n`` with datapath
 0 locked and datapath 1 in a noise burst sets only ``lost0``. The generator
 checks the lock summaries and flags it expects at each of these steps.
+
+``overlay_gate`` is built so that the bench can check the gate without the
+expected words. On port 0, ensemble 0 never sees a frame start and never
+aligns, so every word of carrier 1 (its late satellite) carries carrier 1's
+own LLR. Carrier 2, satellite A of ensemble 1, takes exactly the samples of
+carrier 1 in each rotation, so both carriers keep the same loop state and give
+the same LLRs. Carrier 3, satellite B of ensemble 1, runs at an amplitude of
+1,000 with no phase and no frequency offset, so its samples clip at full
+scale and its noise level stays above 1,400. LOCK is written to lock below a
+level of 384 and unlock above 640, where every other carrier locks. All
+carriers run at a noise sigma of 10.
+
+===== ============= ======== ===================================================
+part  early in      lead     what happens
+      ensemble 1
+===== ============= ======== ===================================================
+1     A (carrier 2) 0        400 rotations of acquisition, then a read of
+                             carrier 3's noise register shows it unlocked
+2     B (carrier 3) 3        carrier 3 stores 0 and carrier 2 is late, alone
+                             until ensemble 1 realigns, then combined. Carrier
+                             6 clips from rotation 100 of 300 and loses lock
+3     A (carrier 2) 7        carrier 3 is late, alone (so 0) until ensemble 1
+                             realigns, then combined. Carrier 6 returns to its
+                             amplitude from rotation 40 of 340 and locks again
+===== ============= ======== ===================================================
+
+The generator follows the model after every rotation of parts 2 and 3 and
+writes no case in which ensemble 0 aligns, carrier 3 locks, carrier 2 unlocks,
+or carrier 6 does not lose and regain its lock exactly once. It also needs at
+least 16 words of each kind that the bench checks on its own (carrier 2 or 3
+late, alone or combined).
