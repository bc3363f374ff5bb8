--- a/model/README.rst
+++ b/model/README.rst
@@ -34,7 +34,7 @@
 ``formatter``        final message memory, sent-twice flags and signature
 ``plp_map``          PLP map words after the parse
 ``extractor``        PLP output cells with slot, first and last
-``registers``        L1B_FIELDS words and ERROR_CAUSE bits
+``registers``        L1B_FIELDS words, ERROR_CAUSE bits and LAST_ERROR
 ``block``            the block's expected results for one frame
 ``make_cases``       the testbench runs and their files
 ===================  =========================================================
--- a/model/registers.py
+++ b/model/registers.py
@@ -14,6 +14,7 @@
 UNSUPPORTED = 1 << 6
 
 L1B_FIELD_WORDS = 6
+FRAME_NUMBER_MASK = 0xFFFF
 
 
 def l1b_words(field_bits):
@@ -22,3 +23,22 @@
     bits[:len(field_bits)] = field_bits
     return [int.from_bytes(np.packbits(bits[32 * w:32 * w + 32]).tobytes(), "big")
             for w in range(L1B_FIELD_WORDS)]
+
+
+def last_error(number, cause):
+    """LAST_ERROR of a frame marked bad, number being the FRAME_COUNT value
+    that the frame's own start produced."""
+    return ((number & FRAME_NUMBER_MASK) << 16) | cause
+
+
+def last_errors(results, restart=None):
+    """LAST_ERROR once each frame is over. Frames count from 1, and from 1
+    again at frame restart, before which a core reset clears the register."""
+    value, first, values = 0, 0, []
+    for number, result in enumerate(results):
+        if number == restart:
+            value, first = 0, number
+        if not result.good:
+            value = last_error(number - first + 1, result.error_cause)
+        values.append(value)
+    return values
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -27,12 +27,14 @@
     with cell_preamble low, cut_short the (codeword, arrival) before which
     the frame's cells end, and word_change a (codeword, words added) of the
     decoder's return. An arrival counts the codeword's own cells in the
-    order in which they arrive."""
+    order in which they arrive. With next_at_once the next frame's bootstrap
+    pulse follows the frame's last cell at once."""
     cause: int
     clear_mode: bool = False
     preamble_low: tuple = ()
     cut_short: tuple = ()
     word_change: tuple = ()
+    next_at_once: bool = False
 
 
 @dataclass
@@ -197,6 +199,17 @@
         frames.append(failure)
         frames.append(simple_frame(extra, 7 - index % 7, 1 + (3 * index) % 7,
                                    slot=index % 4, chosen=index % 3))
+
+    # Frames marked bad just after their start: the second L1 cell low, then
+    # a start with no mode followed at once by a start with its first cell low
+    frames += [
+        (simple_frame(extra, 6, 3), Fault(registers.PREAMBLE_ERROR, preamble_low=(0, 1))),
+        simple_frame(extra, 4, 5, slot=1, chosen=2),
+        (simple_frame(extra, 5, 2),
+         Fault(registers.NO_BOOTSTRAP, clear_mode=True, next_at_once=True)),
+        (simple_frame(extra, 7, 4), Fault(registers.PREAMBLE_ERROR, preamble_low=(0, 0))),
+        simple_frame(extra, 3, 6, slot=2, chosen=1),
+    ]
     return frames
 
 
@@ -228,6 +241,18 @@
     ]
 
 
+def run_core_reset(rng):
+    """A frame with no mode before the frames that the core resets strike."""
+    bad = simple_frame(np.random.default_rng(1071), 5, 2)
+    return [(bad, Fault(registers.NO_BOOTSTRAP, clear_mode=True))] + run_short(rng)
+
+
+def run_apb_reset(rng):
+    """A frame that fails its L1-Detail CRC before the frames of run_short."""
+    bad = simple_frame(np.random.default_rng(1081), 6, 5, crc_error=True, errors=(1, 1))
+    return [bad] + run_short(rng)
+
+
 def run_registers(rng):
     frames = run_short(rng) + [simple_frame(rng, 4, 4, slot=3, chosen=0)]
     frames[1].selects = (select(9), select(10), 0x05, select(17))
@@ -302,14 +327,25 @@
     "stalls": (104, run_stalls),
     "errors": (105, run_errors),
     "overflow": (106, run_overflow),
-    "core_reset": (107, run_short),
-    "apb_reset": (108, run_short),
+    "core_reset": (107, run_core_reset),
+    "apb_reset": (108, run_apb_reset),
     "registers": (109, run_registers),
     "workload": (110, run_workload),
     "spread": (111, run_spread),
     "aborts": (112, run_aborts),
 }
 
+# The bench's core resets strike in the first good frame of these runs, which
+# is then sent again, so FRAME_COUNT starts from 0 there.
+CORE_RESET_RUNS = {"core_reset"}
+
+# Frame starts with no mode captured that the bench sends after the last
+# frame. First come two single starts at each offset of the cycle sweep, then
+# bursts, each given by the frame number it ends on. Together the bursts set
+# every bit of LAST_ERROR[31:16] and of the FRAME_COUNT bits that it adds.
+SWEEP_OFFSETS = {"registers": 16}
+BURSTS = {"registers": (0x7FFF, 0x8000, 0x8001)}
+
 # ----------------------------------------------------------------------------
 # Expected results
 # ----------------------------------------------------------------------------
@@ -427,6 +463,22 @@
     path.write_text(HEADER + "".join("%0*x\n" % (digits, value) for value in values))
 
 
+def start_steps(name, frames):
+    """Count of sweep starts and LAST_ERROR after each, then count of bursts
+    and starts, FRAME_COUNT and LAST_ERROR of each."""
+    number = frames
+    sweep = []
+    for _ in range(2 * SWEEP_OFFSETS.get(name, 0)):
+        number += 1
+        sweep.append(registers.last_error(number, registers.NO_BOOTSTRAP))
+    bursts = []
+    for target in BURSTS.get(name, ()):
+        bursts.extend([target - number, target,
+                       registers.last_error(target, registers.NO_BOOTSTRAP)])
+        number = target
+    return [len(sweep)] + sweep + [len(bursts) // 3] + bursts
+
+
 def write_run(name, folder):
     seed, frames, results, sent, faults = simulate(name)
     folder.mkdir(parents=True, exist_ok=True)
@@ -437,9 +489,10 @@
         fault = faults[number]
         clear = int(bool(fault and fault.clear_mode))
         short = int(bool(fault and fault.cut_short))
+        at_once = int(bool(fault and fault.next_at_once))
         cells.extend((flags << 32) | word for word, flags in frame.cells)
-        frame_lines.append((int(result.good) << 31) | (result.mode << 28) | (short << 25)
-                           | (clear << 24) | (len(result.codewords) << 16)
+        frame_lines.append((int(result.good) << 31) | (result.mode << 28) | (at_once << 26)
+                           | (short << 25) | (clear << 24) | (len(result.codewords) << 16)
                            | (len(result.optional) << 8) | result.error_cause)
         selects.extend(frame.spec.selects)
         l1b.extend(result.l1b_words)
@@ -455,6 +508,10 @@
         plp.extend((slot << 34) | (int(first) << 33) | (int(last) << 32) | word
                    for slot, first, last, word in result.plp_cells)
 
+    restart = None
+    if name in CORE_RESET_RUNS:
+        restart = next(number for number, result in enumerate(results) if result.good)
+
     meta = [len(cells), len(frames), len(codewords), len(plp), len(hard_bits), seed]
     write_hex(folder / "meta.hex", meta, 8)
     write_hex(folder / "cells.hex", cells, 9)
@@ -466,6 +523,8 @@
     write_hex(folder / "llr.hex", llr, 8)
     write_hex(folder / "hb.hex", hard_bits, 8)
     write_hex(folder / "plp.hex", plp, 9)
+    write_hex(folder / "last.hex", registers.last_errors(results, restart), 8)
+    write_hex(folder / "starts.hex", start_steps(name, len(frames)), 8)
     return frames, results
 
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -473,6 +473,24 @@
     assert len(sent) == 1 and not result.optional
 
 
+def test_last_error():
+    good = block.FrameResult(7, good=True)
+    no_mode = block.FrameResult(0, error_cause=registers.NO_BOOTSTRAP)
+    cut = block.FrameResult(6, error_cause=registers.PREAMBLE_ERROR)
+    results = [good, no_mode, good, cut, good]
+    assert registers.last_errors(results) == [0, 0x20020, 0x20020, 0x40008, 0x40008]
+    assert registers.last_errors(results, restart=2) == [0, 0x20020, 0, 0x20008, 0x20008]
+    assert registers.last_error(0x18001, registers.UNSUPPORTED) == 0x80010040
+
+    # The sweep counts on from the frames, each burst ends on its number
+    steps = make_cases.start_steps("registers", 4)
+    assert steps[:3] == [32, 0x50020, 0x60020] and steps[32] == 0x240020
+    bursts = steps[33:]
+    assert bursts[0] == 3 and sum(bursts[1::3]) == 0x8001 - 36
+    assert bursts[2::3] == [0x7FFF, 0x8000, 0x8001]
+    assert make_cases.start_steps("modes", 7) == [0, 0]
+
+
 def test_cases_are_current():
     with tempfile.TemporaryDirectory() as scratch:
         for name in make_cases.RUNS:
