# ############################################################################
# test_model_tie.py
# Checks of the reference model's tie flag
# ############################################################################

import random
import sys
import traceback
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import bulldog_model as bm

CASES_DIR = Path(__file__).resolve().parent / "cases"


def tie_bit(word):
    return bm.bits(word, bm.TIE_BIT, bm.TIE_BIT)


def invalid_detection(range_bin, tag):
    snapshots = tuple(bm.Snapshot(5, -7, valid=False) for _ in range(bm.SUBFRAMES))
    return bm.Detection(range_bin=range_bin, doppler=0, tag=tag, snapshots=snapshots)


def random_detections(rng, count):
    detections = []
    for index in range(count):
        valid = set(rng.sample(range(bm.SUBFRAMES), index % (bm.SUBFRAMES + 1)))
        snapshots = tuple(bm.Snapshot(i=rng.randint(-16384, 16383), q=rng.randint(-16384, 16383),
                                      valid=s in valid)
                          for s in range(bm.SUBFRAMES))
        detections.append(bm.Detection(range_bin=index, doppler=rng.randrange(1024), tag=index,
                                       snapshots=snapshots))
    return detections


# ############################################################################
# Tie rules
# ############################################################################

def test_tie_rules_agree_on_small_lists():
    assert bm.tie_rule_errors() == []


def test_tie_rule_check_catches_a_wrong_tree():
    right = bm.argmax_tree

    # a tree that keeps the flag of an equal compare below a larger winner
    def wrong(entries):
        index, value, flag = right(entries)
        values = [entry[0] for entry in entries]
        return index, value, flag or len(set(values)) < len(values)

    bm.argmax_tree = wrong
    try:
        assert bm.tie_rule_errors() != []
    finally:
        bm.argmax_tree = right


def test_tie_rules_agree_on_detections():
    rng = random.Random(61)
    for lanes in (12, 15, 16):
        config = bm.Config(*(rng.getrandbits(16) for _ in range(4)))
        for detection in random_detections(rng, 18):
            magnitudes = bm.detection_magnitudes(detection, config)
            assert bm.reduce_cycles(magnitudes, lanes) == bm.tied_best(magnitudes)
            assert bm.tied_best(magnitudes)[:2] == bm.resolve(detection, config)


def test_argmax_tree_by_hand():
    assert bm.argmax_tree([(5, False), (7, False), (7, False)]) == (1, 7, True)
    assert bm.argmax_tree([(7, False), (7, False), (9, False)]) == (2, 9, False)
    assert bm.argmax_tree([(3, True), (2, False)]) == (0, 3, True)
    assert bm.argmax_tree([(0, False)] * 3) == (0, 0, True)
    assert bm.argmax_tree([(4, False)]) == (0, 4, False)


def test_excluded_lanes_follow_the_lane_steps():
    rng = random.Random(62)
    for lanes in (12, 15, 20):
        cycles = -(-bm.HYPOTHESES // lanes)
        config = bm.Config(*(rng.getrandbits(16) for _ in range(4)))
        for s in range(bm.SUBFRAMES):
            base = rng.getrandbits(16)
            values = bm.lane_accumulators(base, s, config, lanes, extent=cycles * lanes)
            assert sorted(values) == list(range(cycles * lanes))
            for h, value in values.items():
                assert value == (base - bm.model_phase(h, s, config) + 128) & bm.PHASE_MASK


# ############################################################################
# Words
# ############################################################################

def test_invalid_detection_is_tied():
    config = bm.configuration_beats(bm.Config(kd=0x1234, kf=0x0F0F, ka=0x3333, ka0=0x0101))
    words = bm.run_stream(config + bm.detection_beats(invalid_detection(9, 0x42)))
    assert words == [(0x5000_0009_4200_0000, False)]


def test_reports_keep_the_flag_clear():
    header = (bm.TYPE_DETECTION << 60 | 0x55, True, True)
    beats = (bm.detection_beats(invalid_detection(1, 1)) + [header]
             + bm.detection_beats(invalid_detection(2, 2)))
    words = [word for word, _ in bm.run_stream(beats)]
    assert [tie_bit(word) for word in words] == [1, 0, 1]
    assert words[1] >> bm.REPORT_BIT == 1


def test_flag_is_set_exactly_on_ties():
    rng = random.Random(63)
    config = bm.Config(*(rng.getrandbits(16) for _ in range(4)))
    beats = bm.configuration_beats(config)
    detections = random_detections(rng, 27)
    for detection in detections:
        beats += bm.detection_beats(detection)
    words = bm.run_stream(beats)
    assert len(words) == len(detections)
    flags = [tie_bit(word) for word, _ in words]
    for detection, flag in zip(detections, flags):
        magnitudes = bm.detection_magnitudes(detection, config)
        assert flag == int(magnitudes.count(max(magnitudes)) > 1)
    assert 0 < sum(flags) < len(flags)


def test_word_check_catches_a_wrong_flag():
    expected = [(0x1000_0001_0000_0000, False), (0x0000_0002_0000_0000, True)]
    wrong = [(expected[0][0] ^ 1 << bm.TIE_BIT, False), expected[1]]
    assert bm.word_mismatches(expected, wrong) == [(0, expected[0], wrong[0])]


# ############################################################################
# Bench cases
# ############################################################################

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
    for case in sorted(path.name for path in CASES_DIR.iterdir() if path.is_dir()):
        beats = split_segments(read_hex(CASES_DIR / case / "beats.hex"))
        results = split_segments(read_hex(CASES_DIR / case / "results.hex"))
        assert len(beats) == len(results)
        for segment_beats, segment_results in zip(beats, results):
            stream = [(value & bm.WORD_MASK, value >> 64 & 1, value >> 65 & 1) for value in segment_beats]
            expected = [(value & bm.WORD_MASK, bool(value >> 64 & 1)) for value in segment_results]
            assert bm.word_mismatches(expected, bm.run_stream(stream)) == []
            assert not any(tie_bit(word) and word >> bm.REPORT_BIT for word, _ in expected)


def test_cases_hold_ties_outside_the_workload():
    for case in sorted(path.name for path in CASES_DIR.iterdir() if path.is_dir()):
        flags = sum(tie_bit(value) for value in read_hex(CASES_DIR / case / "results.hex"))
        if case != "workload":
            assert flags > 0, case


def test_readme_lists_every_situation():
    import generate_cases
    readme = (CASES_DIR / "README.rst").read_text()
    for _, text in generate_cases.SITUATIONS:
        assert text in readme


# ############################################################################
# Main
# ############################################################################

def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = []
    for name, test in tests:
        try:
            test()
        except Exception:
            failed.append(name)
            traceback.print_exc()
        print(f"{'FAIL' if name in failed else 'pass'} {name}")
    print(f"{len(tests) - len(failed)} of {len(tests)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
