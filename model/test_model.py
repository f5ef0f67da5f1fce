import cmath
import math
import random
import sys
import tempfile
from pathlib import Path

import numpy

import csi_model as model
import gen_vectors

REPOSITORY = Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


# FILE READERS

def read_tokens(path):
    tokens = []
    for line in path.read_text().splitlines():
        line = line.split("//")[0]
        tokens.extend(int(token, 16) for token in line.split())
    return tokens


def read_reports(cases):
    words = read_tokens(cases / "report_words.memh")
    index = read_tokens(cases / "report_index.memh")
    reports = []
    for position in range(0, len(index), 4):
        start, length, user, kind = index[position:position + 4]
        span = [(bool((token >> 65) & 1), bool((token >> 64) & 1), token & model.MASK64)
                for token in words[start:start + length]]
        reports.append((span, user, kind))
    return reports


def version_views(reports):
    unpackers = [model.Unpacker(), model.Unpacker()]
    for report_id in range(2 * model.USERS):
        unpackers[report_id % 2].push_words(reports[report_id][0])
    return [[unpacker.view(user) for user in range(model.USERS)] for unpacker in unpackers]


def query_mismatches(cases):
    """Queries whose expected results differ from the model, as (line, column, file value, model value)."""
    views = version_views(read_reports(cases))
    tokens = read_tokens(cases / "queries.memh")
    mismatches = []
    for position in range(0, len(tokens), 5):
        word = tokens[position]
        query = model.decode_query(word)
        for column in range(4):
            version_a = column >> 1
            version_b = version_a if query["user_a"] == query["user_b"] else column & 1
            wanted = model.evaluate_query(word, views[version_a][query["user_a"]], views[version_b][query["user_b"]])
            if tokens[position + 1 + column] != wanted:
                mismatches.append((position // 5, column, tokens[position + 1 + column], wanted))
    return mismatches


# HELPERS

def random_codes(rng):
    return [model.coefficient_code(rng.randrange(8), rng.randrange(2), rng.randrange(8)) for _ in range(8)]


def random_grid(rng):
    q1 = rng.randrange(4)
    q2 = rng.randrange(4)
    return [(4 * (index & 3) + q1, 4 * (index >> 2) + q2) for index in rng.sample(range(16), 4)]


def outcomes(unpacker):
    return [event for event in unpacker.events if event[0] != model.EVENT_START]


# DEQUANTIZER AND TABLES

def test_dequantizer():
    assert model.DEQUANTIZER_TABLE[model.STRONGEST_CODE] == (127, 0)
    assert model.dequantize_fields(5, 1, 0) == (64, 0)
    assert model.dequantize_fields(6, 0, 4) == (-64, 0)
    assert model.dequantize_fields(7, 1, 1) == (90, 90)
    for code in range(128):
        wideband, subband_amplitude, phase = (code >> 4) & 7, (code >> 3) & 1, code & 7
        value = model.DEQUANTIZER_TABLE[code]
        if wideband == 0:
            assert value == (0, 0)
            continue
        amplitude = 2 ** (-(7 - wideband) / 2) * (1 if subband_amplitude else 2 ** -0.5)
        ideal = 127 * amplitude * cmath.exp(1j * math.pi * phase / 4)
        assert abs(value[0] - ideal.real) <= 0.5 + 1e-9 and abs(value[1] - ideal.imag) <= 0.5 + 1e-9
        assert model.signed_fits(value[0], 8) and model.signed_fits(value[1], 8)


def test_overlap_tables():
    assert model.DIMENSION_TABLE[0] == (127, 0)
    for difference in (4, 8, 12):
        assert model.DIMENSION_TABLE[difference] == (0, 0)
    assert model.OVERLAP_TABLE[0][0] == (126, 0)
    for d1 in range(16):
        for d2 in range(16):
            overlap = model.OVERLAP_TABLE[d1][d2]
            if (d1 % 4 == 0 and d1) or (d2 % 4 == 0 and d2):
                assert overlap == (0, 0)
            ideal = (127 * 127 / 128) * (complex(*model.DIMENSION_TABLE[d1]) / 127) * (complex(*model.DIMENSION_TABLE[d2]) / 127)
            assert abs(complex(*overlap) - ideal) < 1
    assert model.PHASE_TABLE[0] == (127, 0) and model.PHASE_TABLE[4] == (0, 127)


# WIDTHS

def test_widths_exhaustive():
    """Every code against every overlap and every second code: X, T and S fit their widths."""
    codes = numpy.array(model.DEQUANTIZER_TABLE, dtype=numpy.int64)
    overlaps = numpy.array([model.OVERLAP_TABLE[d1][d2] for d1 in range(16) for d2 in range(16)], dtype=numpy.int64)
    a_re = codes[:, 0][:, None]
    a_im = codes[:, 1][:, None]
    conjugate_re = (a_re * overlaps[:, 0] + a_im * overlaps[:, 1]).ravel()
    conjugate_im = (a_re * overlaps[:, 1] - a_im * overlaps[:, 0]).ravel()
    assert max(abs(conjugate_re).max(), abs(conjugate_im).max()) < 1 << (model.CONJUGATE_PRODUCT_BITS - 1)

    largest_part = 0
    largest_magnitude = 0.0
    for b_re, b_im in model.DEQUANTIZER_TABLE:
        term_re = conjugate_re * b_re - conjugate_im * b_im
        term_im = conjugate_re * b_im + conjugate_im * b_re
        largest_part = max(largest_part, int(abs(term_re).max()), int(abs(term_im).max()))
        largest_magnitude = max(largest_magnitude, float(numpy.sqrt(term_re.astype(float) ** 2 + term_im.astype(float) ** 2).max()))
    assert largest_part < 1 << 24 and largest_magnitude < 1 << 24
    assert model.signed_fits(largest_part, model.TERM_BITS)
    reachable = model.BEAM_PAIRS * largest_part
    assert reachable < 1 << (model.SUM_BITS - 1)
    assert model.power((reachable, reachable)) < 1 << 53


def test_weight_widths_exhaustive():
    largest = 0
    for c_re, c_im in model.DEQUANTIZER_TABLE:
        for h_re, h_im in model.PHASE_TABLE:
            largest = max(largest, abs(c_re * h_re - c_im * h_im), abs(c_re * h_im + c_im * h_re))
    assert 4 * largest < 1 << (model.WEIGHT_ACCUMULATOR_BITS - 1)
    assert (4 * largest) >> 2 < 1 << (model.WEIGHT_BITS - 1)


def test_width_check_raises():
    try:
        model.require_signed(1 << 30, model.SUM_BITS, "S.re")
    except OverflowError:
        pass
    else:
        raise AssertionError("a 32-bit value passed the 31-bit check")


# LANES AND POWER

def test_lane_split_equals_plain_sum():
    rng = random.Random(1)
    extreme = [((1 << 23) - 1, -(1 << 23) + 1)] * 32
    sets = [extreme, [(-value[0], -value[1]) for value in extreme]]
    for _ in range(200):
        sets.append(model.beam_pair_terms(random_codes(rng), random_grid(rng), random_codes(rng), random_grid(rng)))
    for terms in sets:
        plain = (sum(term[0] for term in terms), sum(term[1] for term in terms))
        for lanes in range(1, 9):
            assert model.combine_lanes(model.lane_sums(terms, lanes)) == plain
    assert [len(range(lane, 32, 3)) for lane in range(3)] == [11, 11, 10]


def test_power_two_stage_exact():
    rng = random.Random(2)
    limit = 1 << 30
    values = [0, 1, -1, limit - 1, -limit, -limit + 1, 1 << 15, -(1 << 16)] + [rng.randrange(-limit, limit) for _ in range(300)]
    for re in values[:40]:
        for im in values[-40:] + values[:8]:
            for split in (8, 12, 15, 16, 20, 24):
                assert model.power_two_stage((re, im), split) == re * re + im * im


def test_result_format():
    assert model.format_power(0) == (0, 0)
    assert model.format_power(0xFFFF) == (0xFFFF, 0)
    assert model.format_power(0x10000) == (0x8000, 1)
    assert model.format_power((1 << 61) - 1) == (0xFFFF, 45)
    rng = random.Random(3)
    for _ in range(1000):
        value = rng.randrange(1 << 16, 1 << 61)
        mantissa, exponent = model.format_power(value)
        assert 1 << 15 <= mantissa < 1 << 16 and mantissa << exponent <= value < (mantissa + 1) << exponent
    word = model.result_word(model.STATUS_NO_LAYER, 12345678, 0x5A)
    assert word == (2 << 22) | (0x5A << 24)


# CONVENTIONS

def test_port_inner_product_matches_correlation():
    """sum over ports of conj(W_A) W_B is close to 128 S, which ties the conjugation and sign conventions together."""
    rng = random.Random(4)
    worst = 0.0
    for _ in range(300):
        codes_a, grid_a = random_codes(rng), random_grid(rng)
        codes_b, grid_b = random_codes(rng), random_grid(rng)
        total = complex(*model.correlation(codes_a, grid_a, codes_b, grid_b))
        inner = 0j
        for port in range(32):
            inner += complex(*model.port_weight(codes_a, grid_a, port)).conjugate() * complex(*model.port_weight(codes_b, grid_b, port))
        norm_a = math.sqrt(sum(abs(complex(*model.DEQUANTIZER_TABLE[code])) ** 2 for code in codes_a))
        norm_b = math.sqrt(sum(abs(complex(*model.DEQUANTIZER_TABLE[code])) ** 2 for code in codes_b))
        scale = 128 * 126 * norm_a * norm_b
        if scale:
            worst = max(worst, abs(inner - 128 * total) / scale)
    assert worst < 0.05, worst


def test_identical_beams_give_diagonal_overlap():
    rng = random.Random(5)
    grid = random_grid(rng)
    codes = random_codes(rng)
    total = model.correlation(codes, grid, codes, grid)
    assert total == (126 * sum(value[0] ** 2 + value[1] ** 2 for value in map(model.DEQUANTIZER_TABLE.__getitem__, codes)), 0)


# UNPACKER

sample_report = gen_vectors.random_report


def test_pack_unpack_round_trip():
    rng = random.Random(6)
    for trial in range(40):
        report = sample_report(rng, rng.randrange(64), 1 + trial % 2)
        unpacker = model.Unpacker()
        unpacker.push_words(model.pack_report(report))
        assert outcomes(unpacker) == [(model.EVENT_DONE, report.user)]
        assert unpacker.valid[report.user] and unpacker.rank2[report.user] == (report.rank == 2)
        for layer in range(report.rank):
            assert unpacker.beam_table[(report.user, layer)] == model.expected_beam_word(report, layer)
            for subband in range(13):
                word = unpacker.store[(report.user, layer, subband)]
                assert word == model.expected_store_word(report, layer, subband)
                assert (word >> (8 * report.strongest[layer])) & 0xFF == model.STRONGEST_CODE


def test_words_outside_a_report_are_discarded():
    rng = random.Random(7)
    report = sample_report(rng, 5, 2)
    unpacker = model.Unpacker()
    unpacker.push(False, False, 123)
    unpacker.push(False, True, 456)
    unpacker.push_words(model.pack_report(report))
    assert outcomes(unpacker) == [(model.EVENT_DISCARDED, None)] * 2 + [(model.EVENT_DONE, 5)]


def test_bad_report_classification():
    """One hand-made report of each bad kind, each followed by a good report for another user."""
    rng = random.Random(8)
    follower = sample_report(rng, 63, 2)
    cases = {}

    words = model.pack_report(sample_report(rng, 10, 2))[:6]
    words[-1] = (False, True, words[-1][2])
    cases[model.KIND_EARLY_LAST] = (words, model.EVENT_TRUNCATED, 0)

    cases[model.KIND_EARLY_FIRST] = (model.pack_report(sample_report(rng, 10, 1))[:9], model.EVENT_TRUNCATED, 0)

    report = sample_report(rng, 10, 2)
    report.type_field = 0x9
    cases[model.KIND_BAD_TYPE] = (model.pack_report(report), model.EVENT_MALFORMED, 0)

    words = model.pack_report(sample_report(rng, 10, 2))
    words[2] = (False, False, words[2][2] | (1 << 40))
    cases[model.KIND_RESERVED_BIT] = (words, model.EVENT_MALFORMED, 0)

    report = sample_report(rng, 10, 1)
    report.beams[3] = report.beams[1]
    cases[model.KIND_DUPLICATE_BEAM] = (model.pack_report(report), model.EVENT_MALFORMED, 0)

    words = model.pack_report(sample_report(rng, 10, 1))
    words[-1] = (False, False, words[-1][2])
    words += [(False, False, 7), (False, True, 8)]
    cases[model.KIND_MISSING_LAST] = (words, model.EVENT_MALFORMED, 2)

    report = sample_report(rng, 10, 1)
    report.extra_layer1[4] = 0x100
    cases[model.KIND_LAYER1_FIELD] = (model.pack_report(report), model.EVENT_MALFORMED, 0)

    assert sorted(cases) == list(gen_vectors.BAD_KINDS)
    for kind, (words, wanted, discarded) in cases.items():
        unpacker = model.Unpacker()
        unpacker.push_words(model.pack_report(sample_report(rng, 10, 2)))
        assert unpacker.valid[10]
        unpacker.push_words(words)
        unpacker.push_words(model.pack_report(follower))
        expected = [(model.EVENT_DONE, 10), (wanted, 10)] + [(model.EVENT_DISCARDED, None)] * discarded + [(model.EVENT_DONE, 63)]
        assert outcomes(unpacker) == expected, (kind, outcomes(unpacker))
        assert not unpacker.valid[10] and not unpacker.updating[10] and unpacker.valid[63]


def test_header_with_last_is_truncated():
    unpacker = model.Unpacker()
    unpacker.push(True, True, model.header_word(gen_vectors.random_report(random.Random(9), 4, 1)))
    assert outcomes(unpacker) == [(model.EVENT_TRUNCATED, 4)]


def test_query_status_priority():
    valid1 = model.UserView(True, False, False, [], [])
    valid2 = model.UserView(True, False, True, [], [])
    stale = model.UserView(False, False, True, [], [])
    assert model.query_status(13, stale, 1, stale, 1) == model.STATUS_BAD_SUBBAND
    assert model.query_status(12, stale, 0, valid1, 1) == model.STATUS_STALE
    assert model.query_status(0, valid1, 1, valid2, 0) == model.STATUS_NO_LAYER
    assert model.query_status(0, valid2, 1, valid1, 0) == model.STATUS_VALID


# VECTOR FILES

def test_vector_files_match_kinds():
    reports = read_reports(CASES)
    assert len(reports) >= 128 + 4 * len(gen_vectors.BAD_KINDS)
    kinds = [kind for _, _, kind in reports]
    for kind in gen_vectors.BAD_KINDS:
        assert kinds[128:].count(kind) >= 4
    for report_id, (words, user, kind) in enumerate(reports):
        unpacker = model.Unpacker()
        unpacker.push_words(words)
        if kind == model.KIND_EARLY_FIRST:
            unpacker.push(True, False, 0xA << 60)
        events = outcomes(unpacker)
        if report_id < 128:
            assert user == report_id // 2 and kind == (model.KIND_RANK2 if len(words) == 16 else model.KIND_RANK1)
            assert events == [(model.EVENT_DONE, user)]
        else:
            assert events[0] == (gen_vectors.expected_class(kind), user)
            assert all(event == (model.EVENT_DISCARDED, None) for event in events[1:])


def test_query_vectors():
    tokens = read_tokens(CASES / "queries.memh")
    assert len(tokens) == 5 * gen_vectors.QUERY_COUNT
    words = tokens[0::5]
    fields = [model.decode_query(word) for word in words]
    assert {query["subband"] for query in fields} == set(range(16))
    assert any(query["user_a"] == query["user_b"] for query in fields)
    assert any(query["user_a"] == query["user_b"] and query["layer_a"] != query["layer_b"] for query in fields)
    assert all(token >> 24 == 0 for token in tokens)
    statuses = {model.decode_result(result)["status"] for index, result in enumerate(tokens) if index % 5}
    assert statuses == {model.STATUS_VALID, model.STATUS_NO_LAYER, model.STATUS_BAD_SUBBAND}
    mismatches = query_mismatches(CASES)
    assert not mismatches, f"{len(mismatches)} results differ (line, column, file, model): {mismatches[:3]}"


def test_extreme_results():
    views = version_views(read_reports(CASES))
    user0 = views[0][0]
    codes = model.store_codes(user0.store_words[0][0])
    self_power = model.power((126 * sum(value[0] ** 2 + value[1] ** 2 for value in map(model.DEQUANTIZER_TABLE.__getitem__, codes)), 0))
    query = model.query_word(0, 0, 3, 0, 0)
    assert model.evaluate_query(query, user0, views[0][3]) == model.result_word(0, self_power, 0)
    for layer in range(2):
        for subband in range(13):
            only = model.store_codes(views[0][1].store_words[layer][subband])
            assert [model.DEQUANTIZER_TABLE[code] != (0, 0) for code in only].count(True) == 1
            assert all((code >> 3) & 0xF == 0xF for code in model.store_codes(user0.store_words[layer][subband]))


def test_user0_phases_are_locally_optimal():
    """No single phase change of user 0 raises |S| against user 2 on the same layer."""
    views = version_views(read_reports(CASES))
    user0 = views[0][0]
    user2 = views[0][2]
    for layer in range(2):
        grid_a = model.beam_grid(user0.beam_words[layer])
        grid_b = model.beam_grid(user2.beam_words[layer])
        strongest = (user0.beam_words[layer] >> 20) & 7
        for subband in range(13):
            codes_a = model.store_codes(user0.store_words[layer][subband])
            codes_b = model.store_codes(user2.store_words[layer][subband])
            best = model.power(model.correlation(codes_a, grid_a, codes_b, grid_b))
            for k in range(8):
                if k == strongest:
                    continue
                for phase in range(8):
                    trial = list(codes_a)
                    trial[k] = model.coefficient_code(7, 1, phase)
                    assert model.power(model.correlation(trial, grid_a, codes_b, grid_b)) <= best


def test_weight_vectors():
    views = version_views(read_reports(CASES))
    tokens = read_tokens(CASES / "weights.memh")
    assert len(tokens) == 128 * 832
    for report_id in range(128):
        user = report_id // 2
        view = views[report_id % 2][user]
        wanted = model.user_weight_words(user, view)
        wanted += [0] * (832 - len(wanted))
        assert tokens[832 * report_id:832 * (report_id + 1)] == wanted, report_id


def test_mismatch_is_detected():
    """A corrupted expected value must be reported by the query check."""
    with tempfile.TemporaryDirectory() as folder:
        copy = Path(folder)
        for name in ("report_words.memh", "report_index.memh"):
            (copy / name).write_text((CASES / name).read_text())
        lines = (CASES / "queries.memh").read_text().splitlines()
        fields = lines[10].split()
        fields[2] = f"{int(fields[2], 16) ^ 1:08x}"
        lines[10] = " ".join(fields)
        (copy / "queries.memh").write_text("\n".join(lines) + "\n")
        mismatches = query_mismatches(copy)
    assert len(mismatches) == 1 and mismatches[0][:2] == (9, 1)


def test_vectors_up_to_date():
    summary = (CASES / "cases_summary.txt").read_text()
    seed = int(next(line for line in summary.splitlines() if line.startswith("seed ")).split()[1])
    with tempfile.TemporaryDirectory() as folder:
        gen_vectors.generate(seed, Path(folder))
        for path in sorted(Path(folder).iterdir()):
            assert path.read_bytes() == (CASES / path.name).read_bytes(), f"{path.name} is stale, run make model"


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - failed} of {len(tests)} checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
