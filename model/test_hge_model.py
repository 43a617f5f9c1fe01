import math
import random
import struct
from fractions import Fraction
from pathlib import Path

import pytest

import gen_cases
import hge_model as model
from hge_model import FORMAT_FP32, FORMAT_INT32, OP_ADD, OP_COUNT, OP_NONE, OP_SUBTRACT

NAN = 0x7FC00000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
FLOAT_MAX = 0x7F7FFFFF
ONE = 0x3F800000
TWO_24 = 0x4B800000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


# EXACT REFERENCE FOR FP32 ADDITION

def exact_value(x):
    exponent = (x >> 23) & 0xFF
    fraction = x & 0x7FFFFF
    magnitude = Fraction((1 << 23) | fraction, 1 << 23) * Fraction(2) ** (exponent - 127)
    return -magnitude if x >> 31 else magnitude


def reference_add(a, b):
    def kind(x):
        exponent = (x >> 23) & 0xFF
        if exponent == 0xFF:
            return "nan" if x & 0x7FFFFF else "inf"
        return "zero" if exponent == 0 else "normal"

    kinds = (kind(a), kind(b))
    if "nan" in kinds:
        return NAN
    if kinds == ("inf", "inf"):
        return a if a == b else NAN
    if "inf" in kinds:
        return a if kinds[0] == "inf" else b
    if kinds == ("zero", "zero"):
        return NEGATIVE_ZERO if a >> 31 and b >> 31 else 0
    if kinds[0] == "zero":
        return b
    if kinds[1] == "zero":
        return a

    total = exact_value(a) + exact_value(b)
    if total == 0:
        return 0
    sign = 1 if total < 0 else 0
    magnitude = abs(total)
    exponent = math.floor(math.log2(magnitude))
    while Fraction(2) ** exponent > magnitude:
        exponent -= 1
    while Fraction(2) ** (exponent + 1) <= magnitude:
        exponent += 1
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = math.floor(scaled)
    rest = scaled - significand
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and significand % 2):
        significand += 1
    if significand == 1 << 24:
        significand >>= 1
        exponent += 1
    if exponent >= 128:
        return (sign << 31) | POSITIVE_INFINITY
    if exponent < -126:
        return sign << 31
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def host_add(a, b):
    """Binary64 sum rounded once more to binary32, valid for two normal inputs."""
    total = struct.unpack("<f", struct.pack("<I", a))[0] + struct.unpack("<f", struct.pack("<I", b))[0]
    if total == 0.0:
        return 0
    if abs(total) < 2.0 ** -126:
        return NEGATIVE_ZERO if total < 0 else 0
    try:
        return bits(total)
    except OverflowError:
        return NEGATIVE_INFINITY if total < 0 else POSITIVE_INFINITY


def random_fp32(rng):
    choice = rng.random()
    if choice < 0.05:
        return rng.choice([0, NEGATIVE_ZERO, POSITIVE_INFINITY, NEGATIVE_INFINITY, NAN,
                           0x7F800001, 0xFFBFFFFF, 0x00000001, 0x807FFFFF, FLOAT_MAX, 0x00800000])
    if choice < 0.5:
        return rng.getrandbits(32)
    exponent = rng.choice([1, 2, 24, 100, 127, 150, 230, 253, 254])
    return rng.getrandbits(1) << 31 | exponent << 23 | rng.getrandbits(23)


def random_pair(rng):
    a = random_fp32(rng)
    if rng.random() < 0.5:
        return a, random_fp32(rng)

    # close exponents and opposite signs stress cancellation and rounding
    exponent = (a >> 23) & 0xFF
    nearby = min(254, max(1, exponent + rng.randint(-26, 26)))
    b = (rng.getrandbits(1) << 31) | (nearby << 23) | rng.getrandbits(23)
    if rng.random() < 0.3:
        b = (a ^ 0x80000000) ^ rng.getrandbits(3)
    return a, b


# FP32 RULES

@pytest.mark.parametrize("nan", [0x7FC00000, 0x7F800001, 0xFFC12345, 0xFFBFFFFF, 0x7FFFFFFF])
@pytest.mark.parametrize("other", [0, NEGATIVE_ZERO, ONE, POSITIVE_INFINITY, NEGATIVE_INFINITY, 0x00000001, 0x7FC00001])
def test_any_nan_input_gives_canonical_nan(nan, other):
    assert model.fp32_add(nan, other) == NAN
    assert model.fp32_add(other, nan) == NAN


def test_infinities():
    assert model.fp32_add(POSITIVE_INFINITY, NEGATIVE_INFINITY) == NAN
    assert model.fp32_add(NEGATIVE_INFINITY, POSITIVE_INFINITY) == NAN
    assert model.fp32_add(POSITIVE_INFINITY, POSITIVE_INFINITY) == POSITIVE_INFINITY
    assert model.fp32_add(NEGATIVE_INFINITY, NEGATIVE_INFINITY) == NEGATIVE_INFINITY
    assert model.fp32_add(POSITIVE_INFINITY, FLOAT_MAX | 0x80000000) == POSITIVE_INFINITY
    assert model.fp32_add(NEGATIVE_ZERO, NEGATIVE_INFINITY) == NEGATIVE_INFINITY


def test_overflow_to_infinity():
    assert model.fp32_add(FLOAT_MAX, FLOAT_MAX) == POSITIVE_INFINITY
    assert model.fp32_add(FLOAT_MAX | 0x80000000, FLOAT_MAX | 0x80000000) == NEGATIVE_INFINITY

    # half an ulp above the largest normal rounds up to 2^128, below it stays
    assert model.fp32_add(FLOAT_MAX, 0x73000000) == POSITIVE_INFINITY
    assert model.fp32_add(FLOAT_MAX, 0x72FFFFFF) == FLOAT_MAX
    assert model.fp32_add(0xFF7FFFFF, 0xF3000000) == NEGATIVE_INFINITY
    assert model.fp32_add(0x7F000000, 0x7F000000) == POSITIVE_INFINITY
    assert model.fp32_add(0x7EFFFFFF, 0x7EFFFFFF) == 0x7F7FFFFF


def test_subnormal_inputs_are_zero():
    assert model.fp32_add(0x00000001, 0x00800000) == 0x00800000
    assert model.fp32_add(0x007FFFFF, 0x007FFFFF) == 0
    assert model.fp32_add(0x807FFFFF, 0x80000001) == NEGATIVE_ZERO
    assert model.fp32_add(0x807FFFFF, 0) == 0
    assert model.fp32_add(0x807FFFFF, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert model.fp32_add(0x00400000, ONE) == ONE
    assert model.fp32_add(0x80400000, 0x00000001) == 0


def test_tiny_results_flush_to_signed_zero():
    assert model.fp32_add(0x00800001, 0x80800000) == 0
    assert model.fp32_add(0x80800001, 0x00800000) == NEGATIVE_ZERO
    assert model.fp32_add(0x00FFFFFF, 0x80800001) == 0
    assert model.fp32_add(0x80FFFFFF, 0x00800001) == NEGATIVE_ZERO
    assert model.fp32_add(0x01000000, 0x80800001) == 0
    assert model.fp32_add(0x01000001, 0x80800000) == 0x00800002
    assert model.fp32_add(0x00800000, 0x00800000) == 0x01000000


def test_cancellation_below_normal_range_is_exact():
    # Every exact sum below 2^-126 fits in 23 bits, so rounding never meets the flush
    rng = random.Random(7)
    for _ in range(2000):
        a = (rng.randint(1, 3) << 23) | rng.getrandbits(23)
        b = ((rng.randint(1, 3) << 23) | rng.getrandbits(23)) | 0x80000000
        exact = exact_value(a) + exact_value(b)
        if 0 < abs(exact) < Fraction(2) ** -126:
            assert exact * 2 ** 149 == int(exact * 2 ** 149)
            assert model.fp32_add(a, b) == (NEGATIVE_ZERO if exact < 0 else 0)


def test_ties_to_even():
    assert model.fp32_add(TWO_24, ONE) == TWO_24
    assert model.fp32_add(TWO_24, 0x40400000) == TWO_24 + 2
    assert model.fp32_add(TWO_24 + 1, ONE) == TWO_24 + 2
    assert model.fp32_add(ONE, 0x33800000) == ONE
    assert model.fp32_add(ONE + 1, 0x33800000) == ONE + 2
    assert model.fp32_add(TWO_24 | 0x80000000, ONE | 0x80000000) == TWO_24 | 0x80000000
    assert model.fp32_add(0x4B7FFFFF, 0x3F000000) == TWO_24


def test_opposite_sign_exact_zero_is_positive():
    for x in [ONE, FLOAT_MAX, 0x00800000, 0x12345678, TWO_24]:
        assert model.fp32_add(x, x ^ 0x80000000) == 0
        assert model.fp32_add(x ^ 0x80000000, x) == 0
    assert model.fp32_add(0, NEGATIVE_ZERO) == 0
    assert model.fp32_add(NEGATIVE_ZERO, 0) == 0
    assert model.fp32_add(NEGATIVE_ZERO, NEGATIVE_ZERO) == NEGATIVE_ZERO
    assert model.fp32_add(0, 0) == 0


def test_negative_zero_is_identity_for_every_class():
    rng = random.Random(1)
    values = [0, NEGATIVE_ZERO, ONE, FLOAT_MAX, POSITIVE_INFINITY, NEGATIVE_INFINITY, 0x00800000]
    values += [rng.getrandbits(32) for _ in range(2000)]
    for x in values:
        exponent = (x >> 23) & 0xFF
        if exponent == 0xFF and x & 0x7FFFFF:
            expected = NAN
        elif exponent == 0:
            expected = x & 0x80000000
        else:
            expected = x
        assert model.fp32_add(x, NEGATIVE_ZERO) == expected
        assert model.fp32_add(NEGATIVE_ZERO, x) == expected

    # positive zero is no identity
    assert model.fp32_add(NEGATIVE_ZERO, 0) != NEGATIVE_ZERO


def test_fp32_add_matches_exact_reference():
    rng = random.Random(2)
    for _ in range(20000):
        a, b = random_pair(rng)
        assert model.fp32_add(a, b) == reference_add(a, b), (hex(a), hex(b))


def test_fp32_add_matches_host_for_normal_inputs():
    # Binary64 has more than 2 * 24 + 2 bits, so rounding twice gives the binary32 sum
    rng = random.Random(3)
    checked = 0
    while checked < 20000:
        a, b = random_pair(rng)
        if not (0 < (a >> 23) & 0xFF < 0xFF and 0 < (b >> 23) & 0xFF < 0xFF):
            continue
        assert model.fp32_add(a, b) == host_add(a, b), (hex(a), hex(b))
        checked += 1


def test_fp32_add_is_commutative():
    rng = random.Random(4)
    for _ in range(5000):
        a, b = random_pair(rng)
        assert model.fp32_add(a, b) == model.fp32_add(b, a)


# INT32 AND ADDENDS

def test_int32_wraps():
    assert model.int32_add(0x7FFFFFFF, 1) == 0x80000000
    assert model.int32_add(0xFFFFFFFF, 1) == 0
    assert model.int32_add(0x80000000, 0x80000000) == 0
    assert model.int32_add(5, 0xFFFFFFFB) == 0
    assert model.int32_add(3, 0xFFFFFFFB) == 0xFFFFFFFE


def test_addends_int32():
    assert model.addend(OP_NONE, 0x1234, FORMAT_INT32) is None
    assert model.addend(OP_COUNT, 0xFFFF, FORMAT_INT32) == 1
    assert model.addend(OP_ADD, 0x7FFF, FORMAT_INT32) == 0x00007FFF
    assert model.addend(OP_ADD, 0x8000, FORMAT_INT32) == 0xFFFF8000
    assert model.addend(OP_ADD, 0xFFFF, FORMAT_INT32) == 0xFFFFFFFF
    assert model.addend(OP_SUBTRACT, 0x8000, FORMAT_INT32) == 0x00008000
    assert model.addend(OP_SUBTRACT, 0x0001, FORMAT_INT32) == 0xFFFFFFFF
    assert model.addend(OP_SUBTRACT, 0x0000, FORMAT_INT32) == 0


def test_addends_fp32():
    assert model.addend(OP_NONE, 0x3F80, FORMAT_FP32) is None
    assert model.addend(OP_COUNT, 0x1234, FORMAT_FP32) == ONE
    assert model.addend(OP_ADD, 0x3FC0, FORMAT_FP32) == 0x3FC00000
    assert model.addend(OP_ADD, 0x0001, FORMAT_FP32) == 0x00010000
    assert model.addend(OP_SUBTRACT, 0x3FC0, FORMAT_FP32) == 0xBFC00000
    assert model.addend(OP_SUBTRACT, 0x0000, FORMAT_FP32) == NEGATIVE_ZERO
    assert model.addend(OP_SUBTRACT, 0x8000, FORMAT_FP32) == 0
    assert model.addend(OP_SUBTRACT, 0x7FC1, FORMAT_FP32) == 0xFFC10000
    assert model.addend(OP_SUBTRACT, 0xFF80, FORMAT_FP32) == POSITIVE_INFINITY


# CONFLICT DETECTION AND PARTIAL MEMBERSHIP

def test_leaders_and_masks():
    bins = [5, 5, 9, 5, 9, 1, 1, 5]
    ops = [1, 0, 2, 3, 1, 0, 2, 1]
    assert model.leaders(bins, ops) == [0, 2, 6]
    assert model.member_masks(bins, ops) == {0: 0b10001001, 2: 0b00010100, 6: 0b01000000}

    # an idle lane never leads, even when it is the lowest on its bin
    assert model.leaders([3, 3], [0, 1]) == [1]


def test_partial_membership_int32():
    bins = [5, 5, 5, 7, 7, 7, 7, 7]
    weights = [100, 0xFFFE, 7, 1, 2, 3, 4, 0x8000]
    ops = [OP_ADD] * 8
    sums = model.leader_sums(bins, weights, ops, FORMAT_INT32, 8)
    assert sums == {0: (5, 105), 3: (7, (10 - 32768) & 0xFFFFFFFF)}

    # a fill of 0x80000000 adds 2^31 to leader 0's sum
    addends = [model.addend(op, weight, FORMAT_INT32) for op, weight in zip(ops, weights)]
    wrong = model.tree_sum(addends[:3] + [0x80000000] * 5, 0, FORMAT_INT32)
    right = model.tree_sum(addends[:3] + [0] * 5, 0, FORMAT_INT32)
    assert right == 105
    assert wrong == 105 + 0x80000000


def test_partial_membership_fp32():
    bins = [5, 5, 5, 7, 7, 7, 7, 7]
    weights = [0x0000, 0x8000, 0x0000, 0x3F80, 0x4000, 0x4040, 0x4080, 0x3F00]
    ops = [OP_SUBTRACT, OP_ADD, OP_SUBTRACT, OP_ADD, OP_ADD, OP_ADD, OP_ADD, OP_SUBTRACT]
    sums = model.leader_sums(bins, weights, ops, FORMAT_FP32, 8)
    assert sums == {0: (5, NEGATIVE_ZERO), 3: (7, bits(9.5))}

    # a positive zero fill would turn leader 0's negative zero positive
    addends = [model.addend(op, weight, FORMAT_FP32) for op, weight in zip(ops, weights)]
    assert model.tree_sum(addends[:3] + [0] * 5, 0, FORMAT_FP32) == 0

    # negative zero survives into a copy that already holds negative zero
    histogram = model.Histogram(8)
    histogram.clear(FORMAT_FP32)
    for copy in range(8):
        histogram.copies[copy][5] = NEGATIVE_ZERO
    histogram.apply_beat(bins, weights, ops)
    assert histogram.flush(FORMAT_FP32)[5] == NEGATIVE_ZERO


# COMBINING TREE

@pytest.mark.parametrize("lanes, width, adders", [(6, 8, 27), (8, 8, 28), (10, 16, 105)])
def test_tree_size(lanes, width, adders):
    assert model.tree_width(lanes) == width
    assert model.adder_count(lanes) == adders
    for leader in range(lanes):
        assert model.adder_count(lanes, leader) == width - 1 - leader


def test_tree_shape_at_eight_lanes():
    rng = random.Random(5)
    add = model.fp32_add
    for _ in range(500):
        x = [random_fp32(rng) for _ in range(8)]
        assert model.tree_sum(x, 0, FORMAT_FP32) == add(add(add(x[0], x[1]), add(x[2], x[3])),
                                                        add(add(x[4], x[5]), add(x[6], x[7])))
        assert model.tree_sum(x, 1, FORMAT_FP32) == add(add(x[1], add(x[2], x[3])),
                                                        add(add(x[4], x[5]), add(x[6], x[7])))
        assert model.tree_sum(x, 3, FORMAT_FP32) == add(x[3], add(add(x[4], x[5]), add(x[6], x[7])))
        assert model.tree_sum(x, 5, FORMAT_FP32) == add(x[5], add(x[6], x[7]))
        assert model.tree_sum(x, 6, FORMAT_FP32) == add(x[6], x[7])
        assert model.tree_sum(x, 7, FORMAT_FP32) == x[7]


@pytest.mark.parametrize("lanes, expected", [(6, TWO_24 + 2), (8, TWO_24 + 3), (10, TWO_24 + 4)])
def test_tree_order_all_lanes_on_one_bin(lanes, expected):
    # 2^24 in lane 0 and 1.0 elsewhere: pairs of ones survive, single ones tie to even
    sums = model.leader_sums([9] * lanes, [0x4B80] + [0x3F80] * (lanes - 1), [OP_ADD] * lanes, FORMAT_FP32, lanes)
    assert sums == {0: (9, expected)}

    sequential = TWO_24
    for _ in range(lanes - 1):
        sequential = model.fp32_add(sequential, ONE)
    assert sequential == TWO_24


def test_tree_at_ten_lanes_uses_sixteen_positions():
    add = model.fp32_add
    x = [bits(float(v)) for v in [2 ** 24, 1, 1, 1, 1, 1, 1, 1, 1, 1]]
    padded = x + [NEGATIVE_ZERO] * 6
    level = padded
    while len(level) > 1:
        level = [add(level[k], level[k + 1]) for k in range(0, len(level), 2)]
    assert model.tree_sum(x, 0, FORMAT_FP32) == level[0] == TWO_24 + 4
    assert model.tree_sum(x, 9, FORMAT_FP32) == add(add(add(x[9], NEGATIVE_ZERO), NEGATIVE_ZERO), NEGATIVE_ZERO)
    assert model.tree_sum(x, 8, FORMAT_FP32) == add(add(add(x[8], x[9]), NEGATIVE_ZERO), NEGATIVE_ZERO)


@pytest.mark.parametrize("lanes", [6, 8, 10])
def test_pruning_padding_adders_leaves_copies_unchanged(lanes):
    # An identity add changes only NaN payloads and subnormals, and the copy add redoes both
    rng = random.Random(lanes)
    for _ in range(300):
        bins = [rng.randrange(3) for _ in range(lanes)]
        weights = [random_fp32(rng) >> 16 for _ in range(lanes)]
        ops = [rng.randrange(4) for _ in range(lanes)]
        kept = model.leader_sums(bins, weights, ops, FORMAT_FP32, lanes)
        pruned = model.leader_sums(bins, weights, ops, FORMAT_FP32, lanes, prune_padding=True)
        stored = random_fp32(rng)
        for leader in kept:
            assert model.fp32_add(stored, kept[leader][1]) == model.fp32_add(stored, pruned[leader][1])


# MERGE ORDER

def left_to_right(values):
    total = values[0]
    for value in values[1:]:
        total = model.fp32_add(total, value)
    return total


@pytest.mark.parametrize("copies, expected, plain", [
    ([TWO_24] + [ONE] * 7, TWO_24 + 2, TWO_24),
    ([ONE] * 7 + [TWO_24], TWO_24 + 2, TWO_24 + 4),
    ([ONE] * 4 + [TWO_24] + [ONE] * 3, TWO_24 + 4, TWO_24 + 2),
])
def test_merge_order(copies, expected, plain):
    assert model.merge(copies, FORMAT_FP32) == expected
    assert left_to_right(copies) == plain


def test_merge_row_b_runs_from_the_last_copy():
    copies = [ONE] * 4 + [TWO_24] + [ONE] * 3
    row_b_forward = left_to_right(copies[4:])
    row_b_backward = left_to_right(copies[7:3:-1])
    assert row_b_forward == TWO_24
    assert row_b_backward == TWO_24 + 2
    assert model.merge(copies, FORMAT_FP32) == model.fp32_add(left_to_right(copies[:4]), row_b_backward)


@pytest.mark.parametrize("lanes", [6, 8, 10])
def test_merge_through_histogram(lanes):
    # lane k alone on bin 3 lands in copy k
    histogram = model.Histogram(lanes)
    histogram.clear(FORMAT_FP32)
    for copy in range(lanes):
        bins = [3 if lane == copy else 200 + lane for lane in range(lanes)]
        weights = [0x4B80 if copy == 0 else 0x3F80] * lanes
        ops = [OP_ADD if lane == copy else OP_NONE for lane in range(lanes)]
        histogram.apply_beat(bins, weights, ops)
    assert [histogram.copies[copy][3] for copy in range(lanes)] == [TWO_24] + [ONE] * (lanes - 1)
    result = histogram.flush(FORMAT_INT32)
    row_a = left_to_right([TWO_24] + [ONE] * (lanes // 2 - 1))
    row_b = left_to_right([ONE] * (lanes // 2))
    assert result[3] == model.fp32_add(row_a, row_b)
    assert result[3] != left_to_right([TWO_24] + [ONE] * (lanes - 1))
    assert histogram.fmt == FORMAT_INT32
    assert all(word == 0 for copy in histogram.copies for word in copy)


# HISTOGRAM

def test_reset_clear_and_flush_formats():
    histogram = model.Histogram(8)
    assert histogram.fmt == FORMAT_INT32
    histogram.apply_beat([1] * 8, [0] * 8, [OP_COUNT] * 8)
    histogram.clear(FORMAT_FP32)
    assert histogram.fmt == FORMAT_FP32
    assert all(word == 0 for copy in histogram.copies for word in copy)
    histogram.apply_beat([1] * 8, [0] * 8, [OP_COUNT] * 8)
    result = histogram.flush(FORMAT_INT32)
    assert result[1] == bits(8.0)
    assert result[0] == 0 and result[2] == 0
    assert histogram.fmt == FORMAT_INT32
    histogram.apply_beat([1] * 8, [0] * 8, [OP_COUNT] * 8)
    histogram.reset()
    assert histogram.fmt == FORMAT_INT32
    assert histogram.flush(FORMAT_INT32) == [0] * 256
    with pytest.raises(ValueError):
        model.Histogram(7)


def random_beat(rng, lanes, bin_count, weight):
    bins = [rng.randrange(bin_count) for _ in range(lanes)]
    weights = [weight(rng) for _ in range(lanes)]
    ops = [rng.randrange(4) for _ in range(lanes)]
    return bins, weights, ops


@pytest.mark.parametrize("lanes", [6, 8, 10])
def test_random_int32_matches_plain_sums(lanes):
    rng = random.Random(10 + lanes)
    histogram = model.Histogram(lanes)
    expected = [0] * 256
    for _ in range(400):
        bins, weights, ops = random_beat(rng, lanes, 12, lambda r: r.getrandbits(16))
        sums = histogram.apply_beat(bins, weights, ops)
        masks = model.member_masks(bins, ops)
        assert set(sums) == set(masks)
        assert sum(masks.values()) == sum(1 << lane for lane in range(lanes) if ops[lane])
        for lane in range(lanes):
            value = model.addend(ops[lane], weights[lane], FORMAT_INT32)
            if value is not None:
                expected[bins[lane]] = (expected[bins[lane]] + value) & 0xFFFFFFFF
    assert histogram.flush(FORMAT_INT32) == expected


@pytest.mark.parametrize("lanes", [6, 8, 10])
def test_random_fp32_exact_sums(lanes):
    # small integers keep every partial sum exact, so the order cannot show
    rng = random.Random(20 + lanes)
    histogram = model.Histogram(lanes)
    histogram.clear(FORMAT_FP32)
    expected = [0.0] * 256
    for _ in range(400):
        bins, weights, ops = random_beat(rng, lanes, 12, lambda r: bits(float(r.randint(-64, 64))) >> 16)
        histogram.apply_beat(bins, weights, ops)
        for lane in range(lanes):
            if ops[lane] == OP_COUNT:
                expected[bins[lane]] += 1.0
            elif ops[lane] == OP_ADD:
                expected[bins[lane]] += struct.unpack("<f", struct.pack("<I", weights[lane] << 16))[0]
            elif ops[lane] == OP_SUBTRACT:
                expected[bins[lane]] -= struct.unpack("<f", struct.pack("<I", weights[lane] << 16))[0]
    result = histogram.flush(FORMAT_FP32)
    assert [struct.unpack("<f", struct.pack("<I", word))[0] for word in result] == expected


@pytest.mark.parametrize("lanes", [6, 8, 10])
def test_beat_encoding_round_trip(lanes):
    rng = random.Random(30 + lanes)
    for _ in range(200):
        bins, weights, ops = random_beat(rng, lanes, 256, lambda r: r.getrandbits(16))
        buses = model.pack_beat(bins, weights, ops)
        assert model.unpack_beat(*buses, lanes) == (bins, weights, ops)
        word = model.beat_word(bins, weights, ops)
        assert word >> (26 * lanes) == 0
        assert model.split_beat_word(word, lanes) == (bins, weights, ops)
    bin_bus, weight_bus, op_bus = model.pack_beat([1, 2, 3, 4, 5, 6], [0x1111, 0, 0, 0, 0, 0xBEEF], [3, 0, 0, 0, 0, 2])
    assert bin_bus == 0x060504030201
    assert weight_bus == 0xBEEF << 80 | 0x1111
    assert op_bus == 0b100000000011



# COMMANDS AND EPOCHS

FLUSH_INT32 = model.COMMAND_FLUSH
FLUSH_FP32 = model.COMMAND_FLUSH | model.FIELD_FORMAT
CLEAR_INT32 = model.COMMAND_CLEAR

COUNT_BEAT = ([7] * 8, [0] * 8, [OP_COUNT] * 8)


def stream_bank(engine):
    beats = [engine.take_result() for _ in range(256)]
    assert [beat[0] for beat in beats] == list(range(256))
    assert [beat[2] for beat in beats] == [False] * 255 + [True]
    return [beat[1] for beat in beats]


def engine_with_banks_full():
    engine = model.Engine(8)
    for count in (1, 2):
        for _ in range(count):
            engine.accept_beat(*COUNT_BEAT)
        assert engine.write_command(FLUSH_INT32)
        engine.clear_irq(model.IRQ_DONE)
    assert engine.bank_full() == [True, True]
    assert not engine.busy
    return engine


def test_flush_with_free_bank_completes_at_once():
    engine = model.Engine(8)
    engine.accept_beat(*COUNT_BEAT)
    assert engine.write_command(FLUSH_FP32)
    assert not engine.busy and engine.irq_status == model.IRQ_DONE
    assert engine.bank_full() == [True, False]
    assert engine.fmt == FORMAT_FP32
    assert stream_bank(engine)[7] == 8
    assert engine.bank_full() == [False, False]


def test_beats_during_wait_join_the_ending_epoch():
    engine = engine_with_banks_full()
    engine.accept_beat(*COUNT_BEAT)
    assert engine.write_command(FLUSH_FP32)
    assert engine.waiting and engine.busy and engine.irq_status == 0
    for _ in range(4):
        engine.accept_beat(*COUNT_BEAT)
    assert engine.fmt == FORMAT_INT32

    assert stream_bank(engine)[7] == 8
    assert not engine.busy and engine.irq_status == model.IRQ_DONE
    assert engine.fmt == FORMAT_FP32
    assert engine.bank_full() == [True, True]
    engine.accept_beat(*COUNT_BEAT)

    assert stream_bank(engine)[7] == 16
    assert stream_bank(engine)[7] == 40
    assert engine.write_command(FLUSH_INT32)
    assert stream_bank(engine)[7] == bits(8.0)


def test_command_during_wait_is_refused_and_changes_nothing():
    engine = engine_with_banks_full()
    assert engine.write_command(FLUSH_FP32)
    for word in (CLEAR_INT32, FLUSH_INT32, 0, 3):
        assert not engine.write_command(word)
        assert engine.command_word == FLUSH_FP32 and engine.taken == FLUSH_FP32
    stream_bank(engine)
    assert engine.fmt == FORMAT_FP32


def test_clear_never_waits_for_a_bank():
    engine = engine_with_banks_full()
    engine.accept_beat(*COUNT_BEAT)
    assert engine.write_command(CLEAR_INT32 | model.FIELD_FORMAT)
    assert not engine.busy and engine.fmt == FORMAT_FP32
    assert engine.bank_full() == [True, True]
    assert stream_bank(engine)[7] == 8
    assert stream_bank(engine)[7] == 16
    assert engine.write_command(FLUSH_FP32)
    assert stream_bank(engine) == [0] * 256


def test_apb_reset_during_wait_keeps_the_taken_word():
    engine = engine_with_banks_full()
    engine.accept_beat(*COUNT_BEAT)
    assert engine.write_command(FLUSH_FP32)
    engine.apb_reset()
    assert engine.command_word == 0 and engine.busy and engine.irq_status == 0
    assert not engine.write_command(FLUSH_INT32)
    engine.accept_beat(*COUNT_BEAT)

    stream_bank(engine)
    assert not engine.busy
    assert engine.irq_status == 0
    assert engine.fmt == FORMAT_FP32
    engine.accept_beat(*COUNT_BEAT)
    stream_bank(engine)
    assert stream_bank(engine)[7] == 16
    assert engine.write_command(FLUSH_INT32)
    assert stream_bank(engine)[7] == bits(8.0)


def test_core_reset_during_wait_drops_the_command():
    engine = engine_with_banks_full()
    engine.accept_beat(*COUNT_BEAT)
    assert engine.write_command(FLUSH_FP32)
    engine.accept_beat(*COUNT_BEAT)
    engine.core_reset()
    assert engine.irq_status == model.IRQ_DROPPED
    assert not engine.busy and engine.fmt == FORMAT_INT32
    assert engine.bank_full() == [False, False]
    assert engine.take_result() is None
    engine.accept_beat(*COUNT_BEAT)
    assert engine.write_command(FLUSH_INT32)
    assert engine.bank_full() == [True, False]
    assert stream_bank(engine)[7] == 8


# TEST VECTORS

def case_results(name, lanes):
    fmt, beats = gen_cases.case_beats(name, lanes)
    histogram = model.Histogram(lanes)
    histogram.clear(fmt)
    for bins, weights, ops in beats:
        histogram.apply_beat(bins, weights, ops)
    return histogram.flush(fmt)


def merge_left_to_right(values, fmt):
    total = values[0]
    for value in values[1:]:
        total = model.add(fmt, total, value)
    return total


def merge_row_b_forward(values, fmt):
    half = len(values) // 2
    return model.add(fmt, merge_left_to_right(values[:half], fmt), merge_left_to_right(values[half:], fmt))


def tree_left_to_right(values, leader, fmt, prune_padding=False):
    return merge_left_to_right(values[leader:], fmt)


def tree_right_to_left(values, leader, fmt, prune_padding=False):
    return merge_left_to_right(values[leader:][::-1], fmt)


exact_fp32_add = model.fp32_add


def add_keeping_nan_payload(a, b):
    for x in (a, b):
        if model.fp32_is_nan(x):
            return x | 0x00400000
    return exact_fp32_add(a, b)


def add_without_flush(a, b):
    normal = all(0 < (x >> 23) & 0xFF < 0xFF for x in (a, b))
    total = exact_value(a) + exact_value(b) if normal else 0
    if total and abs(total) < Fraction(2) ** -126:
        return (NEGATIVE_ZERO if total < 0 else 0) | int(abs(total) * 2 ** 149)
    return exact_fp32_add(a, b)


def add_with_positive_zero_sum(a, b):
    return 0 if a == b == NEGATIVE_ZERO else exact_fp32_add(a, b)


@pytest.mark.parametrize("lanes", [6, 8, 10])
@pytest.mark.parametrize("name, attribute, replacement", [
    ("specials_fp32", "fp32_add", add_keeping_nan_payload),
    ("specials_fp32", "fp32_add", add_without_flush),
    ("specials_fp32", "fp32_add", add_with_positive_zero_sum),
    ("order_fp32", "merge", merge_left_to_right),
    ("order_fp32", "merge", merge_row_b_forward),
    ("order_fp32", "tree_sum", tree_left_to_right),
    ("order_fp32", "tree_sum", tree_right_to_left),
    ("specials_fp32", "IDENTITY", {FORMAT_INT32: 0, FORMAT_FP32: 0}),
    ("specials_int32", "IDENTITY", {FORMAT_INT32: 0x80000000, FORMAT_FP32: NEGATIVE_ZERO}),
])
def test_vectors_catch_broken_models(monkeypatch, lanes, name, attribute, replacement):
    expected = case_results(name, lanes)
    monkeypatch.setattr(model, attribute, replacement)
    differing = sum(a != b for a, b in zip(case_results(name, lanes), expected))
    assert differing >= (4 if name == "order_fp32" else 1)


def test_vector_files_are_current():
    out = Path(__file__).resolve().parent.parent / "tests" / "cases"
    assert gen_cases.write_cases(out, check=True) == []
