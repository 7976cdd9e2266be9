# ############################################################################
# bulldog_model.py
# Bit-exact reference model of Bulldog-VAR
# ############################################################################

import math
from dataclasses import dataclass, field

# ############################################################################
# Constants
# ############################################################################

PHASE_BITS     = 16
PHASE_MODULUS  = 1 << PHASE_BITS
PHASE_MASK     = PHASE_MODULUS - 1
SAMPLE_BITS    = 15
CORDIC_BITS    = 20
PSI_BITS       = 10
SUBFRAMES      = 8
FOLDS          = 16
STEPS          = 64
HYPOTHESES     = FOLDS * STEPS
TABLE_SIZE     = 256
PHASOR_SCALE   = 127
DEFAULT_FRAME  = 256
WORD_MASK      = (1 << 64) - 1
TIE_BIT        = 60
FIRST_BIT      = 62
REPORT_BIT     = 63
GROUP_LANES    = 4

ATAN_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)

TYPE_DETECTION     = 0x1
TYPE_CONFIGURATION = 0x2

REPORT_SHORT   = 1
REPORT_LONG    = 2
REPORT_UNKNOWN = 3
REPORT_CUT     = 4

PACKET_BEATS = {TYPE_DETECTION: 5, TYPE_CONFIGURATION: 2}


# ############################################################################
# Field helpers
# ############################################################################

def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def fits_signed(value, width):
    return -(1 << (width - 1)) <= value < (1 << (width - 1))


# ############################################################################
# Configuration and snapshots
# ############################################################################

@dataclass(frozen=True)
class Config:
    kd:          int = 0
    kf:          int = 0
    ka:          int = 0
    ka0:         int = 0
    frame_count: int = DEFAULT_FRAME


@dataclass(frozen=True)
class Snapshot:
    i:         int
    q:         int
    valid:     bool = True
    saturated: bool = False

    def word(self):
        assert fits_signed(self.i, SAMPLE_BITS) and fits_signed(self.q, SAMPLE_BITS)
        mask = (1 << SAMPLE_BITS) - 1
        return ((self.i & mask)
                | (self.q & mask) << 15
                | int(self.valid) << 30
                | int(self.saturated) << 31)

    @staticmethod
    def from_word(word):
        return Snapshot(i=signed(bits(word, 14, 0), SAMPLE_BITS),
                        q=signed(bits(word, 29, 15), SAMPLE_BITS),
                        valid=bool(bits(word, 30, 30)),
                        saturated=bool(bits(word, 31, 31)))


@dataclass(frozen=True)
class Detection:
    range_bin: int
    doppler:   int
    tag:       int
    snapshots: tuple = field(default_factory=tuple)


# ############################################################################
# Snapshot phase
# ############################################################################

def cordic_phase(i, q, table=ATAN_TABLE):
    assert fits_signed(i, SAMPLE_BITS) and fits_signed(q, SAMPLE_BITS)

    # pre-rotation
    if i < 0:
        x, y, z = -i, -q, 32768
    else:
        x, y, z = i, q, 0

    # guard bits
    x *= 4
    y *= 4

    # vectoring
    for step, angle in enumerate(table):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
        z &= PHASE_MASK
        assert fits_signed(x, CORDIC_BITS) and fits_signed(y, CORDIC_BITS)

    # rounding
    return ((z + 32) >> 6) % (1 << PSI_BITS)


# ############################################################################
# Phases and residual
# ############################################################################

def base_phase(psi, subframe, doppler, config):
    return (64 * psi
            - subframe * doppler * config.kd
            - subframe * subframe * config.ka0) & PHASE_MASK


def model_phase(hypothesis, subframe, config):
    fold, step = divmod(hypothesis, STEPS)
    return (subframe * fold * config.kf
            + subframe * subframe * step * config.ka) & PHASE_MASK


def residual_index(base, model):
    return ((base - model + 128) & PHASE_MASK) >> 8


# ############################################################################
# Phasor table
# ############################################################################

def _rounded(value):
    return math.floor(PHASOR_SCALE * value + 0.5)


def build_phasor_table():
    cosine = tuple(_rounded(math.cos(2 * math.pi * r / TABLE_SIZE)) for r in range(TABLE_SIZE))
    sine   = tuple(_rounded(math.sin(2 * math.pi * r / TABLE_SIZE)) for r in range(TABLE_SIZE))
    return cosine, sine


def quarter_wave_errors(cosine, sine):
    quarter = TABLE_SIZE // 4
    errors = []
    for r in range(TABLE_SIZE):
        folded_cos, folded_sin = quarter_wave(r, cosine[:quarter + 1])
        if (cosine[r], sine[r]) != (folded_cos, folded_sin):
            errors.append(r)
    return errors


def quarter_wave(index, cosine_quarter):
    # fold onto the first quadrant, where sin(r) = cos(64 - r)
    quarter = TABLE_SIZE // 4
    quadrant, offset = divmod(index % TABLE_SIZE, quarter)
    low  = cosine_quarter[offset]
    high = cosine_quarter[quarter - offset]
    if quadrant == 0:
        return low, high
    if quadrant == 1:
        return -high, low
    if quadrant == 2:
        return -low, -high
    return high, -low


COSINE, SINE = build_phasor_table()
assert quarter_wave_errors(COSINE, SINE) == []
assert max(map(abs, COSINE + SINE)) == PHASOR_SCALE


def phasor(index, valid):
    if not valid:
        return 0, 0
    return COSINE[index], SINE[index]


# ############################################################################
# Scoring
# ############################################################################

def magnitude(total_i, total_q):
    high = max(abs(total_i), abs(total_q))
    low  = min(abs(total_i), abs(total_q))
    return high + low // 2


def detection_bases(detection, config):
    psis = [cordic_phase(snapshot.i, snapshot.q) for snapshot in detection.snapshots]
    return [base_phase(psi, s, detection.doppler, config) for s, psi in enumerate(psis)]


def hypothesis_sums(bases, valids, config):
    sums_i = [0] * HYPOTHESES
    sums_q = [0] * HYPOTHESES
    for s in range(SUBFRAMES):
        if not valids[s]:
            continue
        for h in range(HYPOTHESES):
            r = residual_index(bases[s], model_phase(h, s, config))
            sums_i[h] += COSINE[r]
            sums_q[h] += SINE[r]
    return sums_i, sums_q


def best_hypothesis(bases, valids, config):
    sums_i, sums_q = hypothesis_sums(bases, valids, config)
    best, best_magnitude = 0, -1
    for h in range(HYPOTHESES):
        value = magnitude(sums_i[h], sums_q[h])
        if value > best_magnitude:
            best, best_magnitude = h, value
    return best, best_magnitude


def resolve(detection, config):
    valids = [snapshot.valid for snapshot in detection.snapshots]
    return best_hypothesis(detection_bases(detection, config), valids, config)


def hypothesis_magnitudes(bases, valids, config):
    sums_i, sums_q = hypothesis_sums(bases, valids, config)
    return [magnitude(i, q) for i, q in zip(sums_i, sums_q)]


def tied_best(magnitudes):
    """Lowest hypothesis of the largest magnitude, that magnitude and the tie flag.

    The flag is set when at least one other hypothesis reaches the same
    magnitude.
    """
    value = max(magnitudes)
    return magnitudes.index(value), value, magnitudes.count(value) > 1


def detection_magnitudes(detection, config):
    valids = [snapshot.valid for snapshot in detection.snapshots]
    return hypothesis_magnitudes(detection_bases(detection, config), valids, config)


def resolve_flagged(detection, config):
    return tied_best(detection_magnitudes(detection, config))


# ############################################################################
# Reduction order
# ############################################################################

def argmax_tree(entries):
    """(index, magnitude, flag) of a balanced tree of pairwise compares.

    entries are (magnitude, flag) pairs, padded with (0, False) leaves to a
    power of two. The upper input of a compare wins only when strictly
    greater. A compare of equal magnitudes sets the flag, otherwise the
    winner's flag passes on.
    """
    leaves = 1 << (len(entries) - 1).bit_length()
    nodes = [(index, value, flag) for index, (value, flag) in enumerate(entries)]
    nodes += [(None, 0, False)] * (leaves - len(entries))
    while len(nodes) > 1:
        merged = []
        for lower, upper in zip(nodes[0::2], nodes[1::2]):
            if upper[1] > lower[1]:
                merged.append(upper)
            elif upper[1] == lower[1]:
                merged.append((lower[0], lower[1], True))
            else:
                merged.append(lower)
        nodes = merged
    return nodes[0]


def reduce_cycles(magnitudes, lanes, trace=None):
    """Best hypothesis, magnitude and tie flag in the reduction's order.

    Each cycle's lanes go to groups of GROUP_LANES and the groups to one
    candidate, which the running best takes when strictly larger, flags
    when equal and ignores when smaller. Lanes past the last hypothesis
    carry magnitude 0. With trace, each cycle appends (cycle, candidate,
    candidate magnitude, candidate flag, best magnitude, best flag), the
    best as it stands after that cycle.
    """
    count = len(magnitudes)
    cycles = -(-count // lanes)
    best = best_magnitude = best_flag = None
    for k in range(cycles):
        first = lanes * k
        values = [magnitudes[first + lane] if first + lane < count else 0 for lane in range(lanes)]
        groups = [argmax_tree([(value, False) for value in values[start:start + GROUP_LANES]])
                  for start in range(0, lanes, GROUP_LANES)]
        group, value, flag = argmax_tree([(value, flag) for _, value, flag in groups])
        candidate = first + GROUP_LANES * group + groups[group][0]
        if k == 0 or value > best_magnitude:
            best, best_magnitude, best_flag = candidate, value, flag
        elif value == best_magnitude:
            best_flag = True
        if trace is not None:
            trace.append((k, candidate, value, flag, best_magnitude, best_flag))
    return best, best_magnitude, best_flag


def tie_rule_errors(values=(0, 1, 2), count=7):
    """Magnitude lists of a few hypotheses where the two tie rules disagree."""
    errors = []
    for lanes in (3, 5, 6, 9):
        for number in range(len(values) ** count):
            magnitudes = []
            for _ in range(count):
                number, digit = divmod(number, len(values))
                magnitudes.append(values[digit])
            if reduce_cycles(magnitudes, lanes) != tied_best(magnitudes):
                errors.append((lanes, magnitudes))
    return errors


assert tie_rule_errors() == []


# ############################################################################
# Tile lane decomposition
# ############################################################################

def lane_constants(subframe, config, lanes):
    square = (subframe * subframe * config.ka) & PHASE_MASK
    normal = (lanes * square) & PHASE_MASK
    wrap   = ((lanes - STEPS) * square + subframe * config.kf) & PHASE_MASK
    offsets = [(lane * square) & PHASE_MASK for lane in range(lanes)]
    return normal, wrap, offsets


def lane_accumulators(base, subframe, config, lanes, extent=HYPOTHESES):
    """Return {h: accumulator} as the tile lanes step through one detection.

    With an extent past HYPOTHESES the lanes that the last cycle excludes
    are returned as well.
    """
    normal, wrap, offsets = lane_constants(subframe, config, lanes)
    cycles = -(-HYPOTHESES // lanes)
    values = {}
    for lane in range(lanes):
        accumulator = (base + 128 - offsets[lane]) & PHASE_MASK
        step = lane
        for k in range(cycles):
            h = lanes * k + lane
            if h < extent:
                values[h] = accumulator
            if step + lanes >= STEPS:
                accumulator = (accumulator - wrap) & PHASE_MASK
                step += lanes - STEPS
            else:
                accumulator = (accumulator - normal) & PHASE_MASK
                step += lanes
    return values


def best_hypothesis_lanes(bases, valids, config, lanes):
    """Score by lanes and cycles in hardware order, with a strict running best."""
    accumulators = [lane_accumulators(bases[s], s, config, lanes) for s in range(SUBFRAMES)]
    cycles = -(-HYPOTHESES // lanes)
    best, best_magnitude = 0, -1
    for k in range(cycles):
        for lane in range(lanes):
            h = lanes * k + lane
            if h >= HYPOTHESES:
                continue
            total_i = total_q = 0
            for tile in range(SUBFRAMES // 2):
                lane_i = lane_q = 0
                for s in (2 * tile, 2 * tile + 1):
                    c, q = phasor(accumulators[s][h] >> 8, valids[s])
                    lane_i += c
                    lane_q += q
                assert fits_signed(lane_i, 9) and fits_signed(lane_q, 9)
                total_i += lane_i
                total_q += lane_q
            assert fits_signed(total_i, 11) and fits_signed(total_q, 11)
            value = magnitude(total_i, total_q)
            if value > best_magnitude:
                best, best_magnitude = h, value
    return best, best_magnitude


# ############################################################################
# Planted targets
# ############################################################################

# The magnitude max + min/2 peaks where min = max/2, so a target whose common
# phase lies there (TARGET_OFFSET) stands out best against its near aliases.
TARGET_OFFSET = 4836


def target_phase(hypothesis, subframe, doppler, config, offset=TARGET_OFFSET):
    return (offset
            + model_phase(hypothesis, subframe, config)
            + subframe * doppler * config.kd
            + subframe * subframe * config.ka0) & PHASE_MASK


def target_snapshot(hypothesis, subframe, doppler, config, amplitude,
                    valid=True, saturated=False, noise=(0, 0), offset=TARGET_OFFSET):
    """Snapshot whose base phase lands on the model phase of hypothesis plus offset."""
    phase = target_phase(hypothesis, subframe, doppler, config, offset)
    angle = 2 * math.pi * phase / PHASE_MODULUS
    limit = 1 << (SAMPLE_BITS - 1)
    i = round(amplitude * math.cos(angle)) + noise[0]
    q = round(amplitude * math.sin(angle)) + noise[1]
    return Snapshot(i=max(-limit, min(limit - 1, i)),
                    q=max(-limit, min(limit - 1, q)),
                    valid=valid,
                    saturated=saturated)


# ############################################################################
# Packets
# ############################################################################

def detection_beats(detection):
    header = (TYPE_DETECTION << 60
              | (detection.range_bin & 0x3FF)
              | (detection.doppler & 0x3FF) << 10
              | (detection.tag & 0xFF) << 20)
    beats = [(header, False, True)]
    for pair in range(SUBFRAMES // 2):
        low  = detection.snapshots[2 * pair].word()
        high = detection.snapshots[2 * pair + 1].word()
        beats.append((low | high << 32, pair == SUBFRAMES // 2 - 1, False))
    return beats


def configuration_beats(config):
    assert 1 <= config.frame_count <= DEFAULT_FRAME
    header = TYPE_CONFIGURATION << 60 | (config.frame_count - 1)
    constants = (config.kd & PHASE_MASK
                 | (config.kf & PHASE_MASK) << 16
                 | (config.ka & PHASE_MASK) << 32
                 | (config.ka0 & PHASE_MASK) << 48)
    return [(header, False, True), (constants, True, False)]


def result_word(detection, hypothesis, value, tie=False):
    saturated = sum(int(snapshot.saturated) << s for s, snapshot in enumerate(detection.snapshots))
    return (hypothesis
            | value << 10
            | detection.tag << 24
            | detection.range_bin << 32
            | detection.doppler << 42
            | saturated << 52
            | int(tie) << TIE_BIT)


def report_word(code, header):
    return (1 << REPORT_BIT
            | code
            | bits(header, 63, 60) << 4
            | bits(header, 27, 20) << 24
            | bits(header, 9, 0) << 32
            | bits(header, 19, 10) << 42)


# ############################################################################
# Stream
# ############################################################################

class Core:
    """Ingest, scoring and frame count of one core between resets."""

    def __init__(self):
        self.config   = Config()
        self.position = 0
        self.header   = None
        self.body     = []
        self.beats    = 0
        self.words    = []

    def emit(self, word, counted):
        if not counted:
            self.words.append((word, False))
            return
        first = self.position == 0
        self.position += 1
        last = self.position == self.config.frame_count
        if last:
            self.position = 0
        self.words.append((word | int(first) << FIRST_BIT, last))

    def close(self, code):
        header = self.header
        kind = bits(header, 63, 60)
        self.header = None
        if code:
            self.emit(report_word(code, header), kind == TYPE_DETECTION)
            return
        if kind == TYPE_DETECTION:
            snapshots = []
            for beat in self.body:
                snapshots.append(Snapshot.from_word(beat & 0xFFFFFFFF))
                snapshots.append(Snapshot.from_word(beat >> 32))
            detection = Detection(range_bin=bits(header, 9, 0),
                                  doppler=bits(header, 19, 10),
                                  tag=bits(header, 27, 20),
                                  snapshots=tuple(snapshots))
            hypothesis, value, tie = self.score(detection)
            self.emit(result_word(detection, hypothesis, value, tie), True)
        else:
            constants = self.body[0]
            self.config = Config(kd=bits(constants, 15, 0),
                                 kf=bits(constants, 31, 16),
                                 ka=bits(constants, 47, 32),
                                 ka0=bits(constants, 63, 48),
                                 frame_count=bits(header, 7, 0) + 1)
            self.position = 0

    def score(self, detection):
        return resolve_flagged(detection, self.config)

    def take(self, tdata, tlast, tuser):
        tdata &= WORD_MASK

        # header or discard
        if tuser:
            if self.header is not None:
                self.close(REPORT_CUT)
            self.header = tdata
            self.body = []
            self.beats = 1
        elif self.header is None:
            return
        else:
            self.beats += 1
            expected = PACKET_BEATS.get(bits(self.header, 63, 60))
            if expected is not None and self.beats <= expected:
                self.body.append(tdata)

        # packet end
        if tlast:
            expected = PACKET_BEATS.get(bits(self.header, 63, 60))
            if expected is None:
                self.close(REPORT_UNKNOWN)
            elif self.beats < expected:
                self.close(REPORT_SHORT)
            elif self.beats > expected:
                self.close(REPORT_LONG)
            else:
                self.close(0)


def run_stream(beats):
    """Words (tdata, tlast) for beats (tdata, tlast, tuser) taken after a core reset."""
    core = Core()
    for tdata, tlast, tuser in beats:
        core.take(tdata, bool(tlast), bool(tuser))
    return core.words


# ############################################################################
# Comparison
# ############################################################################

def word_mismatches(expected, actual):
    """List of (index, expected, actual) where two word lists differ."""
    mismatches = []
    for index in range(max(len(expected), len(actual))):
        want = expected[index] if index < len(expected) else None
        got  = actual[index] if index < len(actual) else None
        if want != got:
            mismatches.append((index, want, got))
    return mismatches
