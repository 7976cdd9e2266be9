--- a/model/bulldog_model.py
+++ b/model/bulldog_model.py
@@ -24,8 +24,10 @@
 PHASOR_SCALE   = 127
 DEFAULT_FRAME  = 256
 WORD_MASK      = (1 << 64) - 1
+TIE_BIT        = 60
 FIRST_BIT      = 62
 REPORT_BIT     = 63
+GROUP_LANES    = 4
 
 ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
 
@@ -244,6 +246,104 @@
     return best_hypothesis(detection_bases(detection, config), valids, config)
 
 
+def hypothesis_magnitudes(bases, valids, config):
+    sums_i, sums_q = hypothesis_sums(bases, valids, config)
+    return [magnitude(i, q) for i, q in zip(sums_i, sums_q)]
+
+
+def tied_best(magnitudes):
+    """Lowest hypothesis of the largest magnitude, that magnitude and the tie flag.
+
+    The flag is set when at least one other hypothesis reaches the same
+    magnitude.
+    """
+    value = max(magnitudes)
+    return magnitudes.index(value), value, magnitudes.count(value) > 1
+
+
+def detection_magnitudes(detection, config):
+    valids = [snapshot.valid for snapshot in detection.snapshots]
+    return hypothesis_magnitudes(detection_bases(detection, config), valids, config)
+
+
+def resolve_flagged(detection, config):
+    return tied_best(detection_magnitudes(detection, config))
+
+
+# ############################################################################
+# Reduction order
+# ############################################################################
+
+def argmax_tree(entries):
+    """(index, magnitude, flag) of a balanced tree of pairwise compares.
+
+    entries are (magnitude, flag) pairs, padded with (0, False) leaves to a
+    power of two. The upper input of a compare wins only when strictly
+    greater. A compare of equal magnitudes sets the flag, otherwise the
+    winner's flag passes on.
+    """
+    leaves = 1 << (len(entries) - 1).bit_length()
+    nodes = [(index, value, flag) for index, (value, flag) in enumerate(entries)]
+    nodes += [(None, 0, False)] * (leaves - len(entries))
+    while len(nodes) > 1:
+        merged = []
+        for lower, upper in zip(nodes[0::2], nodes[1::2]):
+            if upper[1] > lower[1]:
+                merged.append(upper)
+            elif upper[1] == lower[1]:
+                merged.append((lower[0], lower[1], True))
+            else:
+                merged.append(lower)
+        nodes = merged
+    return nodes[0]
+
+
+def reduce_cycles(magnitudes, lanes, trace=None):
+    """Best hypothesis, magnitude and tie flag in the reduction's order.
+
+    Each cycle's lanes go to groups of GROUP_LANES and the groups to one
+    candidate, which the running best takes when strictly larger, flags
+    when equal and ignores when smaller. Lanes past the last hypothesis
+    carry magnitude 0. With trace, each cycle appends (cycle, candidate,
+    candidate magnitude, candidate flag, best magnitude, best flag), the
+    best as it stands after that cycle.
+    """
+    count = len(magnitudes)
+    cycles = -(-count // lanes)
+    best = best_magnitude = best_flag = None
+    for k in range(cycles):
+        first = lanes * k
+        values = [magnitudes[first + lane] if first + lane < count else 0 for lane in range(lanes)]
+        groups = [argmax_tree([(value, False) for value in values[start:start + GROUP_LANES]])
+                  for start in range(0, lanes, GROUP_LANES)]
+        group, value, flag = argmax_tree([(value, flag) for _, value, flag in groups])
+        candidate = first + GROUP_LANES * group + groups[group][0]
+        if k == 0 or value > best_magnitude:
+            best, best_magnitude, best_flag = candidate, value, flag
+        elif value == best_magnitude:
+            best_flag = True
+        if trace is not None:
+            trace.append((k, candidate, value, flag, best_magnitude, best_flag))
+    return best, best_magnitude, best_flag
+
+
+def tie_rule_errors(values=(0, 1, 2), count=7):
+    """Magnitude lists of a few hypotheses where the two tie rules disagree."""
+    errors = []
+    for lanes in (3, 5, 6, 9):
+        for number in range(len(values) ** count):
+            magnitudes = []
+            for _ in range(count):
+                number, digit = divmod(number, len(values))
+                magnitudes.append(values[digit])
+            if reduce_cycles(magnitudes, lanes) != tied_best(magnitudes):
+                errors.append((lanes, magnitudes))
+    return errors
+
+
+assert tie_rule_errors() == []
+
+
 # ############################################################################
 # Tile lane decomposition
 # ############################################################################
@@ -256,8 +356,12 @@
     return normal, wrap, offsets
 
 
-def lane_accumulators(base, subframe, config, lanes):
-    """Return {h: accumulator} as the tile lanes step through one detection."""
+def lane_accumulators(base, subframe, config, lanes, extent=HYPOTHESES):
+    """Return {h: accumulator} as the tile lanes step through one detection.
+
+    With an extent past HYPOTHESES the lanes that the last cycle excludes
+    are returned as well.
+    """
     normal, wrap, offsets = lane_constants(subframe, config, lanes)
     cycles = -(-HYPOTHESES // lanes)
     values = {}
@@ -266,7 +370,7 @@
         step = lane
         for k in range(cycles):
             h = lanes * k + lane
-            if h < HYPOTHESES:
+            if h < extent:
                 values[h] = accumulator
             if step + lanes >= STEPS:
                 accumulator = (accumulator - wrap) & PHASE_MASK
@@ -361,14 +465,15 @@
     return [(header, False, True), (constants, True, False)]
 
 
-def result_word(detection, hypothesis, value):
+def result_word(detection, hypothesis, value, tie=False):
     saturated = sum(int(snapshot.saturated) << s for s, snapshot in enumerate(detection.snapshots))
     return (hypothesis
             | value << 10
             | detection.tag << 24
             | detection.range_bin << 32
             | detection.doppler << 42
-            | saturated << 52)
+            | saturated << 52
+            | int(tie) << TIE_BIT)
 
 
 def report_word(code, header):
@@ -422,8 +527,8 @@
                                   doppler=bits(header, 19, 10),
                                   tag=bits(header, 27, 20),
                                   snapshots=tuple(snapshots))
-            hypothesis, value = resolve(detection, self.config)
-            self.emit(result_word(detection, hypothesis, value), True)
+            hypothesis, value, tie = self.score(detection)
+            self.emit(result_word(detection, hypothesis, value, tie), True)
         else:
             constants = self.body[0]
             self.config = Config(kd=bits(constants, 15, 0),
@@ -433,6 +538,9 @@
                                  frame_count=bits(header, 7, 0) + 1)
             self.position = 0
 
+    def score(self, detection):
+        return resolve_flagged(detection, self.config)
+
     def take(self, tdata, tlast, tuser):
         tdata &= WORD_MASK
 
--- a/tests/test_model_tie.py
+++ b/tests/test_model_tie.py
@@ -0,0 +1,199 @@
+# ############################################################################
+# test_model_tie.py
+# Checks of the reference model's tie flag
+# ############################################################################
+
+import random
+import sys
+import traceback
+from pathlib import Path
+
+sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))
+
+import bulldog_model as bm
+
+CASES_DIR = Path(__file__).resolve().parent / "cases"
+
+
+def tie_bit(word):
+    return bm.bits(word, bm.TIE_BIT, bm.TIE_BIT)
+
+
+def invalid_detection(range_bin, tag):
+    snapshots = tuple(bm.Snapshot(5, -7, valid=False) for _ in range(bm.SUBFRAMES))
+    return bm.Detection(range_bin=range_bin, doppler=0, tag=tag, snapshots=snapshots)
+
+
+def random_detections(rng, count):
+    detections = []
+    for index in range(count):
+        valid = set(rng.sample(range(bm.SUBFRAMES), index % (bm.SUBFRAMES + 1)))
+        snapshots = tuple(bm.Snapshot(i=rng.randint(-16384, 16383), q=rng.randint(-16384, 16383),
+                                      valid=s in valid)
+                          for s in range(bm.SUBFRAMES))
+        detections.append(bm.Detection(range_bin=index, doppler=rng.randrange(1024), tag=index,
+                                       snapshots=snapshots))
+    return detections
+
+
+# ############################################################################
+# Tie rules
+# ############################################################################
+
+def test_tie_rules_agree_on_small_lists():
+    assert bm.tie_rule_errors() == []
+
+
+def test_tie_rule_check_catches_a_wrong_tree():
+    right = bm.argmax_tree
+
+    # a tree that keeps the flag of an equal compare below a larger winner
+    def wrong(entries):
+        index, value, flag = right(entries)
+        values = [entry[0] for entry in entries]
+        return index, value, flag or len(set(values)) < len(values)
+
+    bm.argmax_tree = wrong
+    try:
+        assert bm.tie_rule_errors() != []
+    finally:
+        bm.argmax_tree = right
+
+
+def test_tie_rules_agree_on_detections():
+    rng = random.Random(61)
+    for lanes in (12, 15, 16):
+        config = bm.Config(*(rng.getrandbits(16) for _ in range(4)))
+        for detection in random_detections(rng, 18):
+            magnitudes = bm.detection_magnitudes(detection, config)
+            assert bm.reduce_cycles(magnitudes, lanes) == bm.tied_best(magnitudes)
+            assert bm.tied_best(magnitudes)[:2] == bm.resolve(detection, config)
+
+
+def test_argmax_tree_by_hand():
+    assert bm.argmax_tree([(5, False), (7, False), (7, False)]) == (1, 7, True)
+    assert bm.argmax_tree([(7, False), (7, False), (9, False)]) == (2, 9, False)
+    assert bm.argmax_tree([(3, True), (2, False)]) == (0, 3, True)
+    assert bm.argmax_tree([(0, False)] * 3) == (0, 0, True)
+    assert bm.argmax_tree([(4, False)]) == (0, 4, False)
+
+
+def test_excluded_lanes_follow_the_lane_steps():
+    rng = random.Random(62)
+    for lanes in (12, 15, 20):
+        cycles = -(-bm.HYPOTHESES // lanes)
+        config = bm.Config(*(rng.getrandbits(16) for _ in range(4)))
+        for s in range(bm.SUBFRAMES):
+            base = rng.getrandbits(16)
+            values = bm.lane_accumulators(base, s, config, lanes, extent=cycles * lanes)
+            assert sorted(values) == list(range(cycles * lanes))
+            for h, value in values.items():
+                assert value == (base - bm.model_phase(h, s, config) + 128) & bm.PHASE_MASK
+
+
+# ############################################################################
+# Words
+# ############################################################################
+
+def test_invalid_detection_is_tied():
+    config = bm.configuration_beats(bm.Config(kd=0x1234, kf=0x0F0F, ka=0x3333, ka0=0x0101))
+    words = bm.run_stream(config + bm.detection_beats(invalid_detection(9, 0x42)))
+    assert words == [(0x5000_0009_4200_0000, False)]
+
+
+def test_reports_keep_the_flag_clear():
+    header = (bm.TYPE_DETECTION << 60 | 0x55, True, True)
+    beats = (bm.detection_beats(invalid_detection(1, 1)) + [header]
+             + bm.detection_beats(invalid_detection(2, 2)))
+    words = [word for word, _ in bm.run_stream(beats)]
+    assert [tie_bit(word) for word in words] == [1, 0, 1]
+    assert words[1] >> bm.REPORT_BIT == 1
+
+
+def test_flag_is_set_exactly_on_ties():
+    rng = random.Random(63)
+    config = bm.Config(*(rng.getrandbits(16) for _ in range(4)))
+    beats = bm.configuration_beats(config)
+    detections = random_detections(rng, 27)
+    for detection in detections:
+        beats += bm.detection_beats(detection)
+    words = bm.run_stream(beats)
+    assert len(words) == len(detections)
+    flags = [tie_bit(word) for word, _ in words]
+    for detection, flag in zip(detections, flags):
+        magnitudes = bm.detection_magnitudes(detection, config)
+        assert flag == int(magnitudes.count(max(magnitudes)) > 1)
+    assert 0 < sum(flags) < len(flags)
+
+
+def test_word_check_catches_a_wrong_flag():
+    expected = [(0x1000_0001_0000_0000, False), (0x0000_0002_0000_0000, True)]
+    wrong = [(expected[0][0] ^ 1 << bm.TIE_BIT, False), expected[1]]
+    assert bm.word_mismatches(expected, wrong) == [(0, expected[0], wrong[0])]
+
+
+# ############################################################################
+# Bench cases
+# ############################################################################
+
+def read_hex(path):
+    values = [int(line, 16) for line in path.read_text().split()]
+    assert values[-1] == 1 << 67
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
+def test_stored_cases_decode_to_model_results():
+    for case in sorted(path.name for path in CASES_DIR.iterdir() if path.is_dir()):
+        beats = split_segments(read_hex(CASES_DIR / case / "beats.hex"))
+        results = split_segments(read_hex(CASES_DIR / case / "results.hex"))
+        assert len(beats) == len(results)
+        for segment_beats, segment_results in zip(beats, results):
+            stream = [(value & bm.WORD_MASK, value >> 64 & 1, value >> 65 & 1) for value in segment_beats]
+            expected = [(value & bm.WORD_MASK, bool(value >> 64 & 1)) for value in segment_results]
+            assert bm.word_mismatches(expected, bm.run_stream(stream)) == []
+            assert not any(tie_bit(word) and word >> bm.REPORT_BIT for word, _ in expected)
+
+
+def test_cases_hold_ties_outside_the_workload():
+    for case in sorted(path.name for path in CASES_DIR.iterdir() if path.is_dir()):
+        flags = sum(tie_bit(value) for value in read_hex(CASES_DIR / case / "results.hex"))
+        if case != "workload":
+            assert flags > 0, case
+
+
+def test_readme_lists_every_situation():
+    import generate_cases
+    readme = (CASES_DIR / "README.rst").read_text()
+    for _, text in generate_cases.SITUATIONS:
+        assert text in readme
+
+
+# ############################################################################
+# Main
+# ############################################################################
+
+def main():
+    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
+    failed = []
+    for name, test in tests:
+        try:
+            test()
+        except Exception:
+            failed.append(name)
+            traceback.print_exc()
+        print(f"{'FAIL' if name in failed else 'pass'} {name}")
+    print(f"{len(tests) - len(failed)} of {len(tests)} tests passed")
+    return 1 if failed else 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
