#!/usr/bin/env python3
"""Testbench cases that the testbench replays over a sweep of input timings."""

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

E4M3_NAN = 0x7F


def scores(query, keys):
    query_fp32 = kvb.bf16_to_fp32(cases.to_bf16(query))
    return kvb.scaled_scores(query_fp32, kvb.e4m3_to_fp32(keys), kvb.TOKENS)


def require(case, condition, what):
    if not condition:
        raise cases.GenerationError(f"case {case.name}: {what}")


def case_stalemax():
    case = cases.Case("stalemax", 119, "a second pair whose block max lies between the running max before and after the first pair")
    branch = 3
    mask = 1 << branch
    earlier_slot = 12
    second_slot = 13
    first_slot = 14

    # Keys along one direction on a single token of each block, and small ones elsewhere
    direction = case.rng.standard_normal(kvb.DIMS)

    def keys(token, scale):
        codes = cases.to_e4m3(0.25 * case.rng.standard_normal((kvb.TOKENS, kvb.DIMS)))
        codes[token] = cases.to_e4m3(scale * direction)
        return codes

    earlier_keys = keys(3, 1.0)
    second_keys = keys(0, 1.0)

    # Fill the earlier request's slot and the second block's slot under branch 6
    case.query(6, 0)
    case.describe(earlier_slot, 0x40, 0x40, 0x00, block=cases.code_block(case, earlier_keys))
    case.describe(second_slot, 0x40, 0x00, 0x40, block=cases.code_block(case, second_keys))

    # Variant 0 puts the second block's max between an earlier max below it and a first-block max above it, variant 1 the other way round
    for earlier_scale, first_scale in ((0.5, 2.0), (2.0, 0.5)):
        query = 0.35 * direction
        earlier_query = earlier_scale * query
        first_keys = keys(5, first_scale)
        earlier_max = scores(earlier_query, earlier_keys).max()
        first_max = scores(query, first_keys).max()
        second = scores(query, second_keys)
        require(case, second[0] == second.max() and second[0] > second[1:].max() + 1.0, "token 0 must hold the second block's max")
        low, high = sorted((earlier_max, first_max))
        require(case, low + 1.0 < second[0] < high - 1.0, "the second block's max must lie well between the two earlier maxima")

        # The earlier one-block request, then the two-block request
        case.query(branch, 0, earlier_query)
        case.describe(earlier_slot, mask, mask, mask, resident=True, query_set=0)
        case.query(branch, 1, query)
        case.describe(first_slot, mask, mask, 0x00, query_set=1, block=cases.code_block(case, first_keys))
        case.describe(second_slot, mask, 0x00, mask, resident=True, query_set=1)
    return case


def case_slowfill():
    case = cases.Case("slowfill", 120, "every slot filled, then a block with NaN in V on branch 4 behind resident blocks of branches 0 to 2")
    slow_slot = 15

    # One-block requests fill every slot
    for slot in range(kvb.SLOTS):
        branch = slot % kvb.BRANCHES
        query_set = slot // kvb.BRANCHES
        case.query(branch, query_set)
        case.describe(slot, 1 << branch, 1 << branch, 1 << branch, query_set=query_set)

    # Put a NaN of V on one valid token of every slice, in dims 0 to 7 and 8 to 15 by turns
    key_codes, value_codes = case.block()
    for slice_index in range(kvb.SLICES):
        dim = kvb.SLICE_DIMS * slice_index + (3 + 5 * slice_index) % kvb.SLICE_DIMS
        value_codes[2 * slice_index + 1, dim] = E4M3_NAN

    # The slow block for branch 4 first, then resident blocks for branches 0, 1 and 2
    for branch in (0, 1, 2, 4):
        case.query(branch, 0)
    case.describe(slow_slot, 0x10, 0x10, 0x10, query_set=0, block=(key_codes, value_codes))
    for branch in (0, 1, 2):
        case.describe(branch, 1 << branch, 1 << branch, 1 << branch, resident=True, query_set=0)
    return case


CASES = [
    case_stalemax,
    case_slowfill,
]


def main():
    parser = argparse.ArgumentParser(description="Write the swept testbench cases from the reference model.")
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
    print(f"PASS {len(CASES)} swept cases match the model")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (cases.GenerationError, kvb.ModelError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
