import cmath
import math
from dataclasses import dataclass, field

# SIZES
USERS = 64
SUBBANDS = 13
LAYERS = 2
BEAMS = 4
COEFFICIENTS = 8
PORTS = 32
BEAM_PAIRS = 32
GRID = 16
FULL_SCALE = 127
HEADER_TYPE = 0xA

# DATAPATH WIDTHS
CODE_BITS = 8
OVERLAP_PRODUCT_BITS = 17
CONJUGATE_PRODUCT_BITS = 17
TERM_BITS = 26
SUM_BITS = 31
POWER_BITS = 61
WEIGHT_ACCUMULATOR_BITS = 18
WEIGHT_BITS = 16

# REPORT KINDS
KIND_RANK1 = 0
KIND_RANK2 = 1
KIND_EARLY_LAST = 2
KIND_EARLY_FIRST = 3
KIND_BAD_TYPE = 4
KIND_RESERVED_BIT = 5
KIND_DUPLICATE_BEAM = 6
KIND_MISSING_LAST = 7
KIND_LAYER1_FIELD = 8
KIND_NAMES = (
    "good rank 1",
    "good rank 2",
    "truncated by early report_last",
    "truncated by early report_first",
    "malformed type",
    "malformed reserved bit",
    "malformed duplicate beam",
    "malformed missing report_last",
    "malformed rank-1 layer-1 field",
)

# QUERY STATUS
STATUS_VALID = 0
STATUS_STALE = 1
STATUS_NO_LAYER = 2
STATUS_BAD_SUBBAND = 3

# UNPACKER EVENTS
EVENT_START = "start"
EVENT_DONE = "done"
EVENT_TRUNCATED = "truncated"
EVENT_MALFORMED = "malformed"
EVENT_DISCARDED = "discarded"

MASK64 = (1 << 64) - 1


# WIDTH CHECKS

def signed_fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def require_signed(value, bits, name):
    if not signed_fits(value, bits):
        raise OverflowError(f"{name} = {value} does not fit in {bits} signed bits")
    return value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ROUNDING

def round_half_away(value):
    """Round a float to the nearest integer, halves away from zero.

    Only used for the overlap and phase tables, whose exact values are
    never halves. A fraction within 1e-6 of one half is refused, because a
    float cannot tell on which side of the half such a value lies.
    """
    magnitude = abs(value)
    if abs(magnitude - math.floor(magnitude) - 0.5) < 1e-6:
        raise ArithmeticError(f"{value} is too close to a half to round from a float")
    nearest = math.floor(magnitude + 0.5)
    return nearest if value >= 0 else -nearest


# DEQUANTIZER

def scaled_root_half(half_steps):
    """round(127 * 2^(-half_steps / 2)), halves away from zero, in integers.

    The result is the largest m with m - 1/2 <= 127 * 2^(-half_steps / 2),
    that is (2m - 1)^2 * 2^half_steps <= 4 * 127^2. Exact halves do occur:
    (w, s, c) = (5, 1, 0) and (6, 0, 0) both give 63.5, so 64. A float
    product 2^(-1/2) * 2^(-1/2) lands below 0.5 and would give 63.
    """
    magnitude = 0
    while ((2 * magnitude + 1) ** 2) << half_steps <= 4 * FULL_SCALE * FULL_SCALE:
        magnitude += 1
    return magnitude


# cos and sin signs of pi c / 4; an odd c has both parts of size 2^(-1/2)
PHASE_SIGNS = ((1, 0), (1, 1), (0, 1), (-1, 1), (-1, 0), (-1, -1), (0, -1), (1, -1))


def dequantize_fields(wideband, subband_amplitude, phase):
    if wideband == 0:
        return (0, 0)
    half_steps = (7 - wideband) + (1 - subband_amplitude) + (phase & 1)
    magnitude = scaled_root_half(half_steps)
    cos_sign, sin_sign = PHASE_SIGNS[phase]
    return (cos_sign * magnitude, sin_sign * magnitude)


def coefficient_code(wideband, subband_amplitude, phase):
    return (wideband << 4) | (subband_amplitude << 3) | phase


STRONGEST_CODE = coefficient_code(7, 1, 0)


def dequantize(code):
    """Dequantize a stored coefficient byte {1'b0, w[2:0], s, c[2:0]}.

    Bit 7 is always written as zero and is not looked at.
    """
    return dequantize_fields((code >> 4) & 7, (code >> 3) & 1, code & 7)


DEQUANTIZER_TABLE = tuple(dequantize(code) for code in range(128))


# BEAM OVERLAP

def _dimension_overlap(difference):
    total = sum(cmath.exp(2j * math.pi * n * difference / GRID) for n in range(4))
    value = FULL_SCALE * total / 4
    return (round_half_away(value.real), round_half_away(value.imag))


DIMENSION_TABLE = tuple(_dimension_overlap(difference) for difference in range(GRID))


def _overlap(difference1, difference2):
    first = DIMENSION_TABLE[difference1]
    second = DIMENSION_TABLE[difference2]
    product_re = first[0] * second[0] - first[1] * second[1]
    product_im = first[0] * second[1] + first[1] * second[0]
    require_signed(product_re, OVERLAP_PRODUCT_BITS, "P.re")
    require_signed(product_im, OVERLAP_PRODUCT_BITS, "P.im")
    overlap_re = require_signed((product_re + 64) >> 7, CODE_BITS, "G.re")
    overlap_im = require_signed((product_im + 64) >> 7, CODE_BITS, "G.im")
    return (overlap_re, overlap_im)


# OVERLAP_TABLE[d1][d2]; identical beams give (126, 0), which stands for an overlap of 1
OVERLAP_TABLE = tuple(tuple(_overlap(d1, d2) for d2 in range(GRID)) for d1 in range(GRID))


def beam_grid(beam_word):
    """Grid indices (m1, m2) of the four beams from bits [19:0] of a beam-index word."""
    q1 = beam_word & 3
    q2 = (beam_word >> 2) & 3
    grid = []
    for beam in range(BEAMS):
        index = (beam_word >> (4 * beam + 4)) & 15
        grid.append((4 * (index & 3) + q1, 4 * (index >> 2) + q2))
    return grid


def store_codes(store_word):
    return [(store_word >> (8 * k)) & 0xFF for k in range(COEFFICIENTS)]


# CORRELATION

def beam_pair_terms(codes_a, grid_a, codes_b, grid_b):
    """The 32 terms T = (conj(a) G) b in pair order j = {p, bA[1:0], bB[1:0]}."""
    terms = []
    for pair in range(BEAM_PAIRS):
        polarization = pair >> 4
        beam_a = (pair >> 2) & 3
        beam_b = pair & 3
        a = DEQUANTIZER_TABLE[codes_a[4 * polarization + beam_a] & 0x7F]
        b = DEQUANTIZER_TABLE[codes_b[4 * polarization + beam_b] & 0x7F]
        difference1 = (grid_b[beam_b][0] - grid_a[beam_a][0]) % GRID
        difference2 = (grid_b[beam_b][1] - grid_a[beam_a][1]) % GRID
        overlap = OVERLAP_TABLE[difference1][difference2]

        conjugate_re = a[0] * overlap[0] + a[1] * overlap[1]
        conjugate_im = a[0] * overlap[1] - a[1] * overlap[0]
        require_signed(conjugate_re, CONJUGATE_PRODUCT_BITS, "X.re")
        require_signed(conjugate_im, CONJUGATE_PRODUCT_BITS, "X.im")

        term_re = conjugate_re * b[0] - conjugate_im * b[1]
        term_im = conjugate_re * b[1] + conjugate_im * b[0]
        require_signed(term_re, TERM_BITS, "T.re")
        require_signed(term_im, TERM_BITS, "T.im")
        terms.append((term_re, term_im))
    return terms


def lane_sums(terms, lanes):
    """Running sum of each lane.

    Lane l takes pairs l, l + lanes, l + 2 lanes, ... in issue order. Its sum
    is loaded with its first term and added to in every later cycle. When 32
    is not a multiple of lanes, the lanes above 32 mod lanes get one pair
    fewer and hold their sum in the last issue cycle.
    """
    if not 1 <= lanes <= BEAM_PAIRS:
        raise ValueError(f"lanes = {lanes} is outside 1..{BEAM_PAIRS}")
    sums = []
    for lane in range(lanes):
        running = None
        for pair in range(lane, BEAM_PAIRS, lanes):
            term = terms[pair]
            if running is None:
                running = term
            else:
                running = (running[0] + term[0], running[1] + term[1])
            require_signed(running[0], SUM_BITS, f"lane {lane} sum.re")
            require_signed(running[1], SUM_BITS, f"lane {lane} sum.im")
        sums.append(running)
    return sums


def combine_lanes(sums):
    total_re = 0
    total_im = 0
    for lane_re, lane_im in sums:
        total_re += lane_re
        total_im += lane_im
        require_signed(total_re, SUM_BITS, "S.re")
        require_signed(total_im, SUM_BITS, "S.im")
    return (total_re, total_im)


def correlation(codes_a, grid_a, codes_b, grid_b, lanes=3):
    terms = beam_pair_terms(codes_a, grid_a, codes_b, grid_b)
    total = combine_lanes(lane_sums(terms, lanes))
    plain = (sum(term[0] for term in terms), sum(term[1] for term in terms))
    if total != plain:
        raise ArithmeticError(f"lane split {total} differs from the plain sum {plain}")
    return total


# RESULT

def power(total):
    value = total[0] * total[0] + total[1] * total[1]
    if value >> POWER_BITS:
        raise OverflowError(f"power {value} needs more than {POWER_BITS} bits")
    return value


def power_two_stage(total, split=16):
    """Magnitude square in two pipeline stages, as a reference for any split.

    Each part x = h 2^split + l, with l unsigned below 2^split and h signed.
    Stage 1 forms h^2, h l and l^2 of both parts. Stage 2 adds them as
    (h_re^2 + h_im^2) 2^(2 split) + (h_re l_re + h_im l_im) 2^(split + 1)
    + l_re^2 + l_im^2. The result equals power() for every split.
    """
    mask = (1 << split) - 1
    partials = []
    for part in total:
        high = part >> split
        low = part & mask
        partials.append((high * high, high * low, low * low))
    high_sum = partials[0][0] + partials[1][0]
    cross_sum = partials[0][1] + partials[1][1]
    low_sum = partials[0][2] + partials[1][2]
    return (high_sum << (2 * split)) + (cross_sum << (split + 1)) + low_sum


def format_power(value):
    """Mantissa and exponent: exponent 0 below 2^16, else floor(log2 M) - 15, truncating."""
    if value < 1 << 16:
        return value, 0
    exponent = value.bit_length() - 16
    return value >> exponent, exponent


def result_word(status, power_value, tag):
    if status == STATUS_VALID:
        mantissa, exponent = format_power(power_value)
    else:
        mantissa, exponent = 0, 0
    return mantissa | (exponent << 16) | (status << 22) | ((tag & 0xFF) << 24)


def decode_result(word):
    return {
        "mantissa": word & 0xFFFF,
        "exponent": (word >> 16) & 0x3F,
        "status": (word >> 22) & 3,
        "tag": (word >> 24) & 0xFF,
    }


# QUERY

def query_word(user_a, layer_a, user_b, layer_b, subband, tag=0, ignored=0):
    return (user_a
            | (layer_a << 6)
            | (user_b << 7)
            | (layer_b << 13)
            | (subband << 14)
            | ((ignored & 0x3F) << 18)
            | ((tag & 0xFF) << 24))


def decode_query(word):
    return {
        "user_a": word & 63,
        "layer_a": (word >> 6) & 1,
        "user_b": (word >> 7) & 63,
        "layer_b": (word >> 13) & 1,
        "subband": (word >> 14) & 15,
        "tag": (word >> 24) & 0xFF,
    }


def query_status(subband, user_a, layer_a, user_b, layer_b):
    """Status from the decode cycle, highest first: 3, 1, 2, 0.

    user_a and user_b are UserView objects (or anything with valid,
    updating and rank2). Status 3 is given whatever the users' state.
    """
    if subband >= SUBBANDS:
        return STATUS_BAD_SUBBAND
    if not user_a.valid or user_a.updating or not user_b.valid or user_b.updating:
        return STATUS_STALE
    if (layer_a and not user_a.rank2) or (layer_b and not user_b.rank2):
        return STATUS_NO_LAYER
    return STATUS_VALID


@dataclass
class UserView:
    valid: bool
    updating: bool
    rank2: bool
    beam_words: list
    store_words: list


def evaluate_query(word, view_a, view_b, lanes=3):
    """Result word of a query, given the two users' current tables."""
    query = decode_query(word)
    status = query_status(query["subband"], view_a, query["layer_a"], view_b, query["layer_b"])
    power_value = 0
    if status == STATUS_VALID:
        layer_a = query["layer_a"]
        layer_b = query["layer_b"]
        subband = query["subband"]
        codes_a = store_codes(view_a.store_words[layer_a][subband])
        codes_b = store_codes(view_b.store_words[layer_b][subband])
        grid_a = beam_grid(view_a.beam_words[layer_a])
        grid_b = beam_grid(view_b.beam_words[layer_b])
        power_value = power(correlation(codes_a, grid_a, codes_b, grid_b, lanes))
    return result_word(status, power_value, query["tag"])


# PORT WEIGHTS

PHASE_TABLE = tuple(
    (round_half_away(FULL_SCALE * math.cos(2 * math.pi * k / GRID)),
     round_half_away(FULL_SCALE * math.sin(2 * math.pi * k / GRID)))
    for k in range(GRID))


def port_weight(codes, grid, port):
    """Weight of port 16 p + 4 i1 + i2; the output is the accumulator shifted right by 2 (floor)."""
    polarization = port >> 4
    index1 = (port >> 2) & 3
    index2 = port & 3
    accumulator_re = 0
    accumulator_im = 0
    for beam in range(BEAMS):
        coefficient = DEQUANTIZER_TABLE[codes[4 * polarization + beam] & 0x7F]
        phase = PHASE_TABLE[(index1 * grid[beam][0] + index2 * grid[beam][1]) % GRID]
        accumulator_re += coefficient[0] * phase[0] - coefficient[1] * phase[1]
        accumulator_im += coefficient[0] * phase[1] + coefficient[1] * phase[0]
        require_signed(accumulator_re, WEIGHT_ACCUMULATOR_BITS, "W.re accumulator")
        require_signed(accumulator_im, WEIGHT_ACCUMULATOR_BITS, "W.im accumulator")
    weight_re = require_signed(accumulator_re >> 2, WEIGHT_BITS, "W.re")
    weight_im = require_signed(accumulator_im >> 2, WEIGHT_BITS, "W.im")
    return (weight_re, weight_im)


def weight_word(user, layer, subband, port, weight):
    return (to_unsigned(weight[0], 16)
            | (to_unsigned(weight[1], 16) << 16)
            | (port << 32)
            | (subband << 37)
            | (layer << 41)
            | (user << 42))


def user_weight_words(user, view):
    """Every weight word of a user in the order layer, subband, port."""
    words = []
    for layer in range(2 if view.rank2 else 1):
        grid = beam_grid(view.beam_words[layer])
        for subband in range(SUBBANDS):
            codes = store_codes(view.store_words[layer][subband])
            for port in range(PORTS):
                words.append(weight_word(user, layer, subband, port, port_weight(codes, grid, port)))
    return words


# REPORT FIELDS AND PACKING

@dataclass
class Report:
    """Field values of one report; layer-1 lists are ignored for rank 1."""
    user: int
    rank: int
    q1: int
    q2: int
    beams: list                     # four (n1, n2)
    strongest: list                 # per layer
    wideband: list                  # [layer][k]
    subband_amplitude: list         # [layer][subband][k]
    phase: list                     # [layer][subband][k]
    type_field: int = HEADER_TYPE
    extra_layer1: dict = field(default_factory=dict)   # subband -> raw bits [63:32] of a rank-1 report


def header_word(report):
    return report.user | ((report.rank - 1) << 8) | (report.type_field << 60)


def beam_fields(report):
    value = report.q1 | (report.q2 << 2)
    for beam, (n1, n2) in enumerate(report.beams):
        value |= ((n2 << 2) | n1) << (4 * beam + 4)
    return value


def wideband_word0(report):
    value = beam_fields(report) | (report.strongest[0] << 20)
    for k in range(COEFFICIENTS):
        value |= report.wideband[0][k] << (3 * k + 23)
    return value


def wideband_word1(report):
    value = report.strongest[1]
    for k in range(COEFFICIENTS):
        value |= report.wideband[1][k] << (3 * k + 3)
    return value


def subband_half(report, layer, subband):
    value = 0
    for k in range(COEFFICIENTS):
        nibble = (report.subband_amplitude[layer][subband][k] << 3) | report.phase[layer][subband][k]
        value |= nibble << (4 * k)
    return value


def subband_word(report, subband):
    value = subband_half(report, 0, subband)
    if report.rank == 2:
        value |= subband_half(report, 1, subband) << 32
    else:
        value |= report.extra_layer1.get(subband, 0) << 32
    return value


def pack_report(report):
    """Words of a report as (first, last, data)."""
    data = [header_word(report), wideband_word0(report)]
    if report.rank == 2:
        data.append(wideband_word1(report))
    data.extend(subband_word(report, subband) for subband in range(SUBBANDS))
    return [(index == 0, index == len(data) - 1, value) for index, value in enumerate(data)]


def expected_beam_word(report, layer):
    value = beam_fields(report) | (report.strongest[layer] << 20)
    for k in range(COEFFICIENTS):
        value |= report.wideband[layer][k] << (3 * k + 23)
    return value


def expected_store_word(report, layer, subband):
    value = 0
    for k in range(COEFFICIENTS):
        if k == report.strongest[layer]:
            code = STRONGEST_CODE
        else:
            code = coefficient_code(report.wideband[layer][k],
                                    report.subband_amplitude[layer][subband][k],
                                    report.phase[layer][subband][k])
        value |= code << (8 * k)
    return value


# REPORT UNPACKER

HEADER_RESERVED = MASK64 & ~(0x3F | (1 << 8) | (0xF << 60))
WIDEBAND0_RESERVED = MASK64 & ~((1 << 47) - 1)
WIDEBAND1_RESERVED = MASK64 & ~((1 << 27) - 1)


@dataclass
class _ReportInProgress:
    user: int
    rank2: bool
    length: int
    position: int = 0
    malformed: bool = False
    wideband0: int = 0
    wideband1: int = 0


class Unpacker:
    """Word-level model of the report unpacker: framing, error rules and table writes.

    Rules beyond the specification's text:

    * A report runs from its report_first word to the first of: a word
      with report_last, the word before the next report_first, or its last
      subband word (position 14 for rank 1, 15 for rank 2). Every word in
      that span belongs to the report and is never counted as discarded.
    * A malformed field (type, reserved bit, duplicate beam, rank-1 layer-1
      field) marks the report but does not end it. The report is consumed
      to its end as above, so the length always comes from the rank bit,
      even when the type is wrong.
    * Every bad report names the user in its header bits [5:0], leaves it
      invalid, and raises one error event. A report that is both malformed
      and truncated counts as malformed, since the malformed field is seen
      first.
    * A header carrying report_last as well is a one-word truncated report.
    * When the last subband word lacks report_last, that word still belongs
      to the report, which ends as malformed. The unpacker is then idle and
      discards and counts every word without report_first, report_last
      words included.
    * An early report_first ends the open report as truncated and starts the
      next report. Nothing is discarded.
    * Words are written as they arrive, also for a report that later fails.
      They are never read, because the user is left invalid.
    """

    def __init__(self):
        self.beam_table = {}
        self.store = {}
        self.valid = [False] * USERS
        self.updating = [False] * USERS
        self.rank2 = [False] * USERS
        self.events = []
        self._report = None

    def push(self, first, last, data):
        if first:
            if self._report is not None:
                self._end(EVENT_TRUNCATED)
            self._start(data)
            if last:
                self._end(EVENT_TRUNCATED)
            return

        if self._report is None:
            self.events.append((EVENT_DISCARDED, None))
            return

        report = self._report
        report.position += 1
        self._parse(report, data)

        if report.position == report.length - 1:
            self._end(EVENT_DONE if last else EVENT_MALFORMED)
        elif last:
            self._end(EVENT_TRUNCATED)

    def push_words(self, words):
        for first, last, data in words:
            self.push(first, last, data)

    def view(self, user):
        layers = range(2 if self.rank2[user] else 1)
        return UserView(
            valid=self.valid[user],
            updating=self.updating[user],
            rank2=self.rank2[user],
            beam_words=[self.beam_table.get((user, layer)) for layer in range(LAYERS)],
            store_words=[[self.store.get((user, layer, subband)) if layer in layers else None
                          for subband in range(SUBBANDS)]
                         for layer in range(LAYERS)],
        )

    def _start(self, data):
        user = data & 0x3F
        rank2 = bool((data >> 8) & 1)
        report = _ReportInProgress(user=user, rank2=rank2, length=16 if rank2 else 15)
        if (data >> 60) != HEADER_TYPE or data & HEADER_RESERVED:
            report.malformed = True
        self._report = report
        self.valid[user] = False
        self.updating[user] = True
        self.rank2[user] = rank2
        self.events.append((EVENT_START, user))

    def _parse(self, report, data):
        user = report.user
        if report.position == 1:
            self._parse_wideband0(report, data)
            return
        if report.position == 2 and report.rank2:
            self._parse_wideband1(report, data)
            return

        subband = report.position - (3 if report.rank2 else 2)
        if not report.rank2 and data >> 32:
            report.malformed = True
        for layer in range(2 if report.rank2 else 1):
            self.store[(user, layer, subband)] = self._store_word(report, layer, (data >> (32 * layer)) & 0xFFFFFFFF)

    def _parse_wideband0(self, report, data):
        if data & WIDEBAND0_RESERVED:
            report.malformed = True
        indices = [(data >> (4 * beam + 4)) & 15 for beam in range(BEAMS)]
        if len(set(indices)) != BEAMS:
            report.malformed = True
        report.wideband0 = data
        self.beam_table[(report.user, 0)] = data & ((1 << 47) - 1)

    def _parse_wideband1(self, report, data):
        if data & WIDEBAND1_RESERVED:
            report.malformed = True
        report.wideband1 = data
        self.beam_table[(report.user, 1)] = (report.wideband0 & 0xFFFFF) | ((data & ((1 << 27) - 1)) << 20)

    def _store_word(self, report, layer, half):
        if layer == 0:
            strongest = (report.wideband0 >> 20) & 7
            amplitudes = report.wideband0 >> 23
        else:
            strongest = report.wideband1 & 7
            amplitudes = report.wideband1 >> 3
        value = 0
        for k in range(COEFFICIENTS):
            if k == strongest:
                code = STRONGEST_CODE
            else:
                nibble = (half >> (4 * k)) & 15
                code = (((amplitudes >> (3 * k)) & 7) << 4) | nibble
            value |= code << (8 * k)
        return value

    def _end(self, outcome):
        report = self._report
        if report.malformed:
            outcome = EVENT_MALFORMED
        self.valid[report.user] = outcome == EVENT_DONE
        self.updating[report.user] = False
        self.events.append((outcome, report.user))
        self._report = None
