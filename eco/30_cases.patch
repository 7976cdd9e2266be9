--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -4,6 +4,9 @@
 # ############################################################################
 
 import argparse
+import functools
+import json
+import math
 import random
 import re
 import sys
@@ -14,6 +17,7 @@
 
 CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
 PACKAGE   = Path(__file__).resolve().parents[1] / "rtl" / "bulldog_pkg.sv"
+DESIGN    = Path(__file__).resolve().parents[1] / "design.json"
 
 END_BIT     = 67
 SEGMENT_BIT = 66
@@ -39,6 +43,12 @@
 BOUNDARY_TRIES  = 160
 BOUNDARY_DEPTH  = 3
 
+TIE_SEED        = 1000
+TIE_TRIES       = 600
+TIE_FRAME       = 3
+PEAK_INDICES    = (17, 18, 19, 20, 21, 44, 45, 46, 47)
+SWEPT_PLACES    = (1, 5)
+
 
 # ############################################################################
 # Constants and targets
@@ -86,6 +96,7 @@
     rng:     random.Random
     tag:     int = 0
     planted: list = field(default_factory=list)
+    ties:    random.Random = None
 
     def next_tag(self):
         self.tag = (self.tag + 1) & 0xFF
@@ -139,13 +150,17 @@
 # Close contests
 # ############################################################################
 
-def package_lanes():
-    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", PACKAGE.read_text())
+def package_constant(name):
+    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
     if match is None:
-        raise RuntimeError(f"no LANES in {PACKAGE}")
+        raise RuntimeError(f"no {name} in {PACKAGE}")
     return int(match.group(1))
 
 
+def package_lanes():
+    return package_constant("LANES")
+
+
 def tree_contests(values, winner):
     """(level, node, upper less lower, lower) of each compare on the winner's path.
 
@@ -289,6 +304,261 @@
 
 
 # ############################################################################
+# Tie detections
+# ############################################################################
+
+# Tie detections draw from their own generator, so that the other
+# detections keep their content when ties are placed among them.
+
+@functools.lru_cache(maxsize=None)
+def detection_magnitudes(detection, config):
+    return tuple(bm.detection_magnitudes(detection, config))
+
+
+def holders(detection, config):
+    magnitudes = detection_magnitudes(detection, config)
+    best = max(magnitudes)
+    return [h for h, value in enumerate(magnitudes) if value == best]
+
+
+def some_magnitudes(detection, config, hypotheses):
+    """Magnitudes of the given hypotheses, which may lie past h = 1,023."""
+    bases = bm.detection_bases(detection, config)
+    values = []
+    for h in hypotheses:
+        total_i = total_q = 0
+        for s, snapshot in enumerate(detection.snapshots):
+            if snapshot.valid:
+                r = bm.residual_index(bases[s], bm.model_phase(h, s, config))
+                total_i += bm.COSINE[r]
+                total_q += bm.SINE[r]
+        values.append(bm.magnitude(total_i, total_q))
+    return values
+
+
+def excluded_magnitudes(detection, config, lanes):
+    """Magnitudes that the lanes past h = 1,023 would score in the last cycle."""
+    cycles = -(-bm.HYPOTHESES // lanes)
+    return some_magnitudes(detection, config, range(bm.HYPOTHESES, cycles * lanes))
+
+
+def wrapped(value):
+    return (value + bm.PHASE_MODULUS // 2) % bm.PHASE_MODULUS - bm.PHASE_MODULUS // 2
+
+
+def phase_snapshot(psi, amplitude):
+    """Valid snapshot whose CORDIC phase is psi."""
+    angle = 2 * math.pi * psi / (1 << bm.PSI_BITS)
+    for reduction in range(0, amplitude // 2, 37):
+        i = round((amplitude - reduction) * math.cos(angle))
+        q = round((amplitude - reduction) * math.sin(angle))
+        if bm.cordic_phase(i, q) == psi:
+            return bm.Snapshot(i=i, q=q)
+    raise RuntimeError(f"no snapshot has phase {psi}")
+
+
+def invalid_snapshot(rng):
+    return bm.Snapshot(i=rng.randint(-16384, 16383), q=rng.randint(-16384, 16383),
+                       valid=False, saturated=rng.random() < 0.1)
+
+
+def aligned_detection(rng, config, first, second, valid, index):
+    """Detection whose hypotheses first and second take table index `index`
+    in every valid sub-frame, or None when their model phases lie too far
+    apart in some sub-frame.
+
+    Each valid snapshot sets its residual for first to 256 index plus a
+    place within the index that second, a few counts away, shares.
+    """
+    doppler = rng.randrange(1024)
+    amplitude = rng.randint(8000, 15000)
+    snapshots = []
+    for s in range(bm.SUBFRAMES):
+        if s not in valid:
+            snapshots.append(invalid_snapshot(rng))
+            continue
+        offset = (bm.model_phase(first, s, config) + s * doppler * config.kd
+                  + s * s * config.ka0 - 128) & bm.PHASE_MASK
+        drift = wrapped(bm.model_phase(second, s, config) - bm.model_phase(first, s, config))
+        low = -offset % 64
+        places = [low + 64 * u for u in range(4) if 0 <= low + 64 * u - drift < 256]
+        if not places:
+            return None
+        psi = ((256 * index + rng.choice(places) + offset) & bm.PHASE_MASK) >> 6
+        snapshots.append(phase_snapshot(psi, amplitude))
+    return bm.Detection(range_bin=rng.randrange(1024), doppler=doppler,
+                        tag=rng.getrandbits(8), snapshots=tuple(snapshots))
+
+
+def step_constant(rng, distance):
+    """Ka that turns every sub-frame's model phase by only a few counts
+    over `distance` steps, and by far more over fewer steps."""
+    for _ in range(1000):
+        turns = rng.randrange(1, distance) if distance > 1 else 0
+        error = rng.choice((-5, -4, -3, 3, 4, 5))
+        if math.gcd(turns, distance) == 1 and (turns * bm.PHASE_MODULUS + error) % distance == 0:
+            return (turns * bm.PHASE_MODULUS + error) // distance & bm.PHASE_MASK
+    raise RuntimeError(f"no Ka for a distance of {distance} steps")
+
+
+def tied_pair(stimulus, first, second):
+    """Configuration and detection whose largest magnitude is reached at
+    exactly first and second, two hypotheses of one fold."""
+    rng = stimulus.ties
+    assert first // bm.STEPS == second // bm.STEPS
+    for _ in range(TIE_TRIES):
+        config = bm.Config(kd=rng.getrandbits(16), kf=rng.getrandbits(16),
+                           ka=step_constant(rng, second - first), ka0=rng.getrandbits(16),
+                           frame_count=TIE_FRAME)
+        valid = set(range(bm.SUBFRAMES)) - set(rng.sample(range(bm.SUBFRAMES), rng.choice((0, 1, 2))))
+        index = rng.choice(PEAK_INDICES) + 64 * rng.randrange(4)
+        detection = aligned_detection(rng, config, first, second, valid, index)
+        if detection is not None and holders(detection, config) == [first, second]:
+            return config, detection
+    raise RuntimeError(f"no detection ties h = {first} and h = {second}")
+
+
+def excluded_tie(stimulus, hypothesis, lanes):
+    """Configuration and detection whose maximum is reached only at
+    hypothesis, and again by a lane that the last cycle excludes.
+
+    With Kf an odd multiple of 4096 the fold past the last one (fold 16)
+    turns every sub-frame by whole turns, so the excluded lane at step j
+    scores exactly as h = j.
+    """
+    rng = stimulus.ties
+    for _ in range(TIE_TRIES):
+        config = bm.Config(kd=rng.getrandbits(16), kf=4096 * rng.randrange(1, 16, 2),
+                           ka=rng.getrandbits(16), ka0=rng.getrandbits(16), frame_count=TIE_FRAME)
+        index = rng.choice(PEAK_INDICES) + 64 * rng.randrange(4)
+        detection = aligned_detection(rng, config, hypothesis, hypothesis, set(range(bm.SUBFRAMES)), index)
+        if holders(detection, config) != [hypothesis]:
+            continue
+        if max(excluded_magnitudes(detection, config, lanes)) == max(detection_magnitudes(detection, config)):
+            return config, detection
+    raise RuntimeError(f"no detection ties h = {hypothesis} with an excluded lane")
+
+
+def invalid_detection(stimulus):
+    rng = stimulus.ties
+    snapshots = tuple(invalid_snapshot(rng) for _ in range(bm.SUBFRAMES))
+    return bm.Detection(range_bin=rng.randrange(1024), doppler=rng.randrange(1024),
+                        tag=rng.getrandbits(8), snapshots=snapshots)
+
+
+def sparse_tie(stimulus, config):
+    """Sparse detection whose largest magnitude is reached exactly twice."""
+    rng = stimulus.ties
+    for _ in range(TIE_TRIES):
+        valid = set(rng.sample(range(bm.SUBFRAMES), rng.choice((2, 3))))
+        snapshots = tuple(bm.Snapshot(i=rng.randint(-16384, 16383), q=rng.randint(-16384, 16383),
+                                      valid=s in valid, saturated=rng.random() < 0.1)
+                          for s in range(bm.SUBFRAMES))
+        detection = bm.Detection(range_bin=rng.randrange(1024), doppler=rng.randrange(1024),
+                                 tag=rng.getrandbits(8), snapshots=snapshots)
+        if len(holders(detection, config)) == 2:
+            return detection
+    raise RuntimeError("no sparse detection with a tie")
+
+
+def likely_situation(detection, config, situation, lanes, planted):
+    """Quick look at a few cycles, before all 1,024 hypotheses are scored."""
+    if situation in ("beaten", "beaten_across"):
+        trace = []
+        bm.reduce_cycles(some_magnitudes(detection, config, range(8 * lanes)), lanes, trace)
+        return situation in tie_beaten(trace)
+    first = lanes * (planted // lanes)
+    values = some_magnitudes(detection, config, range(first, min(first + lanes, bm.HYPOTHESES)))
+    groups = [values[start:start + GROUP_LANES] for start in range(0, lanes, GROUP_LANES)]
+    equal = [magnitude for group in groups for magnitude in equal_compares(group)]
+    return any(0 < magnitude < max(values) for magnitude in equal)
+
+
+def planted_situation(stimulus, config, situation, lanes):
+    """Planted detection in which the given situation arises."""
+    drafts = Stimulus(rng=stimulus.ties)
+    for _ in range(20 * TIE_TRIES):
+        detection = drafts.planted_detection(config, invalid=drafts.rng.choice((0, 0, 1, 2)))
+        detection = bm.Detection(range_bin=detection.range_bin, doppler=detection.doppler,
+                                 tag=stimulus.ties.getrandbits(8), snapshots=detection.snapshots)
+        if (likely_situation(detection, config, situation, lanes, drafts.planted[-1][1])
+                and situation in detection_situations(detection, config, lanes)):
+            return detection
+    raise RuntimeError(f"no planted detection shows {situation}")
+
+
+def fold_pair(lanes, cycle, lane_first, lane_second, cycle_step=0):
+    """First pair of the given lanes in one fold, from the given cycle on."""
+    cycles = -(-bm.HYPOTHESES // lanes)
+    for k in range(cycle, cycles - cycle_step):
+        first = lanes * k + lane_first
+        second = lanes * (k + cycle_step) + lane_second
+        if first // bm.STEPS == second // bm.STEPS:
+            return first, second
+    raise RuntimeError("no pair in one fold")
+
+
+def pair_places(lanes):
+    """Hypothesis pairs in one fold: lanes of one group, lanes of two
+    groups, neighbouring cycles, and the last cycle."""
+    cycles = -(-bm.HYPOTHESES // lanes)
+
+    def pick(cycle, lane_first, lane_second, cycle_step=0):
+        return fold_pair(lanes, cycle, lane_first, lane_second, cycle_step)
+
+    last = lanes * (cycles - 1)
+    return {
+        "same_group":    pick(20, 1, 2),
+        "across_groups": pick(30, GROUP_LANES - 1, GROUP_LANES),
+        "outer_groups":  pick(40, 0, lanes - 1),
+        "next_cycle":    pick(50, lanes - 1, 0, 1),
+        "later_cycle":   pick(54, 2, 5, 2),
+        "zero":          (0, GROUP_LANES + 1),
+        "last_cycle":    (last, bm.HYPOTHESES - 1),
+        "top":           (bm.HYPOTHESES - 1 - lanes, bm.HYPOTHESES - 1),
+    }
+
+
+def group_pairs(lanes):
+    """Pairs of lanes of group 1 and of group 2, each in a cycle before the last."""
+    return {
+        "group_1": fold_pair(lanes, 60, GROUP_LANES + 1, GROUP_LANES + 2),
+        "group_2": fold_pair(lanes, 70, 2 * GROUP_LANES, 2 * GROUP_LANES + 1),
+    }
+
+
+def tie_blocks(stimulus, segment, lanes):
+    """Configurations, each with its tie detection, for the end of a segment."""
+    for first, second in pair_places(lanes).values():
+        config, detection = tied_pair(stimulus, first, second)
+        segment.configure(config, stimulus.ties)
+        segment.add(tie_beats(stimulus, detection))
+
+    config, detection = excluded_tie(stimulus, GROUP_LANES + 1, lanes)
+    segment.configure(config, stimulus.ties)
+    segment.add(tie_beats(stimulus, detection))
+
+    # generic constants for the rest
+    config = choose_config(stimulus.ties, TIE_FRAME, candidates=1)
+    segment.configure(config, stimulus.ties)
+    segment.add(tie_beats(stimulus, invalid_detection(stimulus)))
+    for situation in ("beaten", "beaten_across", "below_max"):
+        segment.add(tie_beats(stimulus, planted_situation(stimulus, config, situation, lanes)))
+    segment.add(tie_beats(stimulus, sparse_tie(stimulus, config)))
+
+    # Ties inside groups 1 and 2 come last, so that the detections above
+    # keep their draws.
+    for first, second in group_pairs(lanes).values():
+        config, detection = tied_pair(stimulus, first, second)
+        segment.configure(config, stimulus.ties)
+        segment.add(tie_beats(stimulus, detection))
+
+
+def tie_beats(stimulus, detection):
+    return with_ignored_bits(bm.detection_beats(detection), stimulus.ties, 28)
+
+
+# ############################################################################
 # Packet variants
 # ############################################################################
 
@@ -327,15 +597,43 @@
     return [(tdata | ignored, tlast, tuser)] + beats[1:]
 
 
+def detection_of(header, body):
+    snapshots = []
+    for beat in body:
+        snapshots.append(bm.Snapshot.from_word(beat & 0xFFFFFFFF))
+        snapshots.append(bm.Snapshot.from_word(beat >> 32))
+    return bm.Detection(range_bin=bm.bits(header, 9, 0), doppler=bm.bits(header, 19, 10),
+                        tag=bm.bits(header, 27, 20), snapshots=tuple(snapshots))
+
+
+class TracedCore(bm.Core):
+    """Core that keeps the detection and configuration behind each result word."""
+
+    def __init__(self):
+        super().__init__()
+        self.sources = []
+
+    def score(self, detection):
+        return bm.tied_best(list(detection_magnitudes(detection, self.config)))
+
+    def close(self, code):
+        header, body, config = self.header, list(self.body), self.config
+        super().close(code)
+        scored = not code and bm.bits(header, 63, 60) == bm.TYPE_DETECTION
+        while len(self.sources) < len(self.words):
+            self.sources.append((detection_of(header, body), config) if scored else None)
+
+
 @dataclass
 class Segment:
     rng:      random.Random
     beats:    list = field(default_factory=list)
     frames:   list = field(default_factory=list)
     expected: list = None
+    sources:  list = None
 
-    def configure(self, config):
-        self.add(with_ignored_bits(bm.configuration_beats(config), self.rng, 8))
+    def configure(self, config, rng=None):
+        self.add(with_ignored_bits(bm.configuration_beats(config), rng or self.rng, 8))
         self.frames.append(config.frame_count)
 
     def detect(self, detection):
@@ -347,7 +645,11 @@
 
     def words(self):
         if self.expected is None:
-            self.expected = bm.run_stream(self.beats)
+            core = TracedCore()
+            for tdata, tlast, tuser in self.beats:
+                core.take(tdata, bool(tlast), bool(tuser))
+            self.expected = core.words
+            self.sources = core.sources
         return self.expected
 
     def detections(self):
@@ -385,6 +687,7 @@
         segment.detect(stimulus.random_detection())
     close_contests(stimulus, segment)
     boundary_detections(stimulus, segment)
+    tie_blocks(stimulus, segment, package_lanes())
     return [segment]
 
 
@@ -397,15 +700,22 @@
     def planted():
         return with_ignored_bits(bm.detection_beats(stimulus.planted_detection(config)), rng, 28)
 
+    def tied():
+        return tie_beats(stimulus, sparse_tie(stimulus, config))
+
     # frames of five
     segment.add(planted())
     segment.add(planted())
+    segment.add(tied())
     segment.add(short_detection(planted(), 3))
+    segment.add(tied())
     segment.add(planted())
+    segment.add(tied())
     segment.add(long_detection(planted(), rng, 2))
     segment.add([header_beat(UNKNOWN_TYPE, rng), filler_beat(rng), filler_beat(rng, tlast=True)])
     segment.add(planted())
     segment.add(cut_before(planted(), 2))
+    segment.add(cut_before(tied(), 3))
     segment.add(planted())
     segment.add([header_beat(bm.TYPE_CONFIGURATION, rng, tlast=True)])
     segment.add(planted())
@@ -417,10 +727,12 @@
     config = choose_config(rng, 3)
     segment.configure(config)
     segment.add(planted())
+    segment.add(tied())
     segment.add([header_beat(bm.TYPE_DETECTION, rng, tlast=True)])
     segment.add(planted())
     segment.detect(stimulus.random_detection())
     segment.add(unterminated_detection(planted()))
+    segment.add(tie_beats(stimulus, invalid_detection(stimulus)))
     segment.add(planted())
     segment.add([header_beat(UNKNOWN_TYPE, rng, tlast=True)])
     segment.add([header_beat(UNKNOWN_TYPE, rng), filler_beat(rng)])
@@ -442,11 +754,19 @@
     config = choose_config(rng, 256)
     segment.configure(config)
     for index in range(264):
+
+        # ties in the m_axis register and the FIFO while both are held full
+        if index == 0:
+            segment.add(tie_beats(stimulus, sparse_tie(stimulus, config)))
+            segment.add(tie_beats(stimulus, invalid_detection(stimulus)))
+        elif index == 1:
+            segment.add(tie_beats(stimulus, sparse_tie(stimulus, config)))
+            segment.add(tie_beats(stimulus, sparse_tie(stimulus, config)))
         segment.detect(stimulus.workload_detection(config, index))
     return [segment]
 
 
-def reset_segments(stimulus, count, frames, detections, tails):
+def reset_segments(stimulus, count, frames, detections, tails, tie_places):
     rng = stimulus.rng
     segments = []
     for index in range(count):
@@ -455,14 +775,19 @@
             segment.add(packet_tail(rng))
         config = choose_config(rng, rng.randint(*frames), candidates=4)
         segment.configure(config)
+        place = 0
         for _ in range(detections):
+            while place in tie_places:
+                segment.add(tie_beats(stimulus, sparse_tie(stimulus, config)))
+                place += 1
             segment.detect(stimulus.planted_detection(config))
+            place += 1
         segments.append(segment)
     return segments
 
 
 def case_reset_core(stimulus):
-    return reset_segments(stimulus, 10, (2, 6), 8, tails=True)
+    return reset_segments(stimulus, 10, (2, 6), 8, tails=True, tie_places=SWEPT_PLACES)
 
 
 def case_reset_fab(stimulus):
@@ -471,16 +796,18 @@
     config = choose_config(rng, 16)
     segment.configure(config)
     for index in range(120):
+        if index % 16 == 7:
+            segment.add(tie_beats(stimulus, sparse_tie(stimulus, config)))
         segment.detect(stimulus.workload_detection(config, index))
     return [segment]
 
 
 def case_reset_both(stimulus):
-    return reset_segments(stimulus, 10, (2, 6), 8, tails=True)
+    return reset_segments(stimulus, 10, (2, 6), 8, tails=True, tie_places=SWEPT_PLACES)
 
 
 def case_reset_packet(stimulus):
-    return reset_segments(stimulus, 8, (4, 4), 4, tails=False)
+    return reset_segments(stimulus, 8, (4, 4), 4, tails=False, tie_places=(1,))
 
 
 CASES = {
@@ -496,6 +823,163 @@
 
 
 # ############################################################################
+# Tie situations
+# ############################################################################
+
+SITUATIONS = (
+    ("same_group",    "Two lanes of one group tied in one cycle"),
+    ("group_1",       "Two lanes of group 1 alone at the maximum"),
+    ("group_2",       "Two lanes of group 2 alone at the maximum"),
+    ("across_groups", "Two lanes of different groups tied in one cycle"),
+    ("across_cycles", "Tie across cycles"),
+    ("below_max",     "Equal pair below the maximum in the winning cycle"),
+    ("beaten",        "Tie in one cycle later beaten by a larger magnitude"),
+    ("beaten_across", "Tie across cycles later beaten by a larger magnitude"),
+    ("zero",          "Tie involving h = 0"),
+    ("top",           "Tie involving h = 1,023"),
+    ("invalid",       "Every snapshot invalid"),
+    ("excluded",      "Excluded lane of the last cycle at the maximum"),
+    ("last_cycle",    "Maximum in the last cycle"),
+    ("core_reset",    "Tie where the core reset sweeps cut a detection"),
+    ("malformed",     "Report between two results, one of them tied"),
+    ("fifo_full",     "Tie held in the m_axis register or the full FIFO"),
+)
+
+SWEPT_CASES = ("reset_core", "reset_both")
+
+
+def equal_compares(values):
+    """Magnitudes at which a compare of the argmax tree meets equal inputs."""
+    leaves = 1 << (len(values) - 1).bit_length()
+    nodes = list(values) + [0] * (leaves - len(values))
+    equal = []
+    while len(nodes) > 1:
+        equal += [lower for lower, upper in zip(nodes[0::2], nodes[1::2]) if lower == upper]
+        nodes = [max(pair) for pair in zip(nodes[0::2], nodes[1::2])]
+    return equal
+
+
+def tie_beaten(trace):
+    """Ties that held the running best for a while, by the rule that set the flag."""
+    found = set()
+    for previous, entry in zip([None] + trace, trace):
+        _, _, value, flag, best_magnitude, _ = entry
+        if flag and value == best_magnitude:
+            found.add("beaten")
+        if previous is not None and value == previous[4]:
+            found.add("beaten_across")
+    return found
+
+
+def detection_situations(detection, config, lanes):
+    magnitudes = detection_magnitudes(detection, config)
+    trace = []
+    best, value, flag = bm.reduce_cycles(magnitudes, lanes, trace)
+    if (best, value, flag) != bm.tied_best(magnitudes):
+        raise RuntimeError(f"the tie rules disagree on the detection with tag {detection.tag}")
+
+    found = set()
+    members = {}
+    for h in holders(detection, config):
+        members.setdefault(h // lanes, []).append(h % lanes // GROUP_LANES)
+    for groups in members.values():
+        if len(set(groups)) < len(groups):
+            found.add("same_group")
+        if len(set(groups)) > 1:
+            found.add("across_groups")
+    if len(members) > 1:
+        found.add("across_cycles")
+    if len(members) == 1:
+        (groups,) = members.values()
+        if groups in ([1, 1], [2, 2]):
+            found.add(f"group_{groups[0]}")
+    if flag and magnitudes[0] == value:
+        found.add("zero")
+    if flag and magnitudes[-1] == value:
+        found.add("top")
+    if not flag:
+        found |= tie_beaten(trace)
+
+    # compares of the winning cycle
+    first = lanes * (best // lanes)
+    values = [magnitudes[first + lane] if first + lane < len(magnitudes) else 0 for lane in range(lanes)]
+    groups = [values[start:start + GROUP_LANES] for start in range(0, lanes, GROUP_LANES)]
+    equal = [magnitude for group in groups for magnitude in equal_compares(group)]
+    equal += equal_compares([max(group) for group in groups])
+    if not flag and any(0 < magnitude < value for magnitude in equal):
+        found.add("below_max")
+
+    if not any(snapshot.valid for snapshot in detection.snapshots):
+        found.add("invalid")
+    if value in excluded_magnitudes(detection, config, lanes):
+        found.add("excluded")
+    if best // lanes == len(trace) - 1:
+        found.add("last_cycle")
+    return found
+
+
+def case_situations(name, segments, lanes):
+    """{situation: [(holders, segment, position, tag, flag)]} over the words of a case."""
+    depth = package_constant("FIFO_DEPTH")
+    found = {}
+    for index, segment in enumerate(segments):
+        words = [word for word, _ in segment.words()]
+        for position, (word, source) in enumerate(zip(words, segment.sources)):
+            flag = bm.bits(word, bm.TIE_BIT, bm.TIE_BIT)
+            situations = set()
+            if source is None:
+                around = [position - 1, position + 1]
+                if (around[0] >= 0 and around[1] < len(words)
+                        and all(segment.sources[place] is not None for place in around)
+                        and any(bm.bits(words[place], bm.TIE_BIT, bm.TIE_BIT) for place in around)):
+                    situations.add("malformed")
+            else:
+                situations = detection_situations(*source, lanes)
+                if flag and name in SWEPT_CASES and position in SWEPT_PLACES:
+                    situations.add("core_reset")
+                if flag and name == "full" and position <= depth:
+                    situations.add("fifo_full")
+            weight = len(holders(*source)) if source else 0
+            for situation in situations:
+                found.setdefault(situation, []).append((weight, index, position, bm.bits(word, 31, 24), flag))
+    return found
+
+
+def case_runs():
+    """Bench runs of each case, from the design's plusargs."""
+    runs = {}
+    for entry in json.loads(DESIGN.read_text())["bench"]["plusargs"]:
+        arguments = dict(argument.lstrip("+").split("=", 1) for argument in entry.split())
+        runs.setdefault(arguments["test"], []).append(arguments.get("seed", "1"))
+    return runs
+
+
+def situation_rows(found):
+    """Table rows of the tie situations, each of which must occur in some case."""
+    rows = []
+    missing = []
+    for key, text in SITUATIONS:
+        cases = [(name, found[name][key]) for name in CASES if found[name].get(key)]
+        if not cases:
+            missing.append(key)
+            continue
+        flags = sorted({flag for _, entries in cases for *_, flag in entries})
+
+        # the first word with the fewest hypotheses at the maximum
+        candidates = [(weight, order, segment, position, name, tag)
+                      for order, (name, entries) in enumerate(cases)
+                      for weight, segment, position, tag, _ in entries]
+        _, _, segment, position, name, tag = min(candidates)
+        rows.append((text,
+                     ", ".join(str(flag) for flag in flags),
+                     ", ".join(f"{case} {len(entries)}" for case, entries in cases),
+                     f"{name} {segment}:{position} tag {tag:02x}"))
+    if missing:
+        raise RuntimeError("no case holds the tie situations " + " ".join(missing))
+    return rows
+
+
+# ############################################################################
 # Files
 # ############################################################################
 
@@ -528,13 +1012,18 @@
     return "".join(lines)
 
 
+def tie_count(segments):
+    return sum(bm.bits(word, bm.TIE_BIT, bm.TIE_BIT) for segment in segments for word, _ in segment.words())
+
+
 def info_text(name, segments, resolved):
     rows = [("case", name),
             ("beats", sum(len(segment.beats) for segment in segments)),
             ("segments", len(segments)),
             ("words", sum(len(segment.words()) for segment in segments)),
             ("detection_headers", sum(segment.detections() for segment in segments)),
-            ("planted_found", resolved)]
+            ("planted_found", resolved),
+            ("tie_flags", tie_count(segments))]
     lines = [f"{key:<18}{value}\n" for key, value in rows]
     for index, segment in enumerate(segments):
         frames = " ".join(str(count) for count in segment.frames)
@@ -545,7 +1034,7 @@
 
 def build_case(name):
     builder, seed = CASES[name]
-    stimulus = Stimulus(rng=random.Random(seed))
+    stimulus = Stimulus(rng=random.Random(seed), ties=random.Random(seed + TIE_SEED))
     segments = builder(stimulus)
     return segments, stimulus
 
@@ -585,7 +1074,8 @@
 66         first beat of a segment                 first word of a segment
 65         s_axis_tuser[0]                         0
 64         s_axis_tlast                            m_axis_tlast
-63 to 0    s_axis_tdata                            m_axis_tdata, with bit 62
+63 to 0    s_axis_tdata                            m_axis_tdata, with bits 62
+                                                   and 60
 =========  ======================================  ===========================
 
 A segment starts after a core reset, with the configuration at its reset
@@ -594,7 +1084,8 @@
 packet cut by the reset, which the parser discards.
 
 In ``info.txt`` the count ``planted_found`` gives how many planted targets
-resolve to the hypothesis they were built from, and each segment line gives
+resolve to the hypothesis they were built from, ``tie_flags`` how many
+expected words have the tie flag (bit 60) set, and each segment line gives
 the frame counts N of its configurations in order.
 
 The random case ends with twelve configurations of eight sparse detections
@@ -605,40 +1096,92 @@
 index boundary in some sub-frame, so that a base phase error of 32 changes
 their result.
 
-The following table lists the cases.
+The following table lists the cases and the bench runs (by seed) that
+play them.
 
 {table}
+
+Ties
+----
+
+A tie detection has its largest magnitude reached by more than one
+hypothesis, which sets bit 60 of its result word. A few arise by chance,
+one of them in the workload. Every other case also holds tie detections
+placed on purpose, drawn from a generator of their own so that the other
+detections keep their content. The reset_core and reset_both cases place
+one as the second and the sixth detection of each segment, where the
+bench's core reset sweeps cut a detection in progress. The reset_packet
+case places one second in each segment, and the reset_fab case one in
+every sixteen detections. The full case places four among the first five
+words, which the m_axis register and the FIFO hold while m_axis_tready is
+low. The malformed case places them next to malformed packets, and cuts
+one with a marked beat.
+
+After the detections above, the random case holds one configuration for
+each tie built at chosen hypotheses: two lanes of one group, two lanes of different groups,
+neighbouring and distant cycles, h = 0, and h = 1,023 within and across
+the last cycle. Their Ka is chosen so that the two hypotheses' model
+phases differ by a few counts, and each snapshot places both within one
+table index. A configuration with Kf an odd multiple of 4096 follows, in
+which a lane that the last cycle excludes would score exactly the
+maximum. The next configuration holds a detection with every snapshot
+invalid, planted detections in which a tie within a cycle or across
+cycles is later beaten, or an equal pair loses to the maximum in the
+winning cycle, and a sparse detection with two hypotheses at the maximum.
+Two last configurations hold a tie of two lanes of group 1 and one of two
+lanes of group 2, built in the same way, with no other hypothesis at the
+maximum. Each of them sets the tie flag through that group's own flag
+alone.
+
+The generator finds every situation of the following table in the
+cases, and stops with an error when one is missing. The flag column gives
+the values of bit 60 on the words counted. A word is named by case,
+segment and position in the segment's expected words.
+
+{situations}
 """
 
 
-def readme_text(summaries):
-    header = ("Case", "Segments", "Beats", "Detection headers", "Words", "Frame counts N")
-    rows = [header] + summaries
-    widths = [max(len(str(row[column])) for row in rows) for column in range(len(header))]
+def table_text(header, rows):
+    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
     rule = "  ".join("=" * width for width in widths)
     lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
-    for row in summaries:
+    for row in rows:
         lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
     lines.append(rule)
-    return README.format(table="\n".join(lines))
+    return "\n".join(lines)
+
+
+def readme_text(summaries, situations):
+    header = ("Case", "Seeds", "Segments", "Beats", "Detection headers", "Words", "Ties",
+              "Frame counts N")
+    return README.format(
+        table=table_text(header, summaries),
+        situations=table_text(("Situation", "Flag", "Words by case", "First word"), situations))
 
 
 def all_files():
     files = {}
     summaries = []
+    found = {}
+    runs = case_runs()
+    lanes = package_lanes()
     for name in CASES:
         segments, stimulus = build_case(name)
         files[f"{name}/beats.hex"] = beats_text(segments)
         files[f"{name}/results.hex"] = results_text(segments)
         files[f"{name}/info.txt"] = info_text(name, segments, resolved_count(segments, stimulus))
+        found[name] = case_situations(name, segments, lanes)
         frames = list(dict.fromkeys(count for segment in segments for count in segment.frames))
         summaries.append((name,
+                          " ".join(runs.get(name, ["none"])),
                           len(segments),
                           sum(len(segment.beats) for segment in segments),
                           sum(segment.detections() for segment in segments),
                           sum(len(segment.words()) for segment in segments),
+                          tie_count(segments),
                           " ".join(str(count) for count in frames)))
-    files["README.rst"] = readme_text(summaries)
+    files["README.rst"] = readme_text(summaries, situation_rows(found))
     return files
 
 
