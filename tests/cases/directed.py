#!/usr/bin/env python3
"""Directed testbench cases beside the model's own."""

import argparse
import filecmp
import os
import sys
import tempfile

import numpy as np

CASES_DIR = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(CASES_DIR))
sys.path.insert(0, os.path.join(ROOT, "model"))

import gen_cases as cases
import kvb_model as kvb

E4M3_ONE = 0x38
E4M3_EIGHT = 0x50
NEGATIVE_ZERO = 0x80
MOST_NEGATIVE = 0xFE
HUGE = 2.0 ** 120


def scores(query, keys, count=kvb.TOKENS):
    query_fp32 = kvb.bf16_to_fp32(cases.to_bf16(query))
    return kvb.scaled_scores(query_fp32, kvb.e4m3_to_fp32(keys), count)


def random_keys(case, scale=1.0):
    return cases.to_e4m3(scale * case.rng.standard_normal((kvb.TOKENS, kvb.DIMS)))


def padded(case, keys, count):
    block = cases.code_block(case, keys, count)
    block[0][count:] = cases.PAD_NAN
    block[1][count:] = cases.PAD_NAN
    return block


def require(case, condition, what):
    if not condition:
        raise cases.GenerationError(f"case {case.name}: {what}")


def chunks(total):
    """Split an integer into parts of at most 8 significant bits, as BF16 probabilities x 2^24 hold."""
    parts = []
    while total:
        shift = max(total.bit_length() - 8, 0)
        parts.append((total >> shift) << shift)
        total -= parts[-1]
    return parts


def probability_bits(chunk):
    """BF16 code of chunk x 2^-24."""
    significand = chunk >> max(chunk.bit_length() - 8, 0)
    power = chunk.bit_length() - 1 - 24
    return (power + 127) << 7 | (significand << (8 - significand.bit_length()) & 0x7F)


def case_blockmax():
    case = cases.Case("blockmax", 114, "block max from a first score of +0, -0 or minus infinity, then raised")
    huge_dim = 37

    # Token 0 scores +0, and later tokens score above it
    query = 4.0 * case.rng.standard_normal(kvb.DIMS)
    keys = random_keys(case)
    keys[0, :] = 0
    x = scores(query, keys)
    require(case, x[0] == 0 and not np.signbit(x[0]) and x[1:].max() > 1.0, "branch 0 needs +0 first and a higher score later")
    case.query(0, 0, query)
    case.describe(0, 0x01, 0x01, 0x01, block=cases.code_block(case, keys))

    # Token 0 scores -0: every query dim is positive and every key of token 0 is -0
    query = 4.0 * np.abs(case.rng.standard_normal(kvb.DIMS)) + 0.25
    keys = random_keys(case)
    keys[0, :] = NEGATIVE_ZERO
    x = scores(query, keys)
    require(case, x[0] == 0 and np.signbit(x[0]) and x[1:].max() > 1.0, "branch 1 needs -0 first and a higher score later")
    case.query(1, 0, query)
    case.describe(1, 0x02, 0x02, 0x02, block=cases.code_block(case, keys))

    # Token 0 overflows to -inf on one huge query dim, where every other token has a zero key
    query = case.rng.standard_normal(kvb.DIMS)
    query[huge_dim] = HUGE
    keys = random_keys(case)
    keys[:, huge_dim] = 0
    keys[0, huge_dim] = MOST_NEGATIVE
    x = scores(query, keys, 11)
    require(case, x[0] == -np.inf and np.all(np.isfinite(x[1:11])), "branch 2 needs -inf first and finite scores after it")
    case.query(2, 0, query)
    case.describe(2, 0x04, 0x04, 0x04, 11, block=padded(case, keys, 11))

    # Two blocks, the second starting at -inf and rising above the first block's max
    query = case.rng.standard_normal(kvb.DIMS)
    query[huge_dim] = HUGE
    direction = np.where(query > 0, 1.0, -1.0)
    direction[huge_dim] = 0.0
    first_keys = random_keys(case)
    first_keys[:, huge_dim] = 0
    second_keys = cases.to_e4m3(direction + 0.25 * case.rng.standard_normal((kvb.TOKENS, kvb.DIMS)))
    second_keys[:, huge_dim] = 0
    second_keys[0, huge_dim] = MOST_NEGATIVE
    x_first = scores(query, first_keys)
    x_second = scores(query, second_keys)
    require(case, x_second[0] == -np.inf and x_second[1:].min() > x_first.max(), "branch 3 needs its second block above its first")
    case.query(3, 0, query)
    case.describe(3, 0x08, 0x08, 0x00, block=cases.code_block(case, first_keys))
    case.describe(4, 0x08, 0x00, 0x08, block=cases.code_block(case, second_keys))
    return case


def case_blocksum():
    case = cases.Case("blocksum", 115, "a block sum above 2^25 rounded up by its sticky bit, then carried to a reciprocal table step")

    # Each chosen probability comes from one token whose score is split over three query dims with unit keys.
    # Tokens with zero keys score 0, which is the max, so their probability is 1.
    query = np.zeros(kvb.DIMS)
    next_dim = 0

    def place(keys, token, chunk):
        nonlocal next_dim
        parts = cases.split_score(-cases.score_for_probability(probability_bits(chunk)))
        for value in parts:
            query[next_dim] = value
            keys[token, next_dim] = E4M3_ONE
            next_dim += 1

    # The first block sums to 2^25 + 3: guard and sticky set, lowest kept bit clear, so l rounds up to 2 + 2^-22
    first_keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    place(first_keys, 2, 2)
    place(first_keys, 3, 1)

    # The second block adds 1 + 3/128 - 2^-22, so l reaches 3 + 3/128, the first value of reciprocal entry 131
    step = 131
    require(case, kvb.RT_TABLE[step] != kvb.RT_TABLE[step - 1], "reciprocal entries either side of the step must differ")
    second_keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    for token, chunk in enumerate(chunks((step - 128) * 2 ** 17 - 4), start=1):
        place(second_keys, token, chunk)
    count = 4
    require(case, next_dim <= kvb.DIMS, "the probabilities need more query dims than there are")

    case.query(0, 0, query)
    case.describe(0, 0x01, 0x01, 0x00, count, block=padded(case, first_keys, count))
    case.describe(1, 0x01, 0x00, 0x01, count, block=padded(case, second_keys, count))
    return case


def case_fourpairs():
    case = cases.Case("fourpairs", 116, "four one-block requests on one slot, then four more on a new block in that slot")

    # Branches 0 to 3 read slot 3, and branches 4 to 7 the next block written there
    for branch in range(kvb.BRANCHES):
        case.query(branch, 0)
    case.describe(3, 0x0F, 0x0F, 0x0F)
    case.describe(3, 0xF0, 0xF0, 0xF0)
    return case


def case_rescalewait():
    case = cases.Case("rescalewait", 117, "second blocks of branches 2 and 3 whose probabilities wait behind a pair stalled on V")

    # Branches 2 and 3 score slot 1 between -4 and -2, so their running max is negative with exponent field 128
    keys = random_keys(case, 0.5)
    keys[:, kvb.DIMS - 1] = E4M3_EIGHT
    for branch in (2, 3):
        query = 0.5 * case.rng.standard_normal(kvb.DIMS)
        query[kvb.DIMS - 1] = -4.0
        x = scores(query, keys)
        require(case, -4.0 <= x.max() < -2.0, f"branch {branch} needs its max between -4 and -2")
        case.query(branch, 0, query)
    block = cases.code_block(case, keys)
    case.describe(1, 0x0C, 0x0C, 0x00, block=block)

    # Slot 2 through a request of branch 4, then slot 0 for branch 0, whose fill the testbench pauses in V
    case.query(4, 0)
    case.describe(2, 0x10, 0x10, 0x10)
    case.query(0, 0)
    case.describe(0, 0x01, 0x01, 0x01)

    # Branch 1 on slot 1, then the last blocks of branches 2 and 3 on slot 2
    case.query(1, 0)
    case.describe(1, 0x02, 0x02, 0x02, resident=True)
    case.describe(2, 0x0C, 0x00, 0x0C, resident=True)
    return case


def case_creditwait():
    case = cases.Case("creditwait", 118, "a request that waits for an output credit, with and without a descriptor waiting for its fill")

    # Branches 0 to 3 take every credit, and branch 4 waits for one
    for branch in range(5):
        case.query(branch, 0)
    case.describe(0, 0x0F, 0x0F, 0x0F, query_set=0)
    case.describe(1, 0x10, 0x10, 0x10, query_set=0)

    # The same on resident blocks in query set 1, then a block for branch 5 whose fill comes last
    for branch in range(5):
        case.query(branch, 1)
    case.query(5, 0)
    case.describe(0, 0x0F, 0x0F, 0x0F, resident=True, query_set=1)
    case.describe(1, 0x10, 0x10, 0x10, resident=True, query_set=1)
    case.describe(2, 0x20, 0x20, 0x20, query_set=0)
    return case


CASES = [
    case_blockmax,
    case_blocksum,
    case_fourpairs,
    case_rescalewait,
    case_creditwait,
]


def main():
    parser = argparse.ArgumentParser(description="Write the directed testbench cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="regenerate into a scratch folder and compare")
    arguments = parser.parse_args()

    if not arguments.check:
        for build in CASES:
            summary = cases.write_case(build(), CASES_DIR)
            print(f"{summary['name']}: {summary['descriptors']} descriptors, {summary['pairs']} pairs, {summary['results']} results")
        return 0

    differences = []
    with tempfile.TemporaryDirectory() as scratch:
        for build in CASES:
            case = build()
            cases.write_case(case, scratch)
            for name in cases.FILES:
                kept = os.path.join(CASES_DIR, case.name, name)
                if not os.path.exists(kept) or not filecmp.cmp(os.path.join(scratch, case.name, name), kept, shallow=False):
                    differences.append(os.path.join(case.name, name))
    for name in differences:
        print(f"FAIL {name} differs from the model")
    if differences:
        return 1
    print(f"PASS {len(CASES)} directed cases match the model")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (cases.GenerationError, kvb.ModelError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
