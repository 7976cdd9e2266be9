# ############################################################################
# generate_cases.py
# Bench stimulus and expected results from the model
# ############################################################################

import argparse
import functools
import json
import math
import random
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import bulldog_model as bm

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
PACKAGE   = Path(__file__).resolve().parents[1] / "rtl" / "bulldog_pkg.sv"
DESIGN    = Path(__file__).resolve().parents[1] / "design.json"

END_BIT     = 67
SEGMENT_BIT = 66
TUSER_BIT   = 65
TLAST_BIT   = 64
HEX_DIGITS  = 17

PEAK_SIDES   = (bm.TARGET_OFFSET, 16384 - bm.TARGET_OFFSET)
OFFSET_SPAN  = 256
UNKNOWN_TYPE = 0x7

EDGE_SAMPLES = ((-16384, 0), (-16384, -16384), (-16384, 16383), (16383, 16383),
                (0, 0), (0, -16384), (0, 16383), (-1, 0), (1, -1), (-1, -16384))

GROUP_LANES     = 4
CONTEST_MARGIN  = 2
CONTEST_CONFIGS = 12
CONTEST_KEEP    = 8
CONTEST_TRIES   = 400

BOUNDARY_SHIFTS = (-32, 32)
BOUNDARY_KEEP   = 16
BOUNDARY_TRIES  = 160
BOUNDARY_DEPTH  = 3

TIE_SEED        = 1000
TIE_TRIES       = 600
TIE_FRAME       = 3
PEAK_INDICES    = (17, 18, 19, 20, 21, 44, 45, 46, 47)
SWEPT_PLACES    = (1, 5)


# ############################################################################
# Constants and targets
# ############################################################################

def alias_margin(kf, ka, valids):
    """Planted magnitude less the strongest other hypothesis, for ideal phases."""
    planted, strongest = 0, -1
    for fold_delta in range(-(bm.FOLDS - 1), bm.FOLDS):
        for step_delta in range(-(bm.STEPS - 1), bm.STEPS):
            total_i = total_q = 0
            for s in range(bm.SUBFRAMES):
                if not valids[s]:
                    continue
                delta = s * fold_delta * kf + s * s * step_delta * ka
                r = bm.residual_index(bm.TARGET_OFFSET, delta)
                total_i += bm.COSINE[r]
                total_q += bm.SINE[r]
            value = bm.magnitude(total_i, total_q)
            if fold_delta == 0 and step_delta == 0:
                planted = value
            else:
                strongest = max(strongest, value)
    return planted - strongest


def choose_config(rng, frame_count, candidates=12):
    # Most constant pairs let a near alias of a planted target score within a
    # few counts of it, so keep the best separated of a few random pairs.
    best_pair, best_margin = None, None
    for _ in range(candidates):
        kf, ka = rng.getrandbits(16), rng.getrandbits(16)
        margin = alias_margin(kf, ka, [True] * bm.SUBFRAMES)
        if best_margin is None or margin > best_margin:
            best_pair, best_margin = (kf, ka), margin
    return bm.Config(kd=rng.getrandbits(16),
                     kf=best_pair[0],
                     ka=best_pair[1],
                     ka0=rng.getrandbits(16),
                     frame_count=frame_count)


@dataclass
class Stimulus:
    rng:     random.Random
    tag:     int = 0
    planted: list = field(default_factory=list)
    ties:    random.Random = None

    def next_tag(self):
        self.tag = (self.tag + 1) & 0xFF
        return self.tag

    def planted_detection(self, config, invalid=0, saturated=0):
        rng = self.rng
        hypothesis = rng.randrange(bm.HYPOTHESES)
        doppler = rng.randrange(1024)
        amplitude = rng.randint(1500, 15000)
        offset = (rng.randrange(4) * 16384 + rng.choice(PEAK_SIDES)
                  + rng.randint(-OFFSET_SPAN, OFFSET_SPAN))
        noise = amplitude // 200
        invalid_set = set(rng.sample(range(bm.SUBFRAMES), invalid))
        snapshots = tuple(
            bm.target_snapshot(hypothesis, s, doppler, config, amplitude,
                               valid=s not in invalid_set,
                               saturated=bool(saturated >> s & 1),
                               noise=(rng.randint(-noise, noise), rng.randint(-noise, noise)),
                               offset=offset)
            for s in range(bm.SUBFRAMES))
        detection = bm.Detection(range_bin=rng.randrange(1024), doppler=doppler,
                                 tag=self.next_tag(), snapshots=snapshots)
        self.planted.append((detection, hypothesis))
        return detection

    def random_snapshot(self):
        rng = self.rng
        if rng.random() < 0.1:
            i, q = rng.choice(EDGE_SAMPLES)
        else:
            i, q = rng.randint(-16384, 16383), rng.randint(-16384, 16383)
        return bm.Snapshot(i=i, q=q, valid=rng.random() < 0.85, saturated=rng.random() < 0.1)

    def random_detection(self):
        rng = self.rng
        snapshots = tuple(self.random_snapshot() for _ in range(bm.SUBFRAMES))
        return bm.Detection(range_bin=rng.randrange(1024), doppler=rng.randrange(1024),
                            tag=self.next_tag(), snapshots=snapshots)

    def workload_detection(self, config, index):
        rng = self.rng
        if index % 16 == 15:
            return self.random_detection()
        invalid = rng.choice((0,) * 6 + (1, 2))
        saturated = rng.getrandbits(8) if rng.random() < 0.15 else 0
        return self.planted_detection(config, invalid, saturated)


# ############################################################################
# Close contests
# ############################################################################

def package_constant(name):
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        raise RuntimeError(f"no {name} in {PACKAGE}")
    return int(match.group(1))


def package_lanes():
    return package_constant("LANES")


def tree_contests(values, winner):
    """(level, node, upper less lower, lower) of each compare on the winner's path.

    The tree pairs neighbours level by level, pads with zeros to a power of
    two, and lets the upper entry of a pair win only when strictly greater.
    """
    leaves = 1 << (len(values) - 1).bit_length()
    nodes = list(values) + [0] * (leaves - len(values))
    contests = []
    level = 0
    while len(nodes) > 1:
        level += 1
        node = winner // 2
        lower, upper = nodes[2 * node], nodes[2 * node + 1]
        contests.append((level, node, upper - lower, lower))
        nodes = [max(nodes[2 * n], nodes[2 * n + 1]) for n in range(len(nodes) // 2)]
        winner = node
    return contests


def contest_keys(detection, config, lanes):
    """Close compares that decide the result, in the reduction's order."""
    valids = [snapshot.valid for snapshot in detection.snapshots]
    sums_i, sums_q = bm.hypothesis_sums(bm.detection_bases(detection, config), valids, config)
    magnitudes = [bm.magnitude(i, q) for i, q in zip(sums_i, sums_q)]
    best = max(magnitudes)
    winner = magnitudes.index(best)
    cycle, lane = divmod(winner, lanes)

    # lanes past the last hypothesis count as zero
    first = cycle * lanes
    values = [magnitudes[first + l] if first + l < bm.HYPOTHESES else 0 for l in range(lanes)]
    group, member = divmod(lane, GROUP_LANES)
    members = values[GROUP_LANES * group:GROUP_LANES * (group + 1)]
    groups = [max(values[g:g + GROUP_LANES]) for g in range(0, lanes, GROUP_LANES)]

    # lanes to a group, groups to a cycle, cycles to the running best
    keys = set()
    for level, node, margin, lower in tree_contests(members, member):
        keys.add(("lane", group, level, node, margin, lower & 3))
    for level, node, margin, lower in tree_contests(groups, group):
        keys.add(("group", level, node, margin, lower & 3))
    earlier = magnitudes[:first]
    later = magnitudes[first + lanes:]
    if earlier:
        keys.add(("earlier", best - max(earlier), 0))
    if later:
        keys.add(("later", best - max(later), 0))
    return {key for key in keys if abs(key[-2]) <= CONTEST_MARGIN}


def contest_weight(keys):
    # ties and margins of one count decide the most single-bit errors
    return sum(CONTEST_MARGIN + 1 - abs(key[-2]) for key in keys)


def sparse_detection(stimulus):
    rng = stimulus.rng
    valid = set(rng.sample(range(bm.SUBFRAMES), rng.choice((0, 1, 1, 2, 2, 3, 4))))
    snapshots = tuple(bm.Snapshot(i=rng.randint(-16384, 16383), q=rng.randint(-16384, 16383),
                                  valid=s in valid, saturated=rng.random() < 0.1)
                      for s in range(bm.SUBFRAMES))
    return bm.Detection(range_bin=rng.randrange(1024), doppler=rng.randrange(1024),
                        tag=0, snapshots=snapshots)


def close_contests(stimulus, segment):
    """Detections whose best hypothesis is decided by a near tie.

    Each configuration draws sparse detections, most with one to four valid
    sub-frames, and keeps those that add the most compares not yet seen
    within two counts, exact ties included, so that one wrong magnitude bit
    at a compare changes the result.
    """
    rng = stimulus.rng
    lanes = package_lanes()
    seen = set()
    for _ in range(CONTEST_CONFIGS):
        config = choose_config(rng, rng.randint(1, 16), candidates=1)
        segment.configure(config)
        pool = []
        for _ in range(CONTEST_TRIES):
            detection = sparse_detection(stimulus)
            pool.append((detection, contest_keys(detection, config, lanes)))
        for _ in range(CONTEST_KEEP):
            detection, keys = max(pool, key=lambda entry: contest_weight(entry[1] - seen))
            pool.remove((detection, keys))
            seen |= keys
            segment.detect(bm.Detection(range_bin=detection.range_bin, doppler=detection.doppler,
                                        tag=stimulus.next_tag(), snapshots=detection.snapshots))


# ############################################################################
# Residuals at an index boundary
# ############################################################################

def boundary_keys(detection, config):
    """(sub-frame, shift) pairs where moving that base phase changes the result."""
    valids = [snapshot.valid for snapshot in detection.snapshots]
    bases = bm.detection_bases(detection, config)
    result = bm.best_hypothesis(bases, valids, config)
    keys = set()
    for s in range(bm.SUBFRAMES):
        if not valids[s]:
            continue
        low = (bases[s] + 128 - bm.model_phase(result[0], s, config)) & 0xFF
        for shift in BOUNDARY_SHIFTS:

            # only a winner whose index moves is worth scoring again
            if 0 <= low + shift < 256:
                continue
            moved = list(bases)
            moved[s] = (moved[s] + shift) & bm.PHASE_MASK
            if bm.best_hypothesis(moved, valids, config) != result:
                keys.add((s, shift))
    return keys


def boundary_detections(stimulus, segment):
    """Detections whose winning residual lies within 32 of an index boundary.

    A base phase error of 32 then moves the winner's table index in that
    sub-frame and changes the result. Up to three detections are kept for
    each sub-frame and direction.
    """
    rng = stimulus.rng
    config = choose_config(rng, rng.randint(1, 16), candidates=1)
    segment.configure(config)
    pool = []
    for index in range(BOUNDARY_TRIES):
        detection = stimulus.workload_detection(config, index)
        pool.append((detection, boundary_keys(detection, config)))
    counts = {}
    for _ in range(BOUNDARY_KEEP):
        detection, keys = max(pool, key=lambda entry: sum(max(0, BOUNDARY_DEPTH - counts.get(key, 0))
                                                          for key in entry[1]))
        pool.remove((detection, keys))
        for key in keys:
            counts[key] = counts.get(key, 0) + 1
        segment.detect(detection)


# ############################################################################
# Tie detections
# ############################################################################

# Tie detections draw from their own generator, so that the other
# detections keep their content when ties are placed among them.

@functools.lru_cache(maxsize=None)
def detection_magnitudes(detection, config):
    return tuple(bm.detection_magnitudes(detection, config))


def holders(detection, config):
    magnitudes = detection_magnitudes(detection, config)
    best = max(magnitudes)
    return [h for h, value in enumerate(magnitudes) if value == best]


def some_magnitudes(detection, config, hypotheses):
    """Magnitudes of the given hypotheses, which may lie past h = 1,023."""
    bases = bm.detection_bases(detection, config)
    values = []
    for h in hypotheses:
        total_i = total_q = 0
        for s, snapshot in enumerate(detection.snapshots):
            if snapshot.valid:
                r = bm.residual_index(bases[s], bm.model_phase(h, s, config))
                total_i += bm.COSINE[r]
                total_q += bm.SINE[r]
        values.append(bm.magnitude(total_i, total_q))
    return values


def excluded_magnitudes(detection, config, lanes):
    """Magnitudes that the lanes past h = 1,023 would score in the last cycle."""
    cycles = -(-bm.HYPOTHESES // lanes)
    return some_magnitudes(detection, config, range(bm.HYPOTHESES, cycles * lanes))


def wrapped(value):
    return (value + bm.PHASE_MODULUS // 2) % bm.PHASE_MODULUS - bm.PHASE_MODULUS // 2


def phase_snapshot(psi, amplitude):
    """Valid snapshot whose CORDIC phase is psi."""
    angle = 2 * math.pi * psi / (1 << bm.PSI_BITS)
    for reduction in range(0, amplitude // 2, 37):
        i = round((amplitude - reduction) * math.cos(angle))
        q = round((amplitude - reduction) * math.sin(angle))
        if bm.cordic_phase(i, q) == psi:
            return bm.Snapshot(i=i, q=q)
    raise RuntimeError(f"no snapshot has phase {psi}")


def invalid_snapshot(rng):
    return bm.Snapshot(i=rng.randint(-16384, 16383), q=rng.randint(-16384, 16383),
                       valid=False, saturated=rng.random() < 0.1)


def aligned_detection(rng, config, first, second, valid, index):
    """Detection whose hypotheses first and second take table index `index`
    in every valid sub-frame, or None when their model phases lie too far
    apart in some sub-frame.

    Each valid snapshot sets its residual for first to 256 index plus a
    place within the index that second, a few counts away, shares.
    """
    doppler = rng.randrange(1024)
    amplitude = rng.randint(8000, 15000)
    snapshots = []
    for s in range(bm.SUBFRAMES):
        if s not in valid:
            snapshots.append(invalid_snapshot(rng))
            continue
        offset = (bm.model_phase(first, s, config) + s * doppler * config.kd
                  + s * s * config.ka0 - 128) & bm.PHASE_MASK
        drift = wrapped(bm.model_phase(second, s, config) - bm.model_phase(first, s, config))
        low = -offset % 64
        places = [low + 64 * u for u in range(4) if 0 <= low + 64 * u - drift < 256]
        if not places:
            return None
        psi = ((256 * index + rng.choice(places) + offset) & bm.PHASE_MASK) >> 6
        snapshots.append(phase_snapshot(psi, amplitude))
    return bm.Detection(range_bin=rng.randrange(1024), doppler=doppler,
                        tag=rng.getrandbits(8), snapshots=tuple(snapshots))


def step_constant(rng, distance):
    """Ka that turns every sub-frame's model phase by only a few counts
    over `distance` steps, and by far more over fewer steps."""
    for _ in range(1000):
        turns = rng.randrange(1, distance) if distance > 1 else 0
        error = rng.choice((-5, -4, -3, 3, 4, 5))
        if math.gcd(turns, distance) == 1 and (turns * bm.PHASE_MODULUS + error) % distance == 0:
            return (turns * bm.PHASE_MODULUS + error) // distance & bm.PHASE_MASK
    raise RuntimeError(f"no Ka for a distance of {distance} steps")


def tied_pair(stimulus, first, second):
    """Configuration and detection whose largest magnitude is reached at
    exactly first and second, two hypotheses of one fold."""
    rng = stimulus.ties
    assert first // bm.STEPS == second // bm.STEPS
    for _ in range(TIE_TRIES):
        config = bm.Config(kd=rng.getrandbits(16), kf=rng.getrandbits(16),
                           ka=step_constant(rng, second - first), ka0=rng.getrandbits(16),
                           frame_count=TIE_FRAME)
        valid = set(range(bm.SUBFRAMES)) - set(rng.sample(range(bm.SUBFRAMES), rng.choice((0, 1, 2))))
        index = rng.choice(PEAK_INDICES) + 64 * rng.randrange(4)
        detection = aligned_detection(rng, config, first, second, valid, index)
        if detection is not None and holders(detection, config) == [first, second]:
            return config, detection
    raise RuntimeError(f"no detection ties h = {first} and h = {second}")


def excluded_tie(stimulus, hypothesis, lanes):
    """Configuration and detection whose maximum is reached only at
    hypothesis, and again by a lane that the last cycle excludes.

    With Kf an odd multiple of 4096 the fold past the last one (fold 16)
    turns every sub-frame by whole turns, so the excluded lane at step j
    scores exactly as h = j.
    """
    rng = stimulus.ties
    for _ in range(TIE_TRIES):
        config = bm.Config(kd=rng.getrandbits(16), kf=4096 * rng.randrange(1, 16, 2),
                           ka=rng.getrandbits(16), ka0=rng.getrandbits(16), frame_count=TIE_FRAME)
        index = rng.choice(PEAK_INDICES) + 64 * rng.randrange(4)
        detection = aligned_detection(rng, config, hypothesis, hypothesis, set(range(bm.SUBFRAMES)), index)
        if holders(detection, config) != [hypothesis]:
            continue
        if max(excluded_magnitudes(detection, config, lanes)) == max(detection_magnitudes(detection, config)):
            return config, detection
    raise RuntimeError(f"no detection ties h = {hypothesis} with an excluded lane")


def invalid_detection(stimulus):
    rng = stimulus.ties
    snapshots = tuple(invalid_snapshot(rng) for _ in range(bm.SUBFRAMES))
    return bm.Detection(range_bin=rng.randrange(1024), doppler=rng.randrange(1024),
                        tag=rng.getrandbits(8), snapshots=snapshots)


def sparse_tie(stimulus, config):
    """Sparse detection whose largest magnitude is reached exactly twice."""
    rng = stimulus.ties
    for _ in range(TIE_TRIES):
        valid = set(rng.sample(range(bm.SUBFRAMES), rng.choice((2, 3))))
        snapshots = tuple(bm.Snapshot(i=rng.randint(-16384, 16383), q=rng.randint(-16384, 16383),
                                      valid=s in valid, saturated=rng.random() < 0.1)
                          for s in range(bm.SUBFRAMES))
        detection = bm.Detection(range_bin=rng.randrange(1024), doppler=rng.randrange(1024),
                                 tag=rng.getrandbits(8), snapshots=snapshots)
        if len(holders(detection, config)) == 2:
            return detection
    raise RuntimeError("no sparse detection with a tie")


def likely_situation(detection, config, situation, lanes, planted):
    """Quick look at a few cycles, before all 1,024 hypotheses are scored."""
    if situation in ("beaten", "beaten_across"):
        trace = []
        bm.reduce_cycles(some_magnitudes(detection, config, range(8 * lanes)), lanes, trace)
        return situation in tie_beaten(trace)
    first = lanes * (planted // lanes)
    values = some_magnitudes(detection, config, range(first, min(first + lanes, bm.HYPOTHESES)))
    groups = [values[start:start + GROUP_LANES] for start in range(0, lanes, GROUP_LANES)]
    equal = [magnitude for group in groups for magnitude in equal_compares(group)]
    return any(0 < magnitude < max(values) for magnitude in equal)


def planted_situation(stimulus, config, situation, lanes):
    """Planted detection in which the given situation arises."""
    drafts = Stimulus(rng=stimulus.ties)
    for _ in range(20 * TIE_TRIES):
        detection = drafts.planted_detection(config, invalid=drafts.rng.choice((0, 0, 1, 2)))
        detection = bm.Detection(range_bin=detection.range_bin, doppler=detection.doppler,
                                 tag=stimulus.ties.getrandbits(8), snapshots=detection.snapshots)
        if (likely_situation(detection, config, situation, lanes, drafts.planted[-1][1])
                and situation in detection_situations(detection, config, lanes)):
            return detection
    raise RuntimeError(f"no planted detection shows {situation}")


def fold_pair(lanes, cycle, lane_first, lane_second, cycle_step=0):
    """First pair of the given lanes in one fold, from the given cycle on."""
    cycles = -(-bm.HYPOTHESES // lanes)
    for k in range(cycle, cycles - cycle_step):
        first = lanes * k + lane_first
        second = lanes * (k + cycle_step) + lane_second
        if first // bm.STEPS == second // bm.STEPS:
            return first, second
    raise RuntimeError("no pair in one fold")


def pair_places(lanes):
    """Hypothesis pairs in one fold: lanes of one group, lanes of two
    groups, neighbouring cycles, and the last cycle."""
    cycles = -(-bm.HYPOTHESES // lanes)

    def pick(cycle, lane_first, lane_second, cycle_step=0):
        return fold_pair(lanes, cycle, lane_first, lane_second, cycle_step)

    last = lanes * (cycles - 1)
    return {
        "same_group":    pick(20, 1, 2),
        "across_groups": pick(30, GROUP_LANES - 1, GROUP_LANES),
        "outer_groups":  pick(40, 0, lanes - 1),
        "next_cycle":    pick(50, lanes - 1, 0, 1),
        "later_cycle":   pick(54, 2, 5, 2),
        "zero":          (0, GROUP_LANES + 1),
        "last_cycle":    (last, bm.HYPOTHESES - 1),
        "top":           (bm.HYPOTHESES - 1 - lanes, bm.HYPOTHESES - 1),
    }


def group_pairs(lanes):
    """Pairs of lanes of group 1 and of group 2, each in a cycle before the last."""
    return {
        "group_1": fold_pair(lanes, 60, GROUP_LANES + 1, GROUP_LANES + 2),
        "group_2": fold_pair(lanes, 70, 2 * GROUP_LANES, 2 * GROUP_LANES + 1),
    }


def tie_blocks(stimulus, segment, lanes):
    """Configurations, each with its tie detection, for the end of a segment."""
    for first, second in pair_places(lanes).values():
        config, detection = tied_pair(stimulus, first, second)
        segment.configure(config, stimulus.ties)
        segment.add(tie_beats(stimulus, detection))

    config, detection = excluded_tie(stimulus, GROUP_LANES + 1, lanes)
    segment.configure(config, stimulus.ties)
    segment.add(tie_beats(stimulus, detection))

    # generic constants for the rest
    config = choose_config(stimulus.ties, TIE_FRAME, candidates=1)
    segment.configure(config, stimulus.ties)
    segment.add(tie_beats(stimulus, invalid_detection(stimulus)))
    for situation in ("beaten", "beaten_across", "below_max"):
        segment.add(tie_beats(stimulus, planted_situation(stimulus, config, situation, lanes)))
    segment.add(tie_beats(stimulus, sparse_tie(stimulus, config)))

    # Ties inside groups 1 and 2 come last, so that the detections above
    # keep their draws.
    for first, second in group_pairs(lanes).values():
        config, detection = tied_pair(stimulus, first, second)
        segment.configure(config, stimulus.ties)
        segment.add(tie_beats(stimulus, detection))


def tie_beats(stimulus, detection):
    return with_ignored_bits(bm.detection_beats(detection), stimulus.ties, 28)


# ############################################################################
# Packet variants
# ############################################################################

def header_beat(kind, rng, tlast=False):
    return (kind << 60 | rng.getrandbits(60), tlast, True)


def filler_beat(rng, tlast=False):
    return (rng.getrandbits(64), tlast, False)


def short_detection(beats, count):
    return beats[:count - 1] + [(beats[count - 1][0], True, False)]


def long_detection(beats, rng, extra):
    body = beats[:-1] + [(beats[-1][0], False, False)]
    return body + [filler_beat(rng) for _ in range(extra - 1)] + [filler_beat(rng, tlast=True)]


def unterminated_detection(beats):
    return beats[:-1] + [(beats[-1][0], False, False)]


def cut_before(beats, count):
    return beats[:count]


# ############################################################################
# Segments
# ############################################################################

def with_ignored_bits(beats, rng, low):
    tdata, tlast, tuser = beats[0]
    ignored = rng.getrandbits(60 - low) << low
    return [(tdata | ignored, tlast, tuser)] + beats[1:]


def detection_of(header, body):
    snapshots = []
    for beat in body:
        snapshots.append(bm.Snapshot.from_word(beat & 0xFFFFFFFF))
        snapshots.append(bm.Snapshot.from_word(beat >> 32))
    return bm.Detection(range_bin=bm.bits(header, 9, 0), doppler=bm.bits(header, 19, 10),
                        tag=bm.bits(header, 27, 20), snapshots=tuple(snapshots))


class TracedCore(bm.Core):
    """Core that keeps the detection and configuration behind each result word."""

    def __init__(self):
        super().__init__()
        self.sources = []

    def score(self, detection):
        return bm.tied_best(list(detection_magnitudes(detection, self.config)))

    def close(self, code):
        header, body, config = self.header, list(self.body), self.config
        super().close(code)
        scored = not code and bm.bits(header, 63, 60) == bm.TYPE_DETECTION
        while len(self.sources) < len(self.words):
            self.sources.append((detection_of(header, body), config) if scored else None)


@dataclass
class Segment:
    rng:      random.Random
    beats:    list = field(default_factory=list)
    frames:   list = field(default_factory=list)
    expected: list = None
    sources:  list = None

    def configure(self, config, rng=None):
        self.add(with_ignored_bits(bm.configuration_beats(config), rng or self.rng, 8))
        self.frames.append(config.frame_count)

    def detect(self, detection):
        self.add(with_ignored_bits(bm.detection_beats(detection), self.rng, 28))

    def add(self, beats):
        self.beats += beats
        self.expected = None

    def words(self):
        if self.expected is None:
            core = TracedCore()
            for tdata, tlast, tuser in self.beats:
                core.take(tdata, bool(tlast), bool(tuser))
            self.expected = core.words
            self.sources = core.sources
        return self.expected

    def detections(self):
        return sum(1 for tdata, _, tuser in self.beats
                   if tuser and tdata >> 60 == bm.TYPE_DETECTION)


def packet_tail(rng):
    count = rng.randint(0, 3)
    return [filler_beat(rng, tlast=index == count - 1) for index in range(count)]


# ############################################################################
# Cases
# ############################################################################

def case_workload(stimulus):
    rng = stimulus.rng
    segment = Segment(rng)
    config = choose_config(rng, 256)
    segment.configure(config)
    for index in range(256):
        segment.detect(stimulus.workload_detection(config, index))
    return [segment]


def case_random(stimulus):
    rng = stimulus.rng
    segment = Segment(rng)
    segment.configure(choose_config(rng, 7, candidates=1))
    for _ in range(30):
        segment.detect(stimulus.random_detection())
    segment.configure(choose_config(rng, 13, candidates=1))
    for _ in range(20):
        segment.detect(stimulus.random_detection())
    close_contests(stimulus, segment)
    boundary_detections(stimulus, segment)
    tie_blocks(stimulus, segment, package_lanes())
    return [segment]


def case_malformed(stimulus):
    rng = stimulus.rng
    segment = Segment(rng)
    config = choose_config(rng, 5)
    segment.configure(config)

    def planted():
        return with_ignored_bits(bm.detection_beats(stimulus.planted_detection(config)), rng, 28)

    def tied():
        return tie_beats(stimulus, sparse_tie(stimulus, config))

    # frames of five
    segment.add(planted())
    segment.add(planted())
    segment.add(tied())
    segment.add(short_detection(planted(), 3))
    segment.add(tied())
    segment.add(planted())
    segment.add(tied())
    segment.add(long_detection(planted(), rng, 2))
    segment.add([header_beat(UNKNOWN_TYPE, rng), filler_beat(rng), filler_beat(rng, tlast=True)])
    segment.add(planted())
    segment.add(cut_before(planted(), 2))
    segment.add(cut_before(tied(), 3))
    segment.add(planted())
    segment.add([header_beat(bm.TYPE_CONFIGURATION, rng, tlast=True)])
    segment.add(planted())
    segment.add([header_beat(bm.TYPE_CONFIGURATION, rng), filler_beat(rng), filler_beat(rng, tlast=True)])
    segment.add(planted())
    segment.add([filler_beat(rng), filler_beat(rng, tlast=True)])

    # frames of three, configured mid-frame
    config = choose_config(rng, 3)
    segment.configure(config)
    segment.add(planted())
    segment.add(tied())
    segment.add([header_beat(bm.TYPE_DETECTION, rng, tlast=True)])
    segment.add(planted())
    segment.detect(stimulus.random_detection())
    segment.add(unterminated_detection(planted()))
    segment.add(tie_beats(stimulus, invalid_detection(stimulus)))
    segment.add(planted())
    segment.add([header_beat(UNKNOWN_TYPE, rng, tlast=True)])
    segment.add([header_beat(UNKNOWN_TYPE, rng), filler_beat(rng)])
    segment.add(planted())
    segment.add(short_detection(planted(), 4))
    segment.add(planted())
    segment.add(cut_before(bm.configuration_beats(choose_config(rng, 2, candidates=1)), 1))
    segment.add(planted())
    segment.add(planted())
    segment.add(long_detection(planted(), rng, 1))
    segment.add(planted())
    segment.add(planted())
    return [segment]


def case_full(stimulus):
    rng = stimulus.rng
    segment = Segment(rng)
    config = choose_config(rng, 256)
    segment.configure(config)
    for index in range(264):

        # ties in the m_axis register and the FIFO while both are held full
        if index == 0:
            segment.add(tie_beats(stimulus, sparse_tie(stimulus, config)))
            segment.add(tie_beats(stimulus, invalid_detection(stimulus)))
        elif index == 1:
            segment.add(tie_beats(stimulus, sparse_tie(stimulus, config)))
            segment.add(tie_beats(stimulus, sparse_tie(stimulus, config)))
        segment.detect(stimulus.workload_detection(config, index))
    return [segment]


def reset_segments(stimulus, count, frames, detections, tails, tie_places):
    rng = stimulus.rng
    segments = []
    for index in range(count):
        segment = Segment(rng)
        if tails and index:
            segment.add(packet_tail(rng))
        config = choose_config(rng, rng.randint(*frames), candidates=4)
        segment.configure(config)
        place = 0
        for _ in range(detections):
            while place in tie_places:
                segment.add(tie_beats(stimulus, sparse_tie(stimulus, config)))
                place += 1
            segment.detect(stimulus.planted_detection(config))
            place += 1
        segments.append(segment)
    return segments


def case_reset_core(stimulus):
    return reset_segments(stimulus, 10, (2, 6), 8, tails=True, tie_places=SWEPT_PLACES)


def case_reset_fab(stimulus):
    rng = stimulus.rng
    segment = Segment(rng)
    config = choose_config(rng, 16)
    segment.configure(config)
    for index in range(120):
        if index % 16 == 7:
            segment.add(tie_beats(stimulus, sparse_tie(stimulus, config)))
        segment.detect(stimulus.workload_detection(config, index))
    return [segment]


def case_reset_both(stimulus):
    return reset_segments(stimulus, 10, (2, 6), 8, tails=True, tie_places=SWEPT_PLACES)


def case_reset_packet(stimulus):
    return reset_segments(stimulus, 8, (4, 4), 4, tails=False, tie_places=(1,))


CASES = {
    "workload":     (case_workload,     101),
    "random":       (case_random,       102),
    "malformed":    (case_malformed,    103),
    "full":         (case_full,         104),
    "reset_core":   (case_reset_core,   105),
    "reset_fab":    (case_reset_fab,    106),
    "reset_both":   (case_reset_both,   107),
    "reset_packet": (case_reset_packet, 108),
}


# ############################################################################
# Tie situations
# ############################################################################

SITUATIONS = (
    ("same_group",    "Two lanes of one group tied in one cycle"),
    ("group_1",       "Two lanes of group 1 alone at the maximum"),
    ("group_2",       "Two lanes of group 2 alone at the maximum"),
    ("across_groups", "Two lanes of different groups tied in one cycle"),
    ("across_cycles", "Tie across cycles"),
    ("below_max",     "Equal pair below the maximum in the winning cycle"),
    ("beaten",        "Tie in one cycle later beaten by a larger magnitude"),
    ("beaten_across", "Tie across cycles later beaten by a larger magnitude"),
    ("zero",          "Tie involving h = 0"),
    ("top",           "Tie involving h = 1,023"),
    ("invalid",       "Every snapshot invalid"),
    ("excluded",      "Excluded lane of the last cycle at the maximum"),
    ("last_cycle",    "Maximum in the last cycle"),
    ("core_reset",    "Tie where the core reset sweeps cut a detection"),
    ("malformed",     "Report between two results, one of them tied"),
    ("fifo_full",     "Tie held in the m_axis register or the full FIFO"),
)

SWEPT_CASES = ("reset_core", "reset_both")


def equal_compares(values):
    """Magnitudes at which a compare of the argmax tree meets equal inputs."""
    leaves = 1 << (len(values) - 1).bit_length()
    nodes = list(values) + [0] * (leaves - len(values))
    equal = []
    while len(nodes) > 1:
        equal += [lower for lower, upper in zip(nodes[0::2], nodes[1::2]) if lower == upper]
        nodes = [max(pair) for pair in zip(nodes[0::2], nodes[1::2])]
    return equal


def tie_beaten(trace):
    """Ties that held the running best for a while, by the rule that set the flag."""
    found = set()
    for previous, entry in zip([None] + trace, trace):
        _, _, value, flag, best_magnitude, _ = entry
        if flag and value == best_magnitude:
            found.add("beaten")
        if previous is not None and value == previous[4]:
            found.add("beaten_across")
    return found


def detection_situations(detection, config, lanes):
    magnitudes = detection_magnitudes(detection, config)
    trace = []
    best, value, flag = bm.reduce_cycles(magnitudes, lanes, trace)
    if (best, value, flag) != bm.tied_best(magnitudes):
        raise RuntimeError(f"the tie rules disagree on the detection with tag {detection.tag}")

    found = set()
    members = {}
    for h in holders(detection, config):
        members.setdefault(h // lanes, []).append(h % lanes // GROUP_LANES)
    for groups in members.values():
        if len(set(groups)) < len(groups):
            found.add("same_group")
        if len(set(groups)) > 1:
            found.add("across_groups")
    if len(members) > 1:
        found.add("across_cycles")
    if len(members) == 1:
        (groups,) = members.values()
        if groups in ([1, 1], [2, 2]):
            found.add(f"group_{groups[0]}")
    if flag and magnitudes[0] == value:
        found.add("zero")
    if flag and magnitudes[-1] == value:
        found.add("top")
    if not flag:
        found |= tie_beaten(trace)

    # compares of the winning cycle
    first = lanes * (best // lanes)
    values = [magnitudes[first + lane] if first + lane < len(magnitudes) else 0 for lane in range(lanes)]
    groups = [values[start:start + GROUP_LANES] for start in range(0, lanes, GROUP_LANES)]
    equal = [magnitude for group in groups for magnitude in equal_compares(group)]
    equal += equal_compares([max(group) for group in groups])
    if not flag and any(0 < magnitude < value for magnitude in equal):
        found.add("below_max")

    if not any(snapshot.valid for snapshot in detection.snapshots):
        found.add("invalid")
    if value in excluded_magnitudes(detection, config, lanes):
        found.add("excluded")
    if best // lanes == len(trace) - 1:
        found.add("last_cycle")
    return found


def case_situations(name, segments, lanes):
    """{situation: [(holders, segment, position, tag, flag)]} over the words of a case."""
    depth = package_constant("FIFO_DEPTH")
    found = {}
    for index, segment in enumerate(segments):
        words = [word for word, _ in segment.words()]
        for position, (word, source) in enumerate(zip(words, segment.sources)):
            flag = bm.bits(word, bm.TIE_BIT, bm.TIE_BIT)
            situations = set()
            if source is None:
                around = [position - 1, position + 1]
                if (around[0] >= 0 and around[1] < len(words)
                        and all(segment.sources[place] is not None for place in around)
                        and any(bm.bits(words[place], bm.TIE_BIT, bm.TIE_BIT) for place in around)):
                    situations.add("malformed")
            else:
                situations = detection_situations(*source, lanes)
                if flag and name in SWEPT_CASES and position in SWEPT_PLACES:
                    situations.add("core_reset")
                if flag and name == "full" and position <= depth:
                    situations.add("fifo_full")
            weight = len(holders(*source)) if source else 0
            for situation in situations:
                found.setdefault(situation, []).append((weight, index, position, bm.bits(word, 31, 24), flag))
    return found


def case_runs():
    """Bench runs of each case, from the design's plusargs."""
    runs = {}
    for entry in json.loads(DESIGN.read_text())["bench"]["plusargs"]:
        arguments = dict(argument.lstrip("+").split("=", 1) for argument in entry.split())
        runs.setdefault(arguments["test"], []).append(arguments.get("seed", "1"))
    return runs


def situation_rows(found):
    """Table rows of the tie situations, each of which must occur in some case."""
    rows = []
    missing = []
    for key, text in SITUATIONS:
        cases = [(name, found[name][key]) for name in CASES if found[name].get(key)]
        if not cases:
            missing.append(key)
            continue
        flags = sorted({flag for _, entries in cases for *_, flag in entries})

        # the first word with the fewest hypotheses at the maximum
        candidates = [(weight, order, segment, position, name, tag)
                      for order, (name, entries) in enumerate(cases)
                      for weight, segment, position, tag, _ in entries]
        _, _, segment, position, name, tag = min(candidates)
        rows.append((text,
                     ", ".join(str(flag) for flag in flags),
                     ", ".join(f"{case} {len(entries)}" for case, entries in cases),
                     f"{name} {segment}:{position} tag {tag:02x}"))
    if missing:
        raise RuntimeError("no case holds the tie situations " + " ".join(missing))
    return rows


# ############################################################################
# Files
# ############################################################################

def hex_line(value):
    return f"{value:0{HEX_DIGITS}x}\n"


def beats_text(segments):
    lines = []
    for segment in segments:
        for index, (tdata, tlast, tuser) in enumerate(segment.beats):
            lines.append(hex_line(int(index == 0) << SEGMENT_BIT
                                  | int(tuser) << TUSER_BIT
                                  | int(tlast) << TLAST_BIT
                                  | tdata))
    lines.append(hex_line(1 << END_BIT))
    return "".join(lines)


def results_text(segments):
    lines = []
    for segment in segments:
        words = segment.words()
        assert words, "every segment must expect at least one word"
        for index, (tdata, tlast) in enumerate(words):
            lines.append(hex_line(int(index == 0) << SEGMENT_BIT
                                  | int(tlast) << TLAST_BIT
                                  | tdata))
    lines.append(hex_line(1 << END_BIT))
    return "".join(lines)


def tie_count(segments):
    return sum(bm.bits(word, bm.TIE_BIT, bm.TIE_BIT) for segment in segments for word, _ in segment.words())


def info_text(name, segments, resolved):
    rows = [("case", name),
            ("beats", sum(len(segment.beats) for segment in segments)),
            ("segments", len(segments)),
            ("words", sum(len(segment.words()) for segment in segments)),
            ("detection_headers", sum(segment.detections() for segment in segments)),
            ("planted_found", resolved),
            ("tie_flags", tie_count(segments))]
    lines = [f"{key:<18}{value}\n" for key, value in rows]
    for index, segment in enumerate(segments):
        frames = " ".join(str(count) for count in segment.frames)
        lines.append(f"segment {index:<10}beats {len(segment.beats):<6}words "
                     f"{len(segment.words()):<6}frames {frames}\n")
    return "".join(lines)


def build_case(name):
    builder, seed = CASES[name]
    stimulus = Stimulus(rng=random.Random(seed), ties=random.Random(seed + TIE_SEED))
    segments = builder(stimulus)
    return segments, stimulus


def resolved_count(segments, stimulus):
    """How many planted targets the model resolves to their planted hypothesis."""
    planted = {(detection.tag, detection.range_bin, detection.doppler): hypothesis
               for detection, hypothesis in stimulus.planted}
    found = total = 0
    for segment in segments:
        for tdata, _ in segment.words():
            if tdata >> bm.REPORT_BIT:
                continue
            key = (bm.bits(tdata, 31, 24), bm.bits(tdata, 41, 32), bm.bits(tdata, 51, 42))
            if key in planted:
                total += 1
                found += int(bm.bits(tdata, 9, 0) == planted[key])
    return f"{found} of {total}"


README = """\
Bench cases
===========

The files in this folder are generated by ``model/generate_cases.py`` from
the reference model. Running the generator again rewrites them identically.

Each case folder holds ``beats.hex`` (the s_axis beats), ``results.hex``
(the expected m_axis words) and ``info.txt`` (its counts). Both hex files
have one 68-bit value per line as 17 hexadecimal digits, and end with a
line that has only bit 67 set.

=========  ======================================  ===========================
Bits       beats.hex                               results.hex
=========  ======================================  ===========================
67         end of list                             end of list
66         first beat of a segment                 first word of a segment
65         s_axis_tuser[0]                         0
64         s_axis_tlast                            m_axis_tlast
63 to 0    s_axis_tdata                            m_axis_tdata, with bits 62
                                                   and 60
=========  ======================================  ===========================

A segment starts after a core reset, with the configuration at its reset
values. Its expected words are those of a fresh core fed with the
segment's beats. A segment may open with unmarked beats, the tail of a
packet cut by the reset, which the parser discards.

In ``info.txt`` the count ``planted_found`` gives how many planted targets
resolve to the hypothesis they were built from, ``tie_flags`` how many
expected words have the tie flag (bit 60) set, and each segment line gives
the frame counts N of its configurations in order.

The random case ends with twelve configurations of eight sparse detections
each. They are chosen so that a tie or a margin of one or two counts in the
reduction's compares decides the best hypothesis, for the lane count set in
``rtl/bulldog_pkg.sv``. A last configuration follows with sixteen planted
or random detections whose winning residual lies within 32 of a table
index boundary in some sub-frame, so that a base phase error of 32 changes
their result.

The following table lists the cases and the bench runs (by seed) that
play them.

{table}

Ties
----

A tie detection has its largest magnitude reached by more than one
hypothesis, which sets bit 60 of its result word. A few arise by chance,
one of them in the workload. Every other case also holds tie detections
placed on purpose, drawn from a generator of their own so that the other
detections keep their content. The reset_core and reset_both cases place
one as the second and the sixth detection of each segment, where the
bench's core reset sweeps cut a detection in progress. The reset_packet
case places one second in each segment, and the reset_fab case one in
every sixteen detections. The full case places four among the first five
words, which the m_axis register and the FIFO hold while m_axis_tready is
low. The malformed case places them next to malformed packets, and cuts
one with a marked beat.

After the detections above, the random case holds one configuration for
each tie built at chosen hypotheses: two lanes of one group, two lanes of different groups,
neighbouring and distant cycles, h = 0, and h = 1,023 within and across
the last cycle. Their Ka is chosen so that the two hypotheses' model
phases differ by a few counts, and each snapshot places both within one
table index. A configuration with Kf an odd multiple of 4096 follows, in
which a lane that the last cycle excludes would score exactly the
maximum. The next configuration holds a detection with every snapshot
invalid, planted detections in which a tie within a cycle or across
cycles is later beaten, or an equal pair loses to the maximum in the
winning cycle, and a sparse detection with two hypotheses at the maximum.
Two last configurations hold a tie of two lanes of group 1 and one of two
lanes of group 2, built in the same way, with no other hypothesis at the
maximum. Each of them sets the tie flag through that group's own flag
alone.

The generator finds every situation of the following table in the
cases, and stops with an error when one is missing. The flag column gives
the values of bit 60 on the words counted. A word is named by case,
segment and position in the segment's expected words.

{situations}
"""


def table_text(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def readme_text(summaries, situations):
    header = ("Case", "Seeds", "Segments", "Beats", "Detection headers", "Words", "Ties",
              "Frame counts N")
    return README.format(
        table=table_text(header, summaries),
        situations=table_text(("Situation", "Flag", "Words by case", "First word"), situations))


def all_files():
    files = {}
    summaries = []
    found = {}
    runs = case_runs()
    lanes = package_lanes()
    for name in CASES:
        segments, stimulus = build_case(name)
        files[f"{name}/beats.hex"] = beats_text(segments)
        files[f"{name}/results.hex"] = results_text(segments)
        files[f"{name}/info.txt"] = info_text(name, segments, resolved_count(segments, stimulus))
        found[name] = case_situations(name, segments, lanes)
        frames = list(dict.fromkeys(count for segment in segments for count in segment.frames))
        summaries.append((name,
                          " ".join(runs.get(name, ["none"])),
                          len(segments),
                          sum(len(segment.beats) for segment in segments),
                          sum(segment.detections() for segment in segments),
                          sum(len(segment.words()) for segment in segments),
                          tie_count(segments),
                          " ".join(str(count) for count in frames)))
    files["README.rst"] = readme_text(summaries, situation_rows(found))
    return files


# ############################################################################
# Main
# ############################################################################

def main():
    parser = argparse.ArgumentParser(description="Write the bench cases from the model.")
    parser.add_argument("--check", action="store_true",
                        help="compare with the stored files instead of writing them")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    arguments = parser.parse_args()

    files = all_files()
    stale = []
    for relative, text in files.items():
        path = arguments.out / relative
        if arguments.check:
            if not path.is_file() or path.read_text() != text:
                stale.append(relative)
            continue
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)

    if stale:
        print("stale: " + " ".join(stale))
        return 1
    print(f"{'checked' if arguments.check else 'wrote'} {len(files)} files in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
