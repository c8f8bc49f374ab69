#!/usr/bin/env python3
"""Vector generator for the arithmetic unit tests."""

import argparse
import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

QNAN32 = 0x7FC00000
QNAN16 = 0x7FC0
LOG2E_Q16 = 94548


# Decode formats to exact values

def decode(bits, exp_bits, man_bits, has_inf=True):
    sign = -1 if bits >> (exp_bits + man_bits) & 1 else 1
    field = (bits >> man_bits) & ((1 << exp_bits) - 1)
    mantissa = bits & ((1 << man_bits) - 1)
    bias = (1 << (exp_bits - 1)) - 1
    if has_inf and field == (1 << exp_bits) - 1:
        return math.nan if mantissa else sign * math.inf
    if field == 0:
        return sign * Fraction(mantissa, 1 << man_bits) * Fraction(2) ** (1 - bias)
    return sign * Fraction((1 << man_bits) + mantissa, 1 << man_bits) * Fraction(2) ** (field - bias)


def fp32_value(bits):
    return decode(bits, 8, 23)


def bf16_value(bits):
    return decode(bits, 8, 7)


def e4m3_value(bits):
    if bits & 0x7F == 0x7F:
        return math.nan
    return decode(bits, 4, 3, has_inf=False)


def is_nan(value):
    return isinstance(value, float) and math.isnan(value)


# Encode exact values with IEEE rounding, then flush subnormals

def round_half_even(value):
    whole = value.numerator // value.denominator
    rest = value - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2):
        whole += 1
    return whole


def encode(value, exp_bits, man_bits, negative_zero=False, flush=True):
    sign_bit = 1 << (exp_bits + man_bits)
    inf_bits = ((1 << exp_bits) - 1) << man_bits
    if is_nan(value):
        raise ValueError("NaN has no single encoding")
    negative = value < 0 or (value == 0 and negative_zero)
    sign = sign_bit if negative else 0
    if isinstance(value, float):
        return sign | inf_bits
    magnitude = abs(value)
    if magnitude == 0:
        return sign
    bias = (1 << (exp_bits - 1)) - 1
    exponent = magnitude.numerator.bit_length() - magnitude.denominator.bit_length()
    if Fraction(2) ** exponent > magnitude:
        exponent -= 1
    exponent = max(exponent, 1 - bias)
    steps = round_half_even(magnitude / Fraction(2) ** (exponent - man_bits))
    if steps >= 1 << (man_bits + 1):
        steps >>= 1
        exponent += 1
    if steps < 1 << man_bits:
        return sign if flush else sign | steps
    field = exponent + bias
    if field >= (1 << exp_bits) - 1:
        return sign | inf_bits
    return sign | (field << man_bits) | (steps - (1 << man_bits))


def to_fp32(value, negative_zero=False):
    return encode(value, 8, 23, negative_zero)


def to_bf16(value, negative_zero=False):
    return encode(value, 8, 7, negative_zero)


def flush32(bits):
    if (bits >> 23) & 0xFF == 0:
        return bits & 0x80000000
    if (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF:
        return QNAN32
    return bits


# Reference results

def ref_add(a, b):
    with np.errstate(all="ignore"):
        total = np.array([a], np.uint32).view(np.float32) + np.array([b], np.uint32).view(np.float32)
    result = flush32(int(total.view(np.uint32)[0]))
    value_a = fp32_value(a)
    value_b = fp32_value(b)
    if not (is_nan(value_a) or is_nan(value_b) or isinstance(value_a, float) or isinstance(value_b, float)):
        exact = value_a + value_b
        check = to_fp32(exact, negative_zero=bool(a >> 31 & b >> 31))
        assert check == result, (hex(a), hex(b), hex(check), hex(result))
    return result


def ref_mul(a, b):
    # BF16 subnormals count as zero.
    if (b >> 7) & 0xFF == 0:
        b &= 0x8000
    with np.errstate(all="ignore"):
        product = np.array([a], np.uint32).view(np.float32) * np.array([b << 16], np.uint32).view(np.float32)
    result = flush32(int(product.view(np.uint32)[0]))
    value_a = fp32_value(a)
    value_b = bf16_value(b)
    if not (is_nan(value_a) or is_nan(value_b) or isinstance(value_a, float) or isinstance(value_b, float)):
        check = to_fp32(value_a * value_b, negative_zero=bool((a >> 31) ^ (b >> 15)))
        assert check == result, (hex(a), hex(b), hex(check), hex(result))
    return result


def ref_mul_bf16_e4m3(a, b):
    value_a = bf16_value(a) if (a >> 7) & 0xFF else 0
    value_b = e4m3_value(b)
    negative = bool((a >> 15) ^ (b >> 7))
    if is_nan(value_a) or is_nan(value_b):
        return QNAN32
    if isinstance(value_a, float):
        if value_b == 0:
            return QNAN32
        return to_fp32(math.inf if not negative else -math.inf)
    product = value_a * value_b
    result = to_fp32(product, negative_zero=negative)
    if product != 0 and (result >> 23) & 0xFF not in (0, 0xFF):
        assert fp32_value(result) == product, "product must be exact"
    return result


def ref_fp32_to_bf16(a):
    value = fp32_value(a)
    if is_nan(value):
        return QNAN16
    return to_bf16(value, negative_zero=bool(a >> 31))


def ref_greater(a, b):
    value_a = fp32_value(a)
    value_b = fp32_value(b)
    if is_nan(value_a) or is_nan(value_b):
        return 0
    return int(value_a > value_b)


def exp_mantissa_table():
    table = []
    for index in range(256):
        scaled = 128 * math.exp2(index / 256)
        assert abs(scaled - math.floor(scaled) - 0.5) > 1e-9
        table.append(min(127, round(scaled) - 128))
    return table


EXP_TABLE = exp_mantissa_table()


def ref_exp(d):
    value = fp32_value(d)
    if isinstance(value, float):
        fixed = -(1 << 23) if value < 0 else 0
    else:
        fixed = int(value * 65536)
    fixed = max(-(1 << 23), min(0, fixed))
    scaled = (fixed * LOG2E_Q16) // 65536
    power = scaled >> 16
    fraction = scaled & 0xFFFF
    if power + 127 < 1:
        return 0
    return ((power + 127) << 7) | EXP_TABLE[fraction >> 8]


def ref_recip(l_bits):
    exponent = ((l_bits >> 23) & 0xFF) - 127
    index = (l_bits & 0x7FFFFF) >> 15
    seed = to_bf16(1 / (1 + Fraction(2 * index + 1, 512)))
    field = ((seed >> 7) & 0xFF) - exponent
    if field < 1:
        return 0
    return (field << 7) | (seed & 0x7F)


def ref_bf16_fix24(p):
    value = abs(bf16_value(p)) if (p >> 7) & 0xFF else 0
    return math.floor(value * (1 << 24))


def ref_fix24_to_fp32(total):
    return to_fp32(Fraction(total, 1 << 24))


# Input patterns

def f32(x):
    return int(np.array([x], np.float32).view(np.uint32)[0])


def fp32_bits(rng, exponent=None, sign=None):
    if exponent is None:
        exponent = rng.randrange(256)
    if sign is None:
        sign = rng.randrange(2)
    return (sign << 31) | (exponent << 23) | rng.getrandbits(23)


def near_exponent(rng, low, high):
    return max(0, min(255, rng.randint(low, high)))


SPECIAL32 = [0x00000000, 0x80000000, 0x3F800000, 0xBF800000, 0x00800000, 0x80800000, 0x007FFFFF,
             0x807FFFFF, 0x00000001, 0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000, 0xFF800000, 0x7FC00000,
             0x40000000, 0x3FFFFFFF, 0x4B800000, 0x33800000, 0x00FFFFFF]

SPECIAL16 = [0x0000, 0x8000, 0x3F80, 0xBF80, 0x0080, 0x8080, 0x007F, 0x0001, 0x7F7F, 0xFF7F, 0x7F80,
             0xFF80, 0x7FC0, 0x3FC0, 0x3F00, 0x3F01, 0x4000]


def add_inputs(rng, count):
    pairs = [(x, y) for x in SPECIAL32 for y in SPECIAL32]
    for _ in range(count):
        kind = rng.randrange(8)
        if kind == 0:
            pairs.append((rng.getrandbits(32), rng.getrandbits(32)))
        elif kind == 1:
            # Close exponents with cancellation
            exponent = rng.randrange(1, 255)
            pairs.append((fp32_bits(rng, exponent), fp32_bits(rng, near_exponent(rng, exponent - 2, exponent + 2))))
        elif kind == 2:
            # Operand against its own negation, off by a few ulps
            x = fp32_bits(rng, rng.randrange(0, 255))
            pairs.append((x, (x ^ 0x80000000) + rng.randint(-3, 3) & 0xFFFFFFFF))
        elif kind == 3:
            # Exact ties and near ties
            exponent = rng.randrange(30, 250)
            x = fp32_bits(rng, exponent)
            y = (rng.randrange(2) << 31) | ((exponent - rng.choice([24, 25, 26])) << 23) | rng.choice([0, 0, 1, 0x7FFFFF])
            pairs.append((x, y))
        elif kind == 4:
            # Near overflow
            pairs.append((fp32_bits(rng, rng.randrange(250, 255), 0), fp32_bits(rng, rng.randrange(240, 255), 0)))
        elif kind == 5:
            # Near underflow and subnormals
            pairs.append((fp32_bits(rng, rng.randrange(0, 4)), fp32_bits(rng, rng.randrange(0, 4))))
        elif kind == 6:
            exponent = rng.randrange(1, 255)
            pairs.append((fp32_bits(rng, exponent), fp32_bits(rng, near_exponent(rng, exponent - 30, exponent + 30))))
        else:
            pairs.append((fp32_bits(rng, rng.randrange(100, 150)), fp32_bits(rng, rng.randrange(100, 150))))
    return pairs


def mul_inputs(rng, count):
    pairs = [(x, y) for x in SPECIAL32 for y in SPECIAL16]
    # Products at and around the smallest normal
    pairs += [(0x00FFFFFF, 0x3F00), (0x00FFFFFE, 0x3F00), (0x80FFFFFF, 0x3F00), (0x00FFFFFF, 0x3F01),
              (0x007FFFFF, 0x3F80), (0x007FFFFF, 0x4000), (0x00400000, 0x4000), (0x01000000, 0x3F00)]
    for _ in range(count):
        kind = rng.randrange(7)
        if kind == 0:
            pairs.append((rng.getrandbits(32), rng.getrandbits(16)))
        elif kind == 1:
            # Ties from a short multiplier
            pairs.append((fp32_bits(rng, rng.randrange(60, 200)), rng.choice([0x3FC0, 0xBFC0, 0x3FA0, 0x4040, 0x3F90])))
        elif kind == 2:
            # Near overflow
            exponent = rng.randrange(120, 255)
            pairs.append((fp32_bits(rng, exponent), (rng.randrange(2) << 15) | (near_exponent(rng, 254 - exponent + 124, 254 - exponent + 130) << 7) | rng.getrandbits(7)))
        elif kind == 3:
            # Near underflow
            exponent = rng.randrange(1, 130)
            pairs.append((fp32_bits(rng, exponent), (rng.randrange(2) << 15) | (near_exponent(rng, 127 - exponent - 2, 127 - exponent + 2) << 7) | rng.getrandbits(7)))
        elif kind == 4:
            # Subnormal FP32 operand
            pairs.append((fp32_bits(rng, 0), (rng.randrange(2) << 15) | (rng.randrange(100, 160) << 7) | rng.getrandbits(7)))
        elif kind == 5:
            # All-ones significands just under the smallest normal
            pairs.append(((rng.randrange(2) << 31) | (rng.randrange(1, 4) << 23) | 0x7FFFFF - rng.randrange(3), rng.choice([0x3F00, 0x3E80, 0x3E00, 0x3F7F])))
        else:
            pairs.append((fp32_bits(rng, rng.randrange(100, 160)), (rng.randrange(2) << 15) | (rng.randrange(100, 160) << 7) | rng.getrandbits(7)))
    return pairs


def mul_bf16_e4m3_inputs(rng, count):
    bf16_picks = SPECIAL16 + [0x0100, 0x0180, 0x0380, 0x0400, 0x7E80, 0x7F00, 0x7B00, 0x7B80]
    pairs = [(x, y) for x in bf16_picks for y in range(256)]
    for _ in range(count):
        if rng.randrange(3):
            pairs.append((rng.getrandbits(16), rng.getrandbits(8)))
        else:
            # Exponents near both ends of the FP32 range
            field = rng.choice([rng.randrange(1, 12), rng.randrange(240, 255)])
            pairs.append(((rng.randrange(2) << 15) | (field << 7) | rng.getrandbits(7), rng.getrandbits(8)))
    return pairs


def to_bf16_inputs(rng, count):
    values = list(SPECIAL32) + [0x7F7F8000, 0x7F7F7FFF, 0x7F7F8001, 0xFF7F8000, 0x007F8000, 0x007F7FFF,
                                0x00008000, 0x00018000, 0x3F808000, 0x3F818000, 0x3F807FFF, 0x3F808001]
    for _ in range(count):
        kind = rng.randrange(4)
        if kind == 0:
            values.append(rng.getrandbits(32))
        elif kind == 1:
            # Exact ties
            values.append((rng.getrandbits(16) << 16) | 0x8000)
        elif kind == 2:
            values.append((rng.getrandbits(16) << 16) | rng.choice([0x7FFF, 0x8001, 0xFFFF, 0x0001]))
        else:
            values.append(fp32_bits(rng, rng.choice([0, 1, 2, 253, 254])))
    return values


def greater_inputs(rng, count):
    pairs = [(x, y) for x in SPECIAL32 for y in SPECIAL32]
    for _ in range(count):
        kind = rng.randrange(4)
        x = rng.getrandbits(32)
        if kind == 0:
            pairs.append((x, rng.getrandbits(32)))
        elif kind == 1:
            pairs.append((x, x))
        elif kind == 2:
            pairs.append((x, (x + rng.choice([-1, 1])) & 0xFFFFFFFF))
        else:
            pairs.append((x, x ^ 0x80000000))
    return pairs


def exp_inputs(rng, count):
    values = [0x00000000, 0x80000000, 0xFF800000, f32(-128.0), 0xC3000001, 0xC2FFFFFF, f32(-127.0),
              0x80000001, 0x807FFFFF, 0x80800000, f32(-2.0 ** -16), 0xB7800001, 0xB77FFFFF, f32(-1.0)]
    values += [f32(-np.float32(126 * math.log(2))) + delta for delta in range(-64, 65)]
    for _ in range(count):
        kind = rng.randrange(3)
        if kind == 0:
            values.append(fp32_bits(rng, rng.randrange(100, 135), 1))
        elif kind == 1:
            values.append(f32(-rng.uniform(0, 128)))
        else:
            values.append(f32(-rng.uniform(80, 95)))
    return values


def recip_inputs(rng, count):
    values = [0x3F800000, 0x3FFFFFFF, 0x40000000, 0x3F800001, 0x7F7FFFFF, f32(2.0 ** 100), f32(2.0 ** 125),
              0x7E7FFFFF, 0x7E800000, 0x7EFFFFFF, 0x7F000000]
    values += [(127 << 23) | (index << 15) | rng.getrandbits(15) for index in range(256)]
    for _ in range(count):
        values.append(fp32_bits(rng, rng.choice([rng.randrange(127, 140), rng.randrange(127, 255)]), 0))
    return values


def fix24_inputs(rng, count):
    return list(range(0x3F81)) + [0x8000]


def fix24_to_fp32_inputs(rng, count):
    values = [0, 1, 2, 3, 1 << 24, (1 << 24) - 1, (1 << 28), (1 << 29) - 1, (1 << 28) | 0x10, (1 << 28) | 0x30,
              (1 << 28) | 0x11, (1 << 28) | 0x2F, (1 << 29) - 16, (1 << 25) | 1, (1 << 25) | 3]
    for _ in range(count):
        width = rng.randrange(1, 30)
        total = rng.getrandbits(width) | (1 << (width - 1))
        if rng.randrange(4) == 0:
            total = (total & ~0x1F) | rng.choice([0x10, 0x30, 0x0F, 0x11])
        values.append(total & ((1 << 29) - 1))
    return values


# Vector files

UNITS = {
    "add": (add_inputs, lambda v: ref_add(*v), [32, 32], 32),
    "mul": (mul_inputs, lambda v: ref_mul(*v), [32, 16], 32),
    "mul_bf16_e4m3": (mul_bf16_e4m3_inputs, lambda v: ref_mul_bf16_e4m3(*v), [16, 8], 32),
    "fp32_to_bf16": (to_bf16_inputs, ref_fp32_to_bf16, [32], 16),
    "greater": (greater_inputs, lambda v: ref_greater(*v), [32, 32], 4),
    "exp": (exp_inputs, ref_exp, [32], 16),
    "recip": (recip_inputs, ref_recip, [32], 16),
    "bf16_fix24": (fix24_inputs, ref_bf16_fix24, [16], 28),
    "fix24_to_fp32": (fix24_to_fp32_inputs, ref_fix24_to_fp32, [32], 32),
}

MAX_VECTORS = 65535


def write_unit(folder, name, inputs, reference, widths, result_width):
    lines = []
    for vector in inputs:
        fields = vector if isinstance(vector, tuple) else (vector,)
        word = 0
        for value, width in zip(fields, widths):
            word = (word << width) | value
        word = (word << result_width) | reference(vector)
        lines.append(f"{word:0{(sum(widths) + result_width) // 4}x}")
    assert len(lines) <= MAX_VECTORS
    text = f"{len(lines):x}\n" + "\n".join(lines) + "\n"
    (folder / f"{name}.hex").write_text(text)
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path, help="folder for the .hex files")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=20000, help="random vectors per unit")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for index, (name, (make_inputs, reference, widths, result_width)) in enumerate(UNITS.items()):
        rng = random.Random(args.seed * 1000 + index)
        count = write_unit(args.out, name, make_inputs(rng, args.count), reference, widths, result_width)
        print(f"gen_vectors: {name}: {count} vectors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
