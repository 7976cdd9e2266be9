# ############################################################################
# test_model.py
# Checks of the Bulldog-VAR reference model
# ############################################################################

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import bulldog_model as bm

SAMPLE_MIN = -(1 << 14)
SAMPLE_MAX = (1 << 14) - 1

# Below a magnitude of about 256 the arithmetic shifts of the CORDIC bias the
# phase by more than one step, so the accuracy check starts at 512.
ACCURATE_MAGNITUDE = 512


# ############################################################################
# Comparison helpers
# ############################################################################

def phase_error(i, q, table=bm.ATAN_TABLE):
    exact = math.atan2(q, i) / (2 * math.pi) * (1 << bm.PSI_BITS)
    difference = (bm.cordic_phase(i, q, table) - exact) % (1 << bm.PSI_BITS)
    return min(difference, (1 << bm.PSI_BITS) - difference)


def cordic_failures(vectors, table=bm.ATAN_TABLE):
    return [(i, q) for i, q in vectors if phase_error(i, q, table) > 1.0]


def random_vectors(count, seed):
    rng = random.Random(seed)
    vectors = []
    while len(vectors) < count:
        i = rng.randint(SAMPLE_MIN, SAMPLE_MAX)
        q = rng.randint(SAMPLE_MIN, SAMPLE_MAX)
        if math.hypot(i, q) >= ACCURATE_MAGNITUDE:
            vectors.append((i, q))
    return vectors


def circle_vectors(count, seed):
    rng = random.Random(seed)
    vectors = []
    for _ in range(count):
        radius = rng.uniform(ACCURATE_MAGNITUDE, 16384)
        angle = rng.uniform(0, 2 * math.pi)
        i = max(SAMPLE_MIN, min(SAMPLE_MAX, round(radius * math.cos(angle))))
        q = max(SAMPLE_MIN, min(SAMPLE_MAX, round(radius * math.sin(angle))))
        vectors.append((i, q))
    return vectors


EDGE_VECTORS = [
    (SAMPLE_MIN, 0), (SAMPLE_MAX, 0), (0, SAMPLE_MIN), (0, SAMPLE_MAX),
    (SAMPLE_MIN, SAMPLE_MIN), (SAMPLE_MIN, SAMPLE_MAX), (SAMPLE_MAX, SAMPLE_MIN),
    (SAMPLE_MAX, SAMPLE_MAX), (-1, SAMPLE_MAX), (-1, SAMPLE_MIN), (1, SAMPLE_MIN),
    (SAMPLE_MIN, -1), (SAMPLE_MIN, 1), (512, 0), (-512, 0), (0, 512), (0, -512),
]


def dead_detection(range_bin, doppler, tag, saturated=0):
    snapshots = tuple(bm.Snapshot(0, 0, valid=False, saturated=bool(saturated >> s & 1))
                      for s in range(bm.SUBFRAMES))
    return bm.Detection(range_bin=range_bin, doppler=doppler, tag=tag, snapshots=snapshots)


def beats_of(*packets):
    return [beat for packet in packets for beat in packet]


def header(kind, range_bin=0, doppler=0, tag=0, tlast=False):
    return (kind << 60 | range_bin | doppler << 10 | tag << 20, tlast, True)


def body(tlast=False, data=0):
    return (data, tlast, False)


# ############################################################################
# Snapshot phase
# ############################################################################

def test_cordic_random_within_one_step():
    assert cordic_failures(random_vectors(4000, 11)) == []
    assert cordic_failures(circle_vectors(4000, 12)) == []


def test_cordic_edges():
    assert cordic_failures(EDGE_VECTORS) == []
    assert bm.cordic_phase(SAMPLE_MIN, 0) == 512
    assert bm.cordic_phase(SAMPLE_MAX, 0) == 0
    assert bm.cordic_phase(0, SAMPLE_MAX) == 256
    assert bm.cordic_phase(0, SAMPLE_MIN) == 768


def test_cordic_zero_vector():
    # y stays at 0, so every iteration adds its angle: 18177 rounds to 284
    assert sum(bm.ATAN_TABLE) == 18177
    assert bm.cordic_phase(0, 0) == 284


def test_atan_table_matches_definition():
    table = tuple(round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(12))
    assert table == bm.ATAN_TABLE


def test_cordic_check_catches_wrong_table_entry():
    wrong = list(bm.ATAN_TABLE)
    wrong[0] += 100
    assert cordic_failures(random_vectors(500, 13), tuple(wrong)) != []


# ############################################################################
# Phasor table
# ############################################################################

def test_phasor_table_symmetry():
    assert bm.quarter_wave_errors(bm.COSINE, bm.SINE) == []
    assert bm.COSINE[0] == 127 and bm.SINE[0] == 0
    assert bm.COSINE[64] == 0 and bm.SINE[64] == 127
    assert bm.COSINE[128] == -127 and bm.SINE[192] == -127
    assert all(-127 <= value <= 127 for value in bm.COSINE + bm.SINE)


def test_phasor_check_catches_wrong_entry():
    wrong = list(bm.SINE)
    wrong[200] += 1
    assert bm.quarter_wave_errors(bm.COSINE, tuple(wrong)) == [200]


# ############################################################################
# Tile lane decomposition
# ############################################################################

def test_lane_accumulators_match_residual():
    rng = random.Random(21)
    for lanes in range(12, 21):
        for _ in range(3):
            config = bm.Config(*(rng.getrandbits(16) for _ in range(4)))
            for s in range(bm.SUBFRAMES):
                base = rng.getrandbits(16)
                values = bm.lane_accumulators(base, s, config, lanes)
                assert sorted(values) == list(range(bm.HYPOTHESES))
                for h, value in values.items():
                    direct = (base - bm.model_phase(h, s, config) + 128) & bm.PHASE_MASK
                    assert value == direct
                    assert value >> 8 == bm.residual_index(base, bm.model_phase(h, s, config))


def test_lane_scoring_matches_direct_best():
    rng = random.Random(22)
    for lanes in (12, 15, 16, 20):
        config = bm.Config(*(rng.getrandbits(16) for _ in range(4)))
        bases = [rng.getrandbits(16) for _ in range(bm.SUBFRAMES)]
        valids = [rng.random() < 0.8 for _ in range(bm.SUBFRAMES)]
        assert bm.best_hypothesis_lanes(bases, valids, config, lanes) == \
            bm.best_hypothesis(bases, valids, config)


# ############################################################################
# Scoring
# ############################################################################

def test_planted_target_is_best():
    rng = random.Random(31)
    config = bm.Config(kd=0x1D3B, kf=0x076C, ka=0xD721, ka0=0x5E27)
    peaks = [quadrant * 16384 + side for quadrant in range(4) for side in (4836, 16384 - 4836)]
    for h, offset in zip((0, 1, 63, 64, 517, 1000, 1023, rng.randrange(1024)), peaks):
        doppler = rng.randrange(1024)
        snapshots = tuple(bm.target_snapshot(h, s, doppler, config, amplitude=9000,
                                             noise=(rng.randint(-40, 40), rng.randint(-40, 40)),
                                             offset=offset)
                          for s in range(bm.SUBFRAMES))
        detection = bm.Detection(range_bin=7, doppler=doppler, tag=9, snapshots=snapshots)
        best, value = bm.resolve(detection, config)
        assert best == h
        assert value >= 1100


def test_ties_go_to_lowest_hypothesis():
    config = bm.Config()
    bases = [0] * bm.SUBFRAMES
    assert bm.best_hypothesis(bases, [True] * bm.SUBFRAMES, config) == (0, 1016 + 0)
    assert bm.best_hypothesis(bases, [False] * bm.SUBFRAMES, config) == (0, 0)


def test_magnitude():
    assert bm.magnitude(1016, -1016) == 1524
    assert bm.magnitude(-3, 10) == 11
    assert bm.magnitude(0, 0) == 0


# ############################################################################
# Stream
# ############################################################################

def test_frame_count_by_hand():
    beats = beats_of(
        [header(2, range_bin=1), body(tlast=True)],
        bm.detection_beats(dead_detection(5, 3, 0x11)),
        bm.detection_beats(dead_detection(0x3FF, 0x3FF, 0xFF)),
        bm.detection_beats(dead_detection(0, 0, 0, saturated=0xFF)),
    )
    assert bm.run_stream(beats) == [
        (0x5000_0C05_1100_0000, False),
        (0x100F_FFFF_FF00_0000, True),
        (0x5FF0_0000_0000_0000, False),
    ]


def test_frame_of_one():
    beats = beats_of(
        [header(2), body(tlast=True)],
        bm.detection_beats(dead_detection(1, 0, 0)),
        bm.detection_beats(dead_detection(2, 0, 0)),
    )
    assert bm.run_stream(beats) == [
        (0x5000_0001_0000_0000, True),
        (0x5000_0002_0000_0000, True),
    ]


def test_malformed_by_hand():
    beats = beats_of(
        [body(tlast=True)],
        [header(1, range_bin=1, doppler=2, tag=3, tlast=True)],
        [(0x7000_0000_0AB0_0155, False, True), body(), body(tlast=True)],
        [header(2, range_bin=3, tlast=True)],
        [header(1, range_bin=0x10), body()],
        bm.detection_beats(dead_detection(0x20, 0, 5)),
        [header(1, doppler=0x3FF)] + [body()] * 5 + [body(tlast=True)],
        [header(2), body(), body(tlast=True)],
        [header(2, range_bin=1), body(tlast=True)],
        [header(1), body(), body(tlast=True)],
        [header(1), body(), body(), body(tlast=True)],
        [header(2), header(1, tlast=True)],
    )
    assert bm.run_stream(beats) == [
        (0xC000_0801_0300_0011, False),
        (0x8000_0155_AB00_0073, False),
        (0x8000_0003_0000_0021, False),
        (0x8000_0010_0000_0014, False),
        (0x1000_0020_0500_0000, False),
        (0x800F_FC00_0000_0012, False),
        (0x8000_0000_0000_0022, False),
        (0xC000_0000_0000_0011, False),
        (0x8000_0000_0000_0011, True),
        (0x8000_0000_0000_0024, False),
        (0xC000_0000_0000_0011, False),
    ]


def test_malformed_configuration_keeps_frame():
    beats = beats_of(
        [header(2, range_bin=1), body(tlast=True)],
        bm.detection_beats(dead_detection(1, 0, 0)),
        [header(2), body(), body(tlast=True)],
        [header(2, tlast=True)],
        bm.detection_beats(dead_detection(2, 0, 0)),
    )
    assert bm.run_stream(beats) == [
        (0x5000_0001_0000_0000, False),
        (0x8000_0000_0000_0022, False),
        (0x8000_0000_0000_0021, False),
        (0x1000_0002_0000_0000, True),
    ]


def test_marked_beat_cuts_long_and_unknown_packets():
    beats = beats_of(
        [header(1)] + [body()] * 5,
        [(0x7000_0000_0000_0000, False, True), body()],
        [header(1, tlast=True)],
    )
    assert bm.run_stream(beats) == [
        (0xC000_0000_0000_0014, False),
        (0x8000_0000_0000_0074, False),
        (0x8000_0000_0000_0011, False),
    ]


def test_unmarked_beats_after_reset_are_discarded():
    detection = bm.detection_beats(dead_detection(4, 0, 0))
    tail = [(beat, tlast, False) for beat, tlast, _ in detection]
    assert bm.run_stream(tail + tail + detection) == [(0x5000_0004_0000_0000, False)]


def test_configuration_changes_scoring():
    config = bm.Config(kd=0x0101, kf=0xF9A0, ka=0xF063, ka0=0x4321, frame_count=3)
    h = 700
    snapshots = tuple(bm.target_snapshot(h, s, 300, config, amplitude=12000)
                      for s in range(bm.SUBFRAMES))
    detection = bm.Detection(range_bin=1, doppler=300, tag=2, snapshots=snapshots)
    words = bm.run_stream(bm.configuration_beats(config) + bm.detection_beats(detection))
    assert len(words) == 1
    assert words[0][0] & 0x3FF == h
    assert words[0][0] >> 62 == 1


def test_word_check_catches_wrong_value():
    expected = [(0x5000_0001_0000_0000, False), (0x1000_0002_0000_0000, True)]
    assert bm.word_mismatches(expected, list(expected)) == []
    wrong = [expected[0], (0x0000_0002_0000_0001, True)]
    assert bm.word_mismatches(expected, wrong) == [(1, expected[1], wrong[1])]
    assert bm.word_mismatches(expected, expected[:1]) == [(1, expected[1], None)]


# ############################################################################
# Bench cases
# ############################################################################

CASES_DIR = Path(__file__).resolve().parent / "cases"


def read_hex(path):
    values = [int(line, 16) for line in path.read_text().split()]
    assert values[-1] == 1 << 67
    return values[:-1]


def split_segments(values):
    segments = []
    for value in values:
        if value >> 66 & 1:
            segments.append([])
        segments[-1].append(value)
    return segments


def test_stored_cases_decode_to_model_results():
    for case in ("malformed", "random", "reset_core"):
        beats = split_segments(read_hex(CASES_DIR / case / "beats.hex"))
        results = split_segments(read_hex(CASES_DIR / case / "results.hex"))
        assert len(beats) == len(results)
        for segment_beats, segment_results in zip(beats, results):
            stream = [(value & bm.WORD_MASK, value >> 64 & 1, value >> 65 & 1) for value in segment_beats]
            expected = [(value & bm.WORD_MASK, bool(value >> 64 & 1)) for value in segment_results]
            assert all(value >> 65 & 1 == 0 for value in segment_results)
            assert bm.word_mismatches(expected, bm.run_stream(stream)) == []


def stored_detections(case, monkeypatch):
    """(detection, configuration) of every well-formed detection of a stored case."""
    resolved = []
    resolve = bm.resolve_flagged

    def record(detection, config):
        resolved.append((detection, config))
        return resolve(detection, config)

    monkeypatch.setattr(bm, "resolve_flagged", record)
    for segment in split_segments(read_hex(CASES_DIR / case / "beats.hex")):
        bm.run_stream([(value & bm.WORD_MASK, value >> 64 & 1, value >> 65 & 1) for value in segment])
    return resolved


def test_random_case_holds_ties_in_every_group(monkeypatch):
    import generate_cases
    lanes = generate_cases.package_lanes()
    keys = set()
    for detection, config in stored_detections("random", monkeypatch):
        keys |= generate_cases.contest_keys(detection, config, lanes)
    ties = {(key[0], key[1]) for key in keys if key[0] == "lane" and key[-2] == 0}
    groups = -(-lanes // generate_cases.GROUP_LANES)
    assert ties == {("lane", group) for group in range(groups)}
    assert any(key[0] == "group" and key[-2] == 0 for key in keys)


def test_stored_cases_are_current():
    import generate_cases
    files = generate_cases.all_files()
    stale = [name for name, text in files.items()
             if not (CASES_DIR / name).is_file() or (CASES_DIR / name).read_text() != text]
    assert stale == []
