# ############################################################################
# generate_cases.py
# Bench stimulus and expected results from the model
# ############################################################################

import argparse
import random
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

import bulldog_model as bm

CASES_DIR = Path(__file__).resolve().parents[1] / "tests" / "cases"
PACKAGE   = Path(__file__).resolve().parents[1] / "rtl" / "bulldog_pkg.sv"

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

def package_lanes():
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", PACKAGE.read_text())
    if match is None:
        raise RuntimeError(f"no LANES in {PACKAGE}")
    return int(match.group(1))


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


@dataclass
class Segment:
    rng:      random.Random
    beats:    list = field(default_factory=list)
    frames:   list = field(default_factory=list)
    expected: list = None

    def configure(self, config):
        self.add(with_ignored_bits(bm.configuration_beats(config), self.rng, 8))
        self.frames.append(config.frame_count)

    def detect(self, detection):
        self.add(with_ignored_bits(bm.detection_beats(detection), self.rng, 28))

    def add(self, beats):
        self.beats += beats
        self.expected = None

    def words(self):
        if self.expected is None:
            self.expected = bm.run_stream(self.beats)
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
    return [segment]


def case_malformed(stimulus):
    rng = stimulus.rng
    segment = Segment(rng)
    config = choose_config(rng, 5)
    segment.configure(config)

    def planted():
        return with_ignored_bits(bm.detection_beats(stimulus.planted_detection(config)), rng, 28)

    # frames of five
    segment.add(planted())
    segment.add(planted())
    segment.add(short_detection(planted(), 3))
    segment.add(planted())
    segment.add(long_detection(planted(), rng, 2))
    segment.add([header_beat(UNKNOWN_TYPE, rng), filler_beat(rng), filler_beat(rng, tlast=True)])
    segment.add(planted())
    segment.add(cut_before(planted(), 2))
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
    segment.add([header_beat(bm.TYPE_DETECTION, rng, tlast=True)])
    segment.add(planted())
    segment.detect(stimulus.random_detection())
    segment.add(unterminated_detection(planted()))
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
        segment.detect(stimulus.workload_detection(config, index))
    return [segment]


def reset_segments(stimulus, count, frames, detections, tails):
    rng = stimulus.rng
    segments = []
    for index in range(count):
        segment = Segment(rng)
        if tails and index:
            segment.add(packet_tail(rng))
        config = choose_config(rng, rng.randint(*frames), candidates=4)
        segment.configure(config)
        for _ in range(detections):
            segment.detect(stimulus.planted_detection(config))
        segments.append(segment)
    return segments


def case_reset_core(stimulus):
    return reset_segments(stimulus, 10, (2, 6), 8, tails=True)


def case_reset_fab(stimulus):
    rng = stimulus.rng
    segment = Segment(rng)
    config = choose_config(rng, 16)
    segment.configure(config)
    for index in range(120):
        segment.detect(stimulus.workload_detection(config, index))
    return [segment]


def case_reset_both(stimulus):
    return reset_segments(stimulus, 10, (2, 6), 8, tails=True)


def case_reset_packet(stimulus):
    return reset_segments(stimulus, 8, (4, 4), 4, tails=False)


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


def info_text(name, segments, resolved):
    rows = [("case", name),
            ("beats", sum(len(segment.beats) for segment in segments)),
            ("segments", len(segments)),
            ("words", sum(len(segment.words()) for segment in segments)),
            ("detection_headers", sum(segment.detections() for segment in segments)),
            ("planted_found", resolved)]
    lines = [f"{key:<18}{value}\n" for key, value in rows]
    for index, segment in enumerate(segments):
        frames = " ".join(str(count) for count in segment.frames)
        lines.append(f"segment {index:<10}beats {len(segment.beats):<6}words "
                     f"{len(segment.words()):<6}frames {frames}\n")
    return "".join(lines)


def build_case(name):
    builder, seed = CASES[name]
    stimulus = Stimulus(rng=random.Random(seed))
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
63 to 0    s_axis_tdata                            m_axis_tdata, with bit 62
=========  ======================================  ===========================

A segment starts after a core reset, with the configuration at its reset
values. Its expected words are those of a fresh core fed with the
segment's beats. A segment may open with unmarked beats, the tail of a
packet cut by the reset, which the parser discards.

In ``info.txt`` the count ``planted_found`` gives how many planted targets
resolve to the hypothesis they were built from, and each segment line gives
the frame counts N of its configurations in order.

The random case ends with twelve configurations of eight sparse detections
each. They are chosen so that a tie or a margin of one or two counts in the
reduction's compares decides the best hypothesis, for the lane count set in
``rtl/bulldog_pkg.sv``. A last configuration follows with sixteen planted
or random detections whose winning residual lies within 32 of a table
index boundary in some sub-frame, so that a base phase error of 32 changes
their result.

The following table lists the cases.

{table}
"""


def readme_text(summaries):
    header = ("Case", "Segments", "Beats", "Detection headers", "Words", "Frame counts N")
    rows = [header] + summaries
    widths = [max(len(str(row[column])) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    for row in summaries:
        lines.append("  ".join(f"{str(cell):<{width}}" for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return README.format(table="\n".join(lines))


def all_files():
    files = {}
    summaries = []
    for name in CASES:
        segments, stimulus = build_case(name)
        files[f"{name}/beats.hex"] = beats_text(segments)
        files[f"{name}/results.hex"] = results_text(segments)
        files[f"{name}/info.txt"] = info_text(name, segments, resolved_count(segments, stimulus))
        frames = list(dict.fromkeys(count for segment in segments for count in segment.frames))
        summaries.append((name,
                          len(segments),
                          sum(len(segment.beats) for segment in segments),
                          sum(segment.detections() for segment in segments),
                          sum(len(segment.words()) for segment in segments),
                          " ".join(str(count) for count in frames)))
    files["README.rst"] = readme_text(summaries)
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
