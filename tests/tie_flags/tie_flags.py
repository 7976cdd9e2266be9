# ============================================================================
# tie_flags.py
# Tie flags in the expected words of the bench cases
# ============================================================================

import re
import sys
from pathlib import Path

END_BIT = 67
SEGMENT_BIT = 66
REPORT_BIT = 63
TIE_BIT = 60
HEX_DIGITS = 17

# Cases of model/generate_cases.py and whether it places tie detections in
# them. The workload holds a single tie by chance, so it needs none.
CASES = {
    "workload":     False,
    "random":       True,
    "malformed":    True,
    "full":         True,
    "reset_core":   True,
    "reset_fab":    True,
    "reset_both":   True,
    "reset_packet": True,
}

root = Path(__file__).resolve().parents[2]
cases = Path(sys.argv[1]) if len(sys.argv) > 1 else root / "tests" / "cases"
errors = []


def read_words(name):
    path = cases / name / "results.hex"
    if not path.is_file():
        errors.append(f"{name}: missing {path}")
        return None
    words = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if ended:
            errors.append(f"{name}: line {number} follows the end line")
            return None
        value = int(line, 16) if re.fullmatch(f"[0-9a-fA-F]{{{HEX_DIGITS}}}", line) else -1
        if value < 0 or (value >> END_BIT and value != 1 << END_BIT):
            errors.append(f"{name}: line {number} cannot be parsed: {line!r}")
            return None
        if value == 1 << END_BIT:
            ended = True
        else:
            words.append(value)
    if not ended:
        errors.append(f"{name}: no end line in {path}")
        return None
    return words


# ============================================================================
# Count per case
# ============================================================================

for folder in sorted(path for path in cases.glob("*") if path.is_dir()):
    if folder.name not in CASES:
        errors.append(f"{folder.name}: case not known to this check")

print(f"{'case':<14}{'segments':>9}{'words':>7}{'reports':>9}{'bit 60':>8}  designed ties")
for name, designed in CASES.items():
    words = read_words(name)
    if words is None:
        print(f"{name:<14}{'-':>9}{'-':>7}{'-':>9}{'-':>8}  {'yes' if designed else 'no'}")
        continue
    segments = sum(word >> SEGMENT_BIT & 1 for word in words)
    reports = [index for index, word in enumerate(words) if word >> REPORT_BIT & 1]
    flagged = [index for index, word in enumerate(words) if word >> TIE_BIT & 1]
    print(f"{name:<14}{segments:>9}{len(words):>7}{len(reports):>9}{len(flagged):>8}  {'yes' if designed else 'no'}")

    for index in sorted(set(reports) & set(flagged)):
        errors.append(f"{name}: report word {index} has bit 60 set")
    if designed and not flagged:
        errors.append(f"{name}: holds tie detections but no word has bit 60 set")

for error in errors:
    print(f"tie flags: {error}")
print(f"tie flags: {'FAIL' if errors else 'PASS'}")
sys.exit(1 if errors else 0)
