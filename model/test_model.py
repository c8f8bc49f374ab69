#!/usr/bin/env python3
# kvb model tests

import math
import os
import sys
from fractions import Fraction

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import kvb_model as kvb


def bits32(value):
    return int(kvb.fp32_bits(value))


def expect_equal(name, got, want):
    if got != want:
        raise AssertionError(f"{name}: got {got!r}, expected {want!r}")


def expect_hex(name, got, want):
    if int(got) != want:
        raise AssertionError(f"{name}: got 0x{int(got):X}, expected 0x{want:X}")


def expect_close(name, got, want, tolerance):
    error = np.max(np.abs(np.asarray(got, dtype=np.float64) - np.asarray(want, dtype=np.float64)))
    if not error <= tolerance:
        raise AssertionError(f"{name}: error {error:.3g} above {tolerance:.3g}")


# Number formats

def test_e4m3_decode():
    expect_equal("0x38", float(kvb.e4m3_to_fp32(0x38)), 1.0)
    expect_equal("0x7E", float(kvb.e4m3_to_fp32(0x7E)), 448.0)
    expect_equal("0x01", float(kvb.e4m3_to_fp32(0x01)), 2.0 ** -9)
    expect_equal("0x08", float(kvb.e4m3_to_fp32(0x08)), 2.0 ** -6)
    expect_equal("0xC4", float(kvb.e4m3_to_fp32(0xC4)), -3.0)
    expect_hex("0x80", bits32(kvb.e4m3_to_fp32(0x80)), 0x80000000)
    assert math.isnan(kvb.e4m3_to_fp32(0x7F))
    assert math.isnan(kvb.e4m3_to_fp32(0xFF))


def test_bf16_decode():
    expect_equal("0x3F80", float(kvb.bf16_to_fp32(0x3F80)), 1.0)
    expect_equal("0xC040", float(kvb.bf16_to_fp32(0xC040)), -3.0)
    expect_hex("subnormal", bits32(kvb.bf16_to_fp32(0x0041)), 0x00000000)
    expect_hex("negative subnormal", bits32(kvb.bf16_to_fp32(0x8041)), 0x80000000)


def test_fp32_rounding():
    one = np.float32(1.0)
    expect_hex("tie to even down", bits32(kvb.fp32_add(one, 2.0 ** -24)), 0x3F800000)
    expect_hex("tie to even up", bits32(kvb.fp32_add(1.0 + 2.0 ** -23, 2.0 ** -24)), 0x3F800002)
    expect_hex("above tie", bits32(kvb.fp32_add(one, 2.0 ** -24 + 2.0 ** -40)), 0x3F800001)
    expect_hex("-0 + +0", bits32(kvb.fp32_add(-0.0, 0.0)), 0x00000000)
    expect_hex("-0 + -0", bits32(kvb.fp32_add(-0.0, -0.0)), 0x80000000)


def exact_fp32(value):
    """FP32 bits of an exact rational, nearest even, with the subnormal flush."""
    if value == 0:
        return 0
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    while magnitude >= Fraction(2) ** (exponent + 1):
        exponent += 1
    while magnitude < Fraction(2) ** exponent:
        exponent -= 1

    # Round on the grid of the result's binade, or the subnormal grid below it
    step = Fraction(2) ** (max(exponent, -126) - 23)
    units = magnitude / step
    whole = math.floor(units)
    if units - whole > Fraction(1, 2) or (units - whole == Fraction(1, 2) and whole % 2):
        whole += 1
    rounded = whole * step
    if rounded < Fraction(2) ** -126:
        return sign
    return sign | bits32(np.float32(rounded))


def test_fp32_against_exact():
    rng = np.random.RandomState(5)
    mantissas = rng.randint(0, 1 << 23, size=(3000, 2))
    exponents = rng.randint(-8, 9, size=(3000, 2)) + np.where(rng.rand(3000, 1) < 0.2, -118, 0)
    signs = rng.randint(0, 2, size=(3000, 2))
    operands = ((signs << 31) | ((exponents + 127) << 23) | mantissas).astype(np.uint32)

    for a_bits, b_bits in operands:
        a = kvb.fp32_from_bits(a_bits)
        b = kvb.fp32_from_bits(b_bits)
        a_exact = Fraction(float(a))
        b_exact = Fraction(float(b))
        expect_hex(f"{a_bits:08X} + {b_bits:08X}", bits32(kvb.fp32_add(a, b)), exact_fp32(a_exact + b_exact))
        expect_hex(f"{a_bits:08X} * {b_bits:08X}", bits32(kvb.fp32_mul(a, b)), exact_fp32(a_exact * b_exact))


def test_subnormal_flush():
    expect_hex("positive", bits32(kvb.fp32_mul(2.0 ** -100, 2.0 ** -30)), 0x00000000)
    expect_hex("negative", bits32(kvb.fp32_mul(-(2.0 ** -100), 2.0 ** -30)), 0x80000000)
    expect_hex("min normal", bits32(kvb.fp32_mul(2.0 ** -100, 2.0 ** -26)), 0x00800000)
    expect_hex("difference", bits32(kvb.fp32_sub(1.5 * 2.0 ** -126, 2.0 ** -126 * 1.25)), 0x00000000)

    # Smallest BF16 normal times smallest E4M3 subnormal lies below FP32 normals
    q = kvb.bf16_to_fp32(0x0080)
    k = kvb.e4m3_to_fp32(0x01)
    expect_hex("product", bits32(kvb.fp32_mul(q, k)), 0x00000000)


def test_bf16_rounding():
    expect_hex("tie down", kvb.fp32_to_bf16(kvb.fp32_from_bits(0x3F808000)), 0x3F80)
    expect_hex("tie up", kvb.fp32_to_bf16(kvb.fp32_from_bits(0x3F818000)), 0x3F82)
    expect_hex("above tie", kvb.fp32_to_bf16(kvb.fp32_from_bits(0x3F808001)), 0x3F81)
    expect_hex("carry", kvb.fp32_to_bf16(kvb.fp32_from_bits(0x3FFFFFFF)), 0x4000)
    expect_hex("negative", kvb.fp32_to_bf16(kvb.fp32_from_bits(0xBF80C000)), 0xBF81)


# Tables

def test_exp_table():
    x = kvb.X_TABLE
    expect_equal("X[0]", x[0], 0)
    expect_equal("X[128]", x[128], 53)
    expect_equal("X[142]", x[142], 60)
    expect_equal("X[255]", x[255], 127)
    assert all(a <= b for a, b in zip(x, x[1:])), "X is not monotonic"


def test_recip_table():
    rt = kvb.RT_TABLE
    expect_hex("Rt[0]", rt[0], 0x3F80)
    expect_hex("Rt[128]", rt[128], 0x3F2A)
    expect_hex("Rt[255]", rt[255], 0x3F00)
    assert all(a >= b for a, b in zip(rt, rt[1:])), "Rt is not monotonic"


# Exponential

def test_exp_zero():
    expect_hex("E(+0)", kvb.exp_bf16(0.0), 0x3F80)
    expect_hex("E(-0)", kvb.exp_bf16(-0.0), 0x3F80)


def test_exp_minus_inf():
    expect_hex("E(-inf)", kvb.exp_bf16(-np.inf), 0x0000)
    expect_hex("E(-128)", kvb.exp_bf16(-128.0), 0x0000)
    expect_hex("E(-1000)", kvb.exp_bf16(-1000.0), 0x0000)


def test_exp_values():
    # D = -65536, Y = -94548, n = -2, f = 36524, X[142] = 60
    expect_hex("E(-1)", kvb.exp_bf16(-1.0), 0x3EBC)

    # D = -45426, Y = -65536, n = -1, f = 0, X[0] = 0
    expect_hex("E(-ln 2)", kvb.exp_bf16(-0.693147), 0x3F00)

    # D = -1, Y = -2, n = -1, f = 65534, X[255] = 127
    expect_hex("E(-2^-16)", kvb.exp_bf16(-(2.0 ** -16)), 0x3F7F)

    # A step below 2^-16 truncates to D = 0
    expect_hex("E(-2^-17)", kvb.exp_bf16(-(2.0 ** -17)), 0x3F80)

    d = np.linspace(-80, 0, 2001, dtype=np.float32)
    got = kvb.bf16_to_fp32(kvb.exp_bf16(d)).astype(np.float64)
    relative = np.abs(got - np.exp(d.astype(np.float64))) / np.exp(d.astype(np.float64))
    assert np.max(relative) < 2.0 ** -7, f"E(d) relative error {np.max(relative):.3g}"


# Reciprocal and block sum

def test_reciprocal():
    expect_hex("1/1", kvb.reciprocal_bf16(np.float32(1.0)), 0x3F80)
    expect_hex("1/2", kvb.reciprocal_bf16(np.float32(2.0)), 0x3F00)
    expect_hex("1/3", kvb.reciprocal_bf16(np.float32(3.0)), 0x3EAA)
    expect_hex("1/16", kvb.reciprocal_bf16(np.float32(16.0)), 0x3D80)

    try:
        kvb.reciprocal_bf16(np.float32(0.5))
    except kvb.ModelError:
        pass
    else:
        raise AssertionError("a sum below 1.0 was accepted")


def test_block_sum():
    expect_equal("1 + 0.5", float(kvb.block_sum([0x3F80, 0x3F00])), 1.5)

    # 2^-25 contributes floor(0.5) = 0
    expect_equal("tiny term", float(kvb.block_sum([0x3F80, 0x3300])), 1.0)

    # 2^24 + 1 is a tie in FP32 and rounds to even
    expect_equal("rounded", float(kvb.block_sum([0x3F80, 0x3380])), 1.0)
    expect_equal("rounded up", float(kvb.block_sum([0x3F80, 0x3380, 0x3400])), 1.0 + 2.0 ** -22)


def test_score_order():
    # A large product in dim 0 swamps a small one in dim 1 of the same slice tree
    query = np.zeros(kvb.DIMS, dtype=np.float32)
    keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.float32)
    query[0] = 2.0 ** 24
    query[1] = 1.0
    query[16] = -(2.0 ** 24)
    keys[:, 0] = 1.0
    keys[:, 1] = 1.0
    keys[:, 16] = 1.0

    # Slice 0 rounds 2^24 + 1 to 2^24 before slice 1 cancels it
    partials = kvb.slice_partials(query, keys)
    expect_equal("P0", float(partials[0, 0]), 2.0 ** 24)
    expect_equal("S", float(kvb.combine_slices(partials)[0]), 0.0)


# Pairs

def random_block(rng):
    return encode_e4m3(rng.standard_normal((kvb.TOKENS, kvb.DIMS))), encode_e4m3(rng.standard_normal((kvb.TOKENS, kvb.DIMS)))


def encode_e4m3(values):
    table = kvb.E4M3_TABLE.astype(np.float64)
    finite = np.array([code for code in range(256) if not math.isnan(table[code])])
    distance = np.abs(np.asarray(values)[..., np.newaxis] - table[finite])
    return finite[np.argmin(distance, axis=-1)].astype(np.uint8)


def random_query(rng):
    return kvb.fp32_to_bf16(rng.standard_normal(kvb.DIMS).astype(np.float32))


def test_one_token_block():
    rng = np.random.RandomState(11)
    query = random_query(rng)
    keys, values = random_block(rng)

    _, out = kvb.process_pair(None, query, keys, values, 1, True, True)
    want = kvb.fp32_to_bf16(kvb.e4m3_to_fp32(values[0]))
    assert np.array_equal(out, want), "one-token output differs from V"


def softmax_reference(query_bits, blocks):
    query = kvb.bf16_to_fp32(query_bits).astype(np.float64)
    keys = np.concatenate([kvb.e4m3_to_fp32(k[:n]) for k, _, n in blocks]).astype(np.float64)
    values = np.concatenate([kvb.e4m3_to_fp32(v[:n]) for _, v, n in blocks]).astype(np.float64)
    scores = keys @ query / math.sqrt(kvb.DIMS)
    weights = np.exp(scores - scores.max())
    return weights @ values / weights.sum()


def bf16_tolerance(want):
    # Allow two BF16 steps at the largest output
    return np.max(np.abs(want)) * 2.0 ** -7


def test_two_block_softmax():
    rng = np.random.RandomState(12)
    query = random_query(rng)
    first_keys, first_values = random_block(rng)
    second_keys, second_values = random_block(rng)

    state, out = kvb.process_pair(None, query, first_keys, first_values, 16, True, False)
    assert out is None
    state, out = kvb.process_pair(state, query, second_keys, second_values, 11, False, True)

    want = softmax_reference(query, [(first_keys, first_values, 16), (second_keys, second_values, 11)])
    expect_close("two-block softmax", kvb.bf16_to_fp32(out), want, bf16_tolerance(want))


def test_rescale_on_new_max():
    # The second block holds the larger scores, so the first block is rescaled
    rng = np.random.RandomState(13)
    query = random_query(rng)
    first_keys, first_values = random_block(rng)
    second_keys = encode_e4m3(np.outer(np.ones(kvb.TOKENS), kvb.bf16_to_fp32(query)) * 1.5)
    _, second_values = random_block(rng)

    state, _ = kvb.process_pair(None, query, first_keys, first_values, 16, True, False)
    first_max = float(state.m)
    state, out = kvb.process_pair(state, query, second_keys, second_values, 16, False, True)
    assert float(state.m) > first_max, "second block did not raise the max"

    want = softmax_reference(query, [(first_keys, first_values, 16), (second_keys, second_values, 16)])
    expect_close("rescaled softmax", kvb.bf16_to_fp32(out), want, bf16_tolerance(want))


def test_padding_ignored():
    rng = np.random.RandomState(14)
    query = random_query(rng)
    keys, values = random_block(rng)
    keys[5:] = 0x7F
    values[5:] = 0x7F

    _, out = kvb.process_pair(None, query, keys, values, 5, True, True)
    want = softmax_reference(query, [(keys, values, 5)])
    assert not np.any(np.isnan(kvb.bf16_to_fp32(out))), "padding NaN reached the output"
    expect_close("padded block", kvb.bf16_to_fp32(out), want, bf16_tolerance(want))


def run_request(query, blocks):
    state = None
    for index, (keys, values, count) in enumerate(blocks):
        state, out = kvb.process_pair(state, query, keys, values, count, index == 0, index == len(blocks) - 1)
    return out


def test_nan_value():
    rng = np.random.RandomState(15)
    query = random_query(rng)
    first_keys, first_values = random_block(rng)
    second_keys, second_values = random_block(rng)
    blocks = [(first_keys, first_values, 16), (second_keys, second_values, 12)]
    clean = run_request(query, blocks)

    # A NaN of either sign in the first block stays in its dim to the end
    first_values[4, 9] = 0xFF
    out = run_request(query, blocks)
    expect_hex("dim 9", out[9], 0x7FC0)
    others = np.arange(kvb.DIMS) != 9
    assert np.array_equal(out[others], clean[others]), "a NaN in V changed another dim"


def test_minus_inf_score():
    rng = np.random.RandomState(16)
    query = random_query(rng)
    keys, values = random_block(rng)
    query[0] = kvb.fp32_to_bf16(np.float32(2.0 ** 120))
    keys[:, 0] = 0

    # Token 5 overflows to -inf and counts like padding, but its NaN in V still reaches dim 3
    keys[5, 0] = 0xFE
    padded = run_request(query, [(keys, values, 5)])
    out = run_request(query, [(keys, values, 6)])
    assert np.array_equal(out, padded), "a -inf score did not give a zero probability"
    values[5, 3] = 0x7F
    out = run_request(query, [(keys, values, 6)])
    expect_hex("dim 3", out[3], 0x7FC0)

    # A later block may hold nothing but -inf scores
    later_keys = keys.copy()
    later_keys[:, 0] = 0xFE
    out = run_request(query, [(keys, values, 5), (later_keys, values, 16)])
    expect_hex("dim 3 after the later block", out[3], 0x7FC0)
    others = np.arange(kvb.DIMS) != 3
    assert np.array_equal(out[others], padded[others]), "an all -inf block changed the result"


def expect_refused(name, query, blocks):
    try:
        run_request(query, blocks)
    except kvb.ModelError:
        return
    raise AssertionError(f"{name} was accepted")


def test_unspecified_scores():
    rng = np.random.RandomState(17)
    query = random_query(rng)
    keys, values = random_block(rng)
    query[0] = kvb.fp32_to_bf16(np.float32(2.0 ** 120))
    keys[:, 0] = 0

    plus_inf = keys.copy()
    plus_inf[2, 0] = 0x7E
    expect_refused("a +inf score", query, [(plus_inf, values, 16)])

    nan_key = keys.copy()
    nan_key[2, 7] = 0x7F
    expect_refused("a NaN in K", query, [(keys, values, 16), (nan_key, values, 16)])

    all_minus_inf = keys.copy()
    all_minus_inf[:, 0] = 0xFE
    expect_refused("a first block without a finite score", query, [(all_minus_inf, values, 16)])

    infinite_query = query.copy()
    infinite_query[1] = 0xFF80
    expect_refused("an infinite query dim", infinite_query, [(keys, values, 16)])

    # Padding may hold anything
    run_request(query, [(plus_inf, values, 2)])


# Streams

def descriptor(slot, branches, first, last, count=16, resident=False, query_set=0, tag=0):
    return kvb.Descriptor(slot, branches, first, last, count, resident, query_set, tag).encode()


def test_descriptor_fields():
    word = descriptor(9, 0xA5, 0x05, 0xA0, 13, True, 1, 0xBEEF)
    expect_hex("word", word, 0xBEEF_0006_DA00_5A59)
    decoded = kvb.Descriptor.decode(word)
    expect_equal("fields", decoded, kvb.Descriptor(9, 0xA5, 0x05, 0xA0, 13, True, 1, 0xBEEF))
    expect_equal("well formed", decoded.errors(), [])
    expect_equal("empty", kvb.Descriptor.decode(descriptor(0, 0, 0, 0)).errors(), ["DESC_EMPTY"])
    expect_equal("mask", kvb.Descriptor.decode(descriptor(0, 0x01, 0x01, 0x03)).errors(), ["DESC_MASK"])
    expect_equal("count 0", kvb.Descriptor.decode(descriptor(0, 0x01, 0x01, 0x01, 0)).errors(), ["DESC_COUNT"])
    expect_equal("count 17", kvb.Descriptor.decode(descriptor(0, 0x01, 0x01, 0x01, 17)).errors(), ["DESC_COUNT"])


def test_fill_layout():
    keys = np.arange(kvb.TOKENS * kvb.DIMS, dtype=np.uint32).reshape(kvb.TOKENS, kvb.DIMS) % 251
    values = (keys + 3) % 251
    beats = kvb.block_to_fill(keys, values)
    expect_equal("beats", len(beats), 64)

    # Beat 3 holds K of token 1, dims 64 to 127, dim 64 in byte 0
    expect_equal("beat 3 byte 0", beats[3] & 0xFF, int(keys[1, 64]))
    expect_equal("beat 34 byte 5", (beats[34] >> 40) & 0xFF, int(values[1, 5]))
    back_keys, back_values = kvb.fill_to_block(beats)
    assert np.array_equal(back_keys, keys) and np.array_equal(back_values, values)


def test_query_layout():
    dims = np.arange(kvb.DIMS, dtype=np.uint16) + 0x3F00
    beats = kvb.query_to_beats(dims, 6, 1)
    expect_hex("beat 0 user", beats[0] >> 256, 0x1E)
    expect_hex("beat 1 user", beats[1] >> 256, 0x0E)
    expect_hex("beat 2 dim 33", (beats[2] >> 16) & 0xFFFF, 0x3F21)


def test_run_case_streams():
    rng = np.random.RandomState(21)
    block_a = random_block(rng)
    block_b = random_block(rng)
    garbage = random_block(rng)
    query_0 = random_query(rng)
    query_1 = random_query(rng)
    query_0_next = random_query(rng)

    # Request 1 on branches 0 and 1, a dropped block, then request 2 on branch 0
    descriptors = [
        descriptor(0, 0x03, 0x03, 0x02, 16, tag=0x11),
        descriptor(1, 0x00, 0x00, 0x00, 16, tag=0x99),
        descriptor(1, 0x01, 0x00, 0x01, 7, tag=0x12),
        descriptor(0, 0x01, 0x01, 0x01, 16, resident=True, query_set=1, tag=0x21),
        descriptor(2, 0x01, 0x01, 0x01, 3, tag=0x31),
    ]
    fill = kvb.block_to_fill(*block_a) + kvb.block_to_fill(*garbage) + kvb.block_to_fill(*block_b)
    fill += kvb.block_to_fill(*block_b)
    queries = kvb.query_to_beats(query_0, 0, 0) + kvb.query_to_beats(query_0, 1, 0)
    queries += kvb.query_to_beats(query_1, 0, 1) + kvb.query_to_beats(query_0_next, 0, 0)

    results = kvb.run_case(descriptors, fill, queries)
    expect_equal("order", [(r.branch, r.tag) for r in results], [(1, 0x11), (0, 0x12), (0, 0x21), (0, 0x31)])

    # Compare with pairs run directly
    _, branch_1 = kvb.process_pair(None, query_0, *block_a, 16, True, True)
    state, _ = kvb.process_pair(None, query_0, *block_a, 16, True, False)
    _, branch_0 = kvb.process_pair(state, query_0, *block_b, 7, False, True)
    _, resident = kvb.process_pair(None, query_1, *block_a, 16, True, True)
    _, next_query = kvb.process_pair(None, query_0_next, *block_b, 3, True, True)
    for result, want in zip(results, [branch_1, branch_0, resident, next_query]):
        assert np.array_equal(kvb.beats_to_dims(result.beats), want), f"result tag 0x{result.tag:X} differs"


def test_run_case_missing_fill():
    rng = np.random.RandomState(22)
    queries = kvb.query_to_beats(random_query(rng), 0, 0)
    try:
        kvb.run_case([descriptor(0, 0x01, 0x01, 0x01)], [], queries)
    except kvb.ModelError:
        return
    raise AssertionError("a descriptor without fill was accepted")


# Case generator

def test_deadlock_check():
    import gen_cases

    def describe(slot, branches, resident=False):
        return kvb.Descriptor(slot, branches, branches, branches, 16, resident, 0, 0)

    # Slot 0 passes from branch 1 to branch 0, and branch 1's query is loaded last
    descriptors = [describe(0, 0x02), describe(0, 0x01)]
    gen_cases.check_deadlock(descriptors, [(0, 1), (0, 0)])
    try:
        gen_cases.check_deadlock(descriptors + [describe(1, 0x01)], [(0, 0), (0, 0), (0, 1)])
    except gen_cases.GenerationError as error:
        assert "deadlock" in str(error), str(error)
    else:
        raise AssertionError("a deadlocked case passed")


def test_wrong_value_fails():
    try:
        expect_hex("E(0) against a wrong value", kvb.exp_bf16(0.0), 0x3F81)
    except AssertionError:
        return
    raise AssertionError("a wrong expected value passed")


TESTS = [
    test_e4m3_decode,
    test_bf16_decode,
    test_fp32_rounding,
    test_fp32_against_exact,
    test_subnormal_flush,
    test_bf16_rounding,
    test_exp_table,
    test_recip_table,
    test_exp_zero,
    test_exp_minus_inf,
    test_exp_values,
    test_reciprocal,
    test_block_sum,
    test_score_order,
    test_one_token_block,
    test_two_block_softmax,
    test_rescale_on_new_max,
    test_padding_ignored,
    test_nan_value,
    test_minus_inf_score,
    test_unspecified_scores,
    test_descriptor_fields,
    test_fill_layout,
    test_query_layout,
    test_run_case_streams,
    test_run_case_missing_fill,
    test_deadlock_check,
    test_wrong_value_fails,
]


def main():
    failed = 0
    for test in TESTS:
        try:
            test()
        except Exception as error:
            failed += 1
            print(f"FAIL {test.__name__}: {error}")
        else:
            print(f"pass {test.__name__}")

    print(f"{len(TESTS) - failed} of {len(TESTS)} tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
