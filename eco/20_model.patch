diff -ruN a/model/bulldog_model.py b/model/bulldog_model.py
--- a/model/bulldog_model.py
+++ b/model/bulldog_model.py
@@ -25,6 +25,7 @@
 DEFAULT_FRAME  = 256
 WORD_MASK      = (1 << 64) - 1
 TIE_BIT        = 60
+PARITY_BIT     = 61
 FIRST_BIT      = 62
 REPORT_BIT     = 63
 GROUP_LANES    = 4
@@ -581,6 +582,39 @@
 
 
 # ############################################################################
+# Frame parity
+# ############################################################################
+
+class FrameParity:
+    """Parity register beside the m_axis register, on the fab side.
+
+    A word loaded with bit 62 set toggles it before the word leaves, and
+    every word leaves with it in bit 61. Only the fab reset clears it, so
+    it runs on through core resets.
+    """
+
+    def __init__(self):
+        self.value = 0
+
+    def reset(self):
+        self.value = 0
+
+    def load(self, word):
+        self.value ^= bits(word, FIRST_BIT, FIRST_BIT)
+        return word & ~(1 << PARITY_BIT) | self.value << PARITY_BIT
+
+    def send(self, words):
+        return [(self.load(word), last) for word, last in words]
+
+
+def run_segments(segments):
+    """Words of each segment's beats, the first after both resets and each
+    later one after a core reset alone, with every word taken."""
+    parity = FrameParity()
+    return [parity.send(run_stream(beats)) for beats in segments]
+
+
+# ############################################################################
 # Comparison
 # ############################################################################
 
diff -ruN a/model/generate_cases.py b/model/generate_cases.py
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -1001,8 +1001,9 @@
 
 def results_text(segments):
     lines = []
+    parity = bm.FrameParity()
     for segment in segments:
-        words = segment.words()
+        words = parity.send(segment.words())
         assert words, "every segment must expect at least one word"
         for index, (tdata, tlast) in enumerate(words):
             lines.append(hex_line(int(index == 0) << SEGMENT_BIT
@@ -1074,8 +1075,8 @@
 66         first beat of a segment                 first word of a segment
 65         s_axis_tuser[0]                         0
 64         s_axis_tlast                            m_axis_tlast
-63 to 0    s_axis_tdata                            m_axis_tdata, with bits 62
-                                                   and 60
+63 to 0    s_axis_tdata                            m_axis_tdata, with bits
+                                                   62, 61 and 60
 =========  ======================================  ===========================
 
 A segment starts after a core reset, with the configuration at its reset
@@ -1083,6 +1084,12 @@
 segment's beats. A segment may open with unmarked beats, the tail of a
 packet cut by the reset, which the parser discards.
 
+Bit 61, the frame parity, is given for the case played once from a fab
+reset, segment after segment, with every word taken. The core reset
+between two segments does not clear it, so a segment's words continue
+the parity of the words before it. A bench that loses words to a reset,
+or plays the segments in another order, must follow the parity itself.
+
 In ``info.txt`` the count ``planted_found`` gives how many planted targets
 resolve to the hypothesis they were built from, ``tie_flags`` how many
 expected words have the tie flag (bit 60) set, and each segment line gives
diff -ruN a/tests/test_model.py b/tests/test_model.py
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -339,11 +339,12 @@
         beats = split_segments(read_hex(CASES_DIR / case / "beats.hex"))
         results = split_segments(read_hex(CASES_DIR / case / "results.hex"))
         assert len(beats) == len(results)
+        parity = bm.FrameParity()
         for segment_beats, segment_results in zip(beats, results):
             stream = [(value & bm.WORD_MASK, value >> 64 & 1, value >> 65 & 1) for value in segment_beats]
             expected = [(value & bm.WORD_MASK, bool(value >> 64 & 1)) for value in segment_results]
             assert all(value >> 65 & 1 == 0 for value in segment_results)
-            assert bm.word_mismatches(expected, bm.run_stream(stream)) == []
+            assert bm.word_mismatches(expected, parity.send(bm.run_stream(stream))) == []
 
 
 def stored_detections(case, monkeypatch):
diff -ruN a/tests/test_model_parity.py b/tests/test_model_parity.py
--- a/tests/test_model_parity.py
+++ b/tests/test_model_parity.py
@@ -0,0 +1,231 @@
+# ############################################################################
+# test_model_parity.py
+# Checks of the reference model's frame parity
+# ############################################################################
+
+import sys
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
+
+import bulldog_model as bm
+
+CASES_DIR = Path(__file__).resolve().parent / "cases"
+
+PARITY_MASK = 1 << bm.PARITY_BIT
+
+
+# ############################################################################
+# Helpers
+# ############################################################################
+
+def dead_detection(range_bin, tag=0):
+    snapshots = tuple(bm.Snapshot(0, 0, valid=False) for _ in range(bm.SUBFRAMES))
+    return bm.Detection(range_bin=range_bin, doppler=0, tag=tag, snapshots=snapshots)
+
+
+def header(kind, range_bin=0, tlast=False):
+    return (kind << 60 | range_bin, tlast, True)
+
+
+def body(tlast=False):
+    return (0, tlast, False)
+
+
+def frame_of(count):
+    return [header(bm.TYPE_CONFIGURATION, range_bin=count - 1), body(tlast=True)]
+
+
+def detections(*range_bins):
+    return [beat for range_bin in range_bins for beat in bm.detection_beats(dead_detection(range_bin))]
+
+
+def parity_of(word):
+    return bm.bits(word, bm.PARITY_BIT, bm.PARITY_BIT)
+
+
+def parity_errors(segments):
+    """Positions (segment, index) whose bit 61 breaks the definition.
+
+    The parity starts at 0 and every word with bit 62 set toggles it before
+    the word leaves, across segment ends. Words are (tdata, tlast).
+    """
+    errors = []
+    parity = 0
+    for segment_index, words in enumerate(segments):
+        for index, (word, _) in enumerate(words):
+            parity ^= bm.bits(word, bm.FIRST_BIT, bm.FIRST_BIT)
+            if parity_of(word) != parity:
+                errors.append((segment_index, index))
+    return errors
+
+
+def read_hex(path):
+    values = [int(line, 16) for line in path.read_text().split()]
+    assert values and values[-1] == 1 << 67
+    return values[:-1]
+
+
+def split_segments(values):
+    segments = []
+    for value in values:
+        if value >> 66 & 1:
+            segments.append([])
+        segments[-1].append(value)
+    return segments
+
+
+def stored_case(name):
+    beats = [[(value & bm.WORD_MASK, value >> 64 & 1, value >> 65 & 1) for value in segment]
+             for segment in split_segments(read_hex(CASES_DIR / name / "beats.hex"))]
+    results = [[(value & bm.WORD_MASK, bool(value >> 64 & 1)) for value in segment]
+               for segment in split_segments(read_hex(CASES_DIR / name / "results.hex"))]
+    return beats, results
+
+
+# ############################################################################
+# Definition on small streams
+# ############################################################################
+
+def test_frames_of_two_by_hand():
+    stream = frame_of(2) + detections(1, 2, 3, 4, 5)
+    assert bm.run_segments([stream]) == [[
+        (0x7000_0001_0000_0000, False),
+        (0x3000_0002_0000_0000, True),
+        (0x5000_0003_0000_0000, False),
+        (0x1000_0004_0000_0000, True),
+        (0x7000_0005_0000_0000, False),
+    ]]
+
+
+def test_report_words_carry_the_parity():
+    stream = (frame_of(3)
+              + detections(1)
+              + [header(bm.TYPE_DETECTION, range_bin=2), body(tlast=True)]
+              + [header(0x7, range_bin=3), body(tlast=True)]
+              + detections(4)
+              + [header(bm.TYPE_DETECTION, range_bin=5, tlast=True)]
+              + [header(0x7, range_bin=6, tlast=True)])
+    words = bm.run_segments([stream])[0]
+    assert words == [
+        (0x7000_0001_0000_0000, False),
+        (0xA000_0002_0000_0011, False),
+        (0xA000_0003_0000_0073, False),
+        (0x3000_0004_0000_0000, True),
+        (0xC000_0005_0000_0011, False),
+        (0x8000_0006_0000_0073, False),
+    ]
+    for word, _ in words:
+        if word >> bm.REPORT_BIT:
+            assert bm.bits(word, 60, 52) == 0
+
+
+def test_core_reset_in_mid_frame():
+    cut = frame_of(3) + detections(1, 2)
+    tail = [(beat, tlast, False) for beat, tlast, _ in bm.detection_beats(dead_detection(9))][:3]
+    after = tail + detections(3, 4)
+    again = detections(5)
+    assert bm.run_segments([cut, after, again]) == [
+        [(0x7000_0001_0000_0000, False),
+         (0x3000_0002_0000_0000, False)],
+        [(0x5000_0003_0000_0000, False),
+         (0x1000_0004_0000_0000, False)],
+        [(0x7000_0005_0000_0000, False)],
+    ]
+
+
+def test_core_reset_at_a_frame_end():
+    first = frame_of(2) + detections(1, 2)
+    assert bm.run_segments([first, detections(3)]) == [
+        [(0x7000_0001_0000_0000, False),
+         (0x3000_0002_0000_0000, True)],
+        [(0x5000_0003_0000_0000, False)],
+    ]
+
+
+def test_fab_reset_clears_the_parity():
+    words = bm.run_stream(frame_of(3) + detections(1, 2, 3, 4, 5))
+    parity = bm.FrameParity()
+    before = parity.send(words[:2])
+    parity.reset()
+    after = parity.send(words[2:])
+    assert before == [(0x7000_0001_0000_0000, False), (0x3000_0002_0000_0000, False)]
+    assert after == [(0x1000_0003_0000_0000, True),
+                     (0x7000_0004_0000_0000, False),
+                     (0x3000_0005_0000_0000, False)]
+
+
+def test_words_before_the_first_frame_start_carry_zero():
+    stream = [header(0x7, range_bin=1, tlast=True)] + detections(2)
+    assert bm.run_segments([stream]) == [[
+        (0x8000_0001_0000_0073, False),
+        (0x7000_0002_0000_0000, False),
+    ]]
+
+
+def test_parity_replaces_bit_61():
+    parity = bm.FrameParity()
+    assert parity.load(PARITY_MASK | 1 << bm.FIRST_BIT) == PARITY_MASK | 1 << bm.FIRST_BIT
+    assert parity.load(PARITY_MASK) == PARITY_MASK
+    assert parity.load(1 << bm.FIRST_BIT) == 1 << bm.FIRST_BIT
+    assert parity.load(PARITY_MASK) == 0
+
+
+def test_parity_changes_no_other_bit():
+    segments = [frame_of(2) + detections(1, 2, 3), detections(4, 5), frame_of(1) + detections(6, 7)]
+    plain = [bm.run_stream(beats) for beats in segments]
+    marked = bm.run_segments(segments)
+    assert all(parity_of(word) == 0 for words in plain for word, _ in words)
+    assert [[(word & ~PARITY_MASK, last) for word, last in words] for words in marked] == plain
+    assert parity_errors(marked) == []
+
+
+# ############################################################################
+# Bad inputs for the definition check
+# ############################################################################
+
+def cleared_by_core_reset(segments):
+    return [bm.FrameParity().send(bm.run_stream(beats)) for beats in segments]
+
+
+def toggled_after_the_word(segments):
+    marked = []
+    value = 0
+    for beats in segments:
+        words = []
+        for word, last in bm.run_stream(beats):
+            words.append((word | value << bm.PARITY_BIT, last))
+            value ^= bm.bits(word, bm.FIRST_BIT, bm.FIRST_BIT)
+        marked.append(words)
+    return marked
+
+
+def test_definition_check_catches_wrong_parities():
+    segments = [frame_of(3) + detections(1, 2), detections(3, 4)]
+    assert parity_errors(bm.run_segments(segments)) == []
+    assert parity_errors(cleared_by_core_reset(segments)) == [(1, 0), (1, 1)]
+    assert parity_errors(toggled_after_the_word(segments)) == [(0, 0), (1, 0)]
+
+
+# ############################################################################
+# Stored cases
+# ############################################################################
+
+def test_stored_cases_follow_the_definition():
+    for case in sorted(path.name for path in CASES_DIR.iterdir() if path.is_dir()):
+        _, results = stored_case(case)
+        assert results, case
+        assert parity_errors(results) == [], case
+
+
+def test_stored_cases_decode_to_model_results():
+    for case in ("malformed", "reset_core", "reset_packet"):
+        beats, results = stored_case(case)
+        assert bm.run_segments(beats) == results, case
+
+
+def test_stored_check_catches_a_changed_parity():
+    _, results = stored_case("reset_core")
+    word, last = results[3][2]
+    results[3][2] = (word ^ PARITY_MASK, last)
+    assert parity_errors(results) == [(3, 2)]
diff -ruN a/tests/test_model_tie.py b/tests/test_model_tie.py
--- a/tests/test_model_tie.py
+++ b/tests/test_model_tie.py
@@ -156,10 +156,11 @@
         beats = split_segments(read_hex(CASES_DIR / case / "beats.hex"))
         results = split_segments(read_hex(CASES_DIR / case / "results.hex"))
         assert len(beats) == len(results)
+        parity = bm.FrameParity()
         for segment_beats, segment_results in zip(beats, results):
             stream = [(value & bm.WORD_MASK, value >> 64 & 1, value >> 65 & 1) for value in segment_beats]
             expected = [(value & bm.WORD_MASK, bool(value >> 64 & 1)) for value in segment_results]
-            assert bm.word_mismatches(expected, bm.run_stream(stream)) == []
+            assert bm.word_mismatches(expected, parity.send(bm.run_stream(stream))) == []
             assert not any(tie_bit(word) and word >> bm.REPORT_BIT for word, _ in expected)
 
 
