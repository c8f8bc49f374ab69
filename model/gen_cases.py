#!/usr/bin/env python3
# kvb testbench case generator

import argparse
import filecmp
import math
import os
import sys

import numpy as np

MODEL_DIR = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, MODEL_DIR)

import kvb_model as kvb

ROOT = os.path.dirname(MODEL_DIR)
CASES_DIR = os.path.join(ROOT, "tests", "cases")
CHECK_DIR = os.path.join(ROOT, "build", "model", "cases")

PAD_NAN = 0x7F
FILES = ["desc.hex", "fill.hex", "query.hex", "expect.hex", "counts.hex"]


class GenerationError(Exception):
    pass


# Value encoding

def _finite_e4m3():
    codes = [code for code in range(128) if not math.isnan(kvb.E4M3_TABLE[code])]
    values = np.array([float(kvb.E4M3_TABLE[code]) for code in codes])
    order = np.argsort(values, kind="stable")
    return np.array(codes)[order], values[order]


E4M3_CODES, E4M3_VALUES = _finite_e4m3()


def to_e4m3(values):
    """Nearest E4M3 code, ties to the even code, saturating at 448."""
    values = np.asarray(values, dtype=np.float64)
    magnitude = np.minimum(np.abs(values), E4M3_VALUES[-1])
    upper = np.clip(np.searchsorted(E4M3_VALUES, magnitude), 1, len(E4M3_VALUES) - 1)
    lower = upper - 1
    below = magnitude - E4M3_VALUES[lower]
    above = E4M3_VALUES[upper] - magnitude
    take_upper = (above < below) | ((above == below) & (E4M3_CODES[upper] % 2 == 0))
    codes = np.where(take_upper, E4M3_CODES[upper], E4M3_CODES[lower])
    sign = np.where(np.signbit(values) & (codes != 0), 0x80, 0)
    return (codes | sign).astype(np.uint8)


def to_bf16(values):
    return kvb.fp32_to_bf16(np.asarray(values, dtype=np.float32))


# Case assembly

class Case:
    def __init__(self, name, seed, title):
        self.name = name
        self.title = title
        self.rng = np.random.RandomState(seed)
        self.descriptors = []
        self.fill = []
        self.query_beats = []
        self.query_order = []

    def block(self, count=16, pad=None, keys=None):
        """Random K and V codes, with padding tokens set to a fixed code if given."""
        if keys is None:
            keys = self.rng.standard_normal((kvb.TOKENS, kvb.DIMS))
        key_codes = to_e4m3(keys)
        value_codes = to_e4m3(self.rng.standard_normal((kvb.TOKENS, kvb.DIMS)))
        if pad is not None:
            key_codes[count:] = pad
            value_codes[count:] = pad
        return key_codes, value_codes

    def query(self, branch, query_set, values=None):
        if values is None:
            values = self.rng.standard_normal(kvb.DIMS)
        self.query_beats += kvb.query_to_beats(to_bf16(values), branch, query_set)
        self.query_order.append((query_set, branch))

    def describe(self, slot, branches, first, last, count=16, resident=False, query_set=0, block=None):
        """Append one descriptor, and its fill block unless it is resident."""
        tag = int(self.rng.randint(0, 1 << 16))
        descriptor = kvb.Descriptor(slot, branches, first, last, count, resident, query_set, tag)
        self.descriptors.append(descriptor)

        if resident:
            return descriptor
        if block is None:
            block = self.block(count)
        self.fill += kvb.block_to_fill(*block)
        return descriptor


# Deadlock check

def check_deadlock(descriptors, query_order):
    """Fail unless every transfer and pair completes under any relative timing.

    Every condition below only ever turns true, so the set of events that can
    happen does not depend on timing, and a fixpoint finds it. A malformed
    descriptor is made to wait for its slot as a valid one does, which can
    only add waits.
    """
    # Find each pair's query and the pair that releases each query
    entries = {}
    for index, key in enumerate(query_order):
        entries.setdefault(key, []).append(index)
    next_query = {key: 0 for key in entries}
    pair_query = {}
    releases = {}
    previous_pair = {}
    branch_pairs = {}
    for index, descriptor in enumerate(descriptors):
        if descriptor.errors():
            continue
        for branch in descriptor.branches():
            key = (descriptor.query_set, branch)
            if next_query.get(key, 0) >= len(entries.get(key, [])):
                raise GenerationError(f"descriptor {index} branch {branch} has no query in set {key[0]}")
            query = entries[key][next_query[key]]
            pair_query[index, branch] = query
            if descriptor.last_mask >> branch & 1:
                releases[query] = (index, branch)
                next_query[key] += 1
            previous_pair[index, branch] = branch_pairs.get(branch)
            branch_pairs[branch] = (index, branch)

    unused = [query for query in range(len(query_order)) if query not in releases]
    if unused:
        raise GenerationError(f"queries {unused} are never released by a last-block pair")

    # Link each descriptor to its fill block and its slot's previous owner
    fill_of = {}
    slot_owner = {}
    previous_owner = {}
    for index, descriptor in enumerate(descriptors):
        if not descriptor.resident:
            fill_of[index] = len(fill_of)
        previous_owner[index] = slot_owner.get(descriptor.slot)
        if not descriptor.errors():
            slot_owner[descriptor.slot] = index
    fill_owner = {block: index for index, block in fill_of.items()}
    previous_query = {}
    for key, queries in entries.items():
        for before, after in zip(queries, queries[1:]):
            previous_query[after] = before

    accepted = set()
    filled = set()
    loaded = set()
    started = set()
    finished = set()

    def block_ready(index):
        return index not in fill_of or fill_of[index] in filled

    def pairs_finished(index):
        if index is None:
            return True
        return all((index, branch) in finished for branch in descriptors[index].branches())

    # Iterate to the fixpoint
    changed = True
    while changed:
        changed = False
        for index in range(len(descriptors)):
            if index not in accepted and (index == 0 or index - 1 in accepted) and pairs_finished(previous_owner[index]):
                accepted.add(index)
                changed = True
        for block, owner in fill_owner.items():
            if block not in filled and (block == 0 or block - 1 in filled) and owner in accepted:
                filled.add(block)
                changed = True
        for query in range(len(query_order)):
            if query in loaded or (query > 0 and query - 1 not in loaded):
                continue
            before = previous_query.get(query)
            if before is None or releases[before] in started:
                loaded.add(query)
                changed = True
        for pair, query in pair_query.items():
            index = pair[0]
            ahead = previous_pair[pair]
            if pair not in started and index in accepted and block_ready(index) and query in loaded:
                if ahead is None or ahead in started:
                    started.add(pair)
                    changed = True
            if pair in started and pair not in finished and block_ready(index):
                finished.add(pair)
                changed = True

    stuck = []
    if len(accepted) < len(descriptors):
        stuck.append(f"descriptor {min(set(range(len(descriptors))) - accepted)}")
    if len(filled) < len(fill_owner):
        stuck.append(f"fill block {min(set(fill_owner) - filled)}")
    if len(loaded) < len(query_order):
        stuck.append(f"query {min(set(range(len(query_order))) - loaded)}")
    if len(finished) < len(pair_query):
        stuck.append(f"pair {min(set(pair_query) - finished)}")
    if stuck:
        raise GenerationError("deadlock: " + ", ".join(stuck) + " never completes")


# Cases

def case_workload():
    case = Case("workload", 101, "sustained workload, 6 requests of 16 blocks on 8 branches")
    requests = 6
    depth = 4
    index = 0
    for request in range(requests):
        query_set = request % 2
        for branch in range(kvb.BRANCHES):
            case.query(branch, query_set)

        # Interleave the four chains level by level
        for level in range(depth):
            for chain in range(4):
                mask = 0x3 << (2 * chain)
                first = mask if level == 0 else 0
                last = mask if level == depth - 1 else 0
                case.describe(index % kvb.SLOTS, mask, first, last, query_set=query_set)
                index += 1
    return case


def case_latency():
    case = Case("latency", 102, "three one-block requests on branch 2")
    mask = 1 << 2
    case.query(2, 0)
    case.query(2, 1)
    case.query(2, 0)
    case.describe(5, mask, mask, mask, query_set=0)
    case.describe(5, mask, mask, mask, resident=True, query_set=1)
    case.describe(6, mask, mask, mask, query_set=0)
    return case


def case_trie():
    case = Case("trie", 103, "two requests over a shared trie, slots reused out of order")
    for query_set in (0, 1):
        for branch in range(kvb.BRANCHES):
            case.query(branch, query_set)

    def leaf_count():
        return int(case.rng.randint(4, 17))

    # Request 1
    case.describe(0, 0xFF, 0xFF, 0x00, query_set=0)
    case.describe(1, 0x0F, 0x00, 0x00, query_set=0)
    case.describe(2, 0xF0, 0x00, 0xC0, query_set=0)
    case.describe(3, 0x03, 0x00, 0x00, query_set=0)
    case.describe(4, 0x0C, 0x00, 0x0C, leaf_count(), query_set=0)
    case.describe(5, 0x30, 0x00, 0x30, leaf_count(), query_set=0)
    case.describe(6, 0x01, 0x00, 0x01, leaf_count(), query_set=0)
    case.describe(7, 0x02, 0x00, 0x02, leaf_count(), query_set=0)

    # Request 2 shares the root and the 0..3 prefix as resident blocks
    case.describe(0, 0xFF, 0xFF, 0x00, resident=True, query_set=1)
    case.describe(1, 0x0F, 0x00, 0x00, resident=True, query_set=1)
    case.describe(9, 0x0F, 0x00, 0x0C, query_set=1)
    case.describe(5, 0x03, 0x00, 0x03, leaf_count(), query_set=1)
    case.describe(2, 0xF0, 0x00, 0x00, query_set=1)
    case.describe(4, 0x30, 0x00, 0x30, 16, resident=True, query_set=1)
    case.describe(10, 0xC0, 0x00, 0xC0, leaf_count(), query_set=1)
    return case


def case_partial():
    case = Case("partial", 104, "partial blocks with NaN padding and large scores")

    # Keys share one direction, so a query along it scores about 8 * 128
    direction = case.rng.standard_normal(kvb.DIMS)

    def keys():
        return direction + 0.5 * case.rng.standard_normal((kvb.TOKENS, kvb.DIMS))

    case.query(0, 0, -8.0 * direction)
    case.query(1, 0, 8.0 * direction)
    case.query(2, 0, -8.0 * direction)
    case.query(3, 0, 8.0 * direction)

    # Branches 0 and 1 over counts 5, 15 and 1
    for slot, count in enumerate((5, 15, 1)):
        first = 0x03 if slot == 0 else 0
        last = 0x03 if slot == 2 else 0
        case.describe(slot, 0x03, first, last, count, block=case.block(count, PAD_NAN, keys()))

    # Branch 2 alone on one token, branch 3 on 15 then 5
    case.describe(3, 0x04, 0x04, 0x04, 1, block=case.block(1, PAD_NAN, keys()))
    case.describe(4, 0x08, 0x08, 0x00, 15, block=case.block(15, PAD_NAN, keys()))
    case.describe(5, 0x08, 0x00, 0x08, 5, block=case.block(5, PAD_NAN, keys()))
    return case


def case_backtoback():
    case = Case("backtoback", 105, "back-to-back requests on branch 0 with branch 5 alongside")
    b0 = 0x01
    b5 = 0x20
    case.query(5, 0)
    case.query(0, 0)
    case.query(0, 1)
    case.query(5, 1)
    case.query(0, 0)

    # Branch 5 fills slots 0 to 3
    case.describe(0, b5, b5, 0, query_set=0)
    case.describe(1, b5, 0, 0, query_set=0)
    case.describe(2, b5, 0, 0, query_set=0)
    case.describe(3, b5, 0, b5, 11, query_set=0)

    # Branch 0 runs three requests on resident blocks, so its pairs can follow directly
    case.describe(0, b0, b0, b0, resident=True, query_set=0)
    case.describe(4, b5, b5, 0, query_set=1)
    case.describe(1, b0, b0, 0, resident=True, query_set=1)
    case.describe(2, b0, 0, b0, resident=True, query_set=1)
    case.describe(5, b5, 0, b5, 9, query_set=1)
    case.describe(3, b0, b0, b0, 11, resident=True, query_set=0)
    return case


def case_malformed():
    case = Case("malformed", 106, "malformed descriptors between valid requests")
    case.query(0, 0)
    case.query(1, 0)
    case.query(2, 0)
    case.query(3, 0)
    case.query(6, 1)
    case.query(7, 0)
    case.query(0, 1)

    case.describe(0, 0x03, 0x03, 0x03, query_set=0)
    case.describe(1, 0x00, 0x00, 0x00, query_set=0)
    case.describe(2, 0x0C, 0x0C, 0x00, query_set=0)
    case.describe(3, 0x10, 0x10, 0x30, query_set=0)
    case.describe(4, 0x0C, 0x00, 0x0C, 12, query_set=0)
    case.describe(0, 0x01, 0x01, 0x01, 0, resident=True, query_set=0)
    case.describe(5, 0x40, 0x40, 0x40, 17, query_set=1)
    case.describe(6, 0x40, 0x40, 0x40, 7, query_set=1)
    case.describe(1, 0x80, 0x80, 0x80, query_set=0)
    case.describe(0, 0x01, 0x01, 0x01, resident=True, query_set=1)
    return case


def random_trie(rng, branches, max_blocks):
    """Blocks of one request as [mask, first, last], each block after its parent."""
    while True:
        blocks = []
        pending = [(branches, 1, None)]
        while pending:
            mask, depth, parent = pending.pop(int(rng.randint(len(pending))))
            members = [branch for branch in range(kvb.BRANCHES) if mask >> branch & 1]
            blocks.append([mask, mask if parent is None else 0, 0])
            this = len(blocks) - 1

            # Split the branches into groups that end here or go one level deeper
            groups = {}
            for branch in members:
                groups.setdefault(int(rng.randint(1 + min(2, len(members) - 1))), []).append(branch)
            for group in groups.values():
                group_mask = sum(1 << branch for branch in group)
                if depth >= 4 or rng.rand() < 0.25:
                    blocks[this][2] |= group_mask
                else:
                    pending.append((group_mask, depth + 1, this))
        if len(blocks) <= max_blocks:
            return blocks


def case_stress():
    case = Case("stress", 107, "three random tries with random counts and resident blocks")
    filled = []
    for request in range(3):
        query_set = request % 2
        branches = 0
        while bin(branches).count("1") < 3:
            branches = int(case.rng.randint(1, 256))
        for branch in range(kvb.BRANCHES):
            if branches >> branch & 1:
                case.query(branch, query_set)

        for mask, first, last in random_trie(case.rng, branches, 6):
            count = int(case.rng.randint(1, 17))
            if filled and case.rng.rand() < 0.4:
                slot = filled[int(case.rng.randint(len(filled)))]
                case.describe(slot, mask, first, last, count, resident=True, query_set=query_set)
            else:
                slot = int(case.rng.randint(kvb.SLOTS))
                case.describe(slot, mask, first, last, count, query_set=query_set)
                if slot not in filled:
                    filled.append(slot)
    return case


def case_oneblock():
    case = Case("oneblock", 108, "24 one-block requests of two branches")
    for request in range(24):
        pair = request % 4
        query_set = (request // 4) % 2
        mask = 0x3 << (2 * pair)
        case.query(2 * pair, query_set)
        case.query(2 * pair + 1, query_set)
        case.describe(request % kvb.SLOTS, mask, mask, mask, query_set=query_set)
    return case


def code_block(case, key_codes, count=16):
    """A block from explicit K codes, with random V codes."""
    value_codes = to_e4m3(case.rng.standard_normal((kvb.TOKENS, kvb.DIMS)))
    return np.asarray(key_codes, dtype=np.uint8), value_codes


def score_for_probability(target):
    """A score S whose scaled value x gives E(-|x|) equal to the BF16 target."""
    low, high = 0.0, 128.0
    for _ in range(200):
        middle = (low + high) / 2
        value = int(kvb.exp_bf16(np.float32(-middle)))
        if value == target:
            break
        if value > target:
            low = middle
        else:
            high = middle
    else:
        raise GenerationError(f"no difference gives E = 0x{target:04x}")
    start = np.float32(middle / float(kvb.SCALE))
    for step in range(200):
        for score in (start, -start):
            x = kvb.fp32_mul(score, kvb.SCALE)
            if int(kvb.exp_bf16(-np.abs(x))) == target:
                return float(abs(score))
        start = np.nextafter(start, np.float32(np.inf))
    raise GenerationError(f"no score gives E = 0x{target:04x}")


def split_score(score):
    """Three BF16 values without overlapping bits that add up to an FP32 score exactly."""
    bits = int(kvb.fp32_bits(score))
    exponent = ((bits >> 23) & 0xFF) - 150
    significand = (bits & 0x7FFFFF) | 0x800000
    sign = -1.0 if bits >> 31 else 1.0
    return [sign * float((significand >> shift & 0xFF) << shift) * 2.0 ** exponent for shift in (16, 8, 0)]


def case_arith():
    case = Case("arith", 109, "rounding carries, signed zeros, tiny and wide score differences, overflowing padding, NaN in V and -inf scores")
    E4M3_ONE = 0x38
    E4M3_TINY = 0x01
    NEGATIVE = 0x80

    # Each slice partial is 1 - 2^-25 or 1 - 2^-26, which rounds up to 1.0 across the binade
    query = np.zeros(kvb.DIMS)
    for base in range(0, kvb.DIMS, kvb.SLICE_DIMS):
        query[base] = 1.0
        query[base + 8] = -(2.0 ** -16)
        query[base + 9] = -(2.0 ** -17)
    case.query(0, 0, query)
    keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    for token in range(kvb.TOKENS):
        for base in range(0, kvb.DIMS, kvb.SLICE_DIMS):
            keys[token, base] = E4M3_ONE
            pattern = (token + base // kvb.SLICE_DIMS) % 3
            if pattern == 1:
                keys[token, base + 8] = E4M3_TINY
            elif pattern == 2:
                keys[token, base + 9] = E4M3_TINY
    keys[0, 8] = 0
    keys[0, 9] = 0
    case.describe(0, 0x01, 0x01, 0x01, block=code_block(case, keys))

    # Scores of +0, -0 and about -2^-123 under a max of +0
    tiny_query = np.full(kvb.DIMS, 2.0 ** -110)
    case.query(1, 0, tiny_query)
    keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    keys[1, :] = NEGATIVE
    for token in range(2, kvb.TOKENS):
        if token % 3 == 0:
            keys[token, :] = NEGATIVE
        else:
            keys[token, token] = NEGATIVE | int(case.rng.randint(1, 4))
    case.describe(1, 0x02, 0x02, 0x02, block=code_block(case, keys))

    # Tiny scores of both signs, so every difference is below 2^-120
    case.query(2, 0, tiny_query)
    keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    for token in range(kvb.TOKENS):
        sign = NEGATIVE if token % 2 else 0
        keys[token, 3 * token] = sign | int(case.rng.randint(1, 3))
    case.describe(2, 0x04, 0x04, 0x04, block=code_block(case, keys))

    # Two blocks, the second raising a tiny negative max to a tiny positive one
    case.query(3, 0, tiny_query)
    keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    for token in range(kvb.TOKENS):
        keys[token, token] = NEGATIVE | int(case.rng.randint(1, 3))
    case.describe(3, 0x08, 0x08, 0x00, block=code_block(case, keys))
    keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    keys[5, 7] = E4M3_TINY
    keys[9, :] = NEGATIVE
    case.describe(4, 0x08, 0x00, 0x08, block=code_block(case, keys))

    # Differences from 0 down to about -630, across the -87 and -128 limits of E(d)
    query = np.zeros(kvb.DIMS)
    query[0] = 8.0
    query[1] = 1.0
    case.query(4, 0, query)
    keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    ladder = [0x7E, 0x7D, 0x7C, 0x7B, 0x7A, 0x7A, 0x79, 0x79, 0x78, 0x77, 0x75, 0x70, 0x68, 0x00, 0xF0, 0xFE]
    for token, code in enumerate(ladder):
        keys[token, 0] = code
        keys[token, 1] = int(case.rng.randint(0x30, 0x60))
    case.describe(5, 0x10, 0x10, 0x10, block=code_block(case, keys))

    # Padding whose products overflow, whose sums overflow and whose infinities cancel
    huge_query = np.full(kvb.DIMS, 2.0 ** 120)
    case.query(5, 0, huge_query)
    count = 6
    keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    for token in range(count):
        keys[token, :] = case.rng.randint(1, 8, kvb.DIMS) | (case.rng.randint(0, 2, kvb.DIMS) << 7)
    keys[6, :] = 0x7E
    keys[7, :] = 0xFE
    for base in range(0, kvb.DIMS, 4):
        keys[8, base] = 0x68
    for base in range(0, kvb.DIMS, 2):
        keys[9, base] = 0x7E
        keys[9, base + 1] = 0xFE
        keys[10, base] = 0xFE
        keys[10, base + 1] = 0x7E
    keys[11, 0] = 0x7E
    keys[12, 127] = 0xFE
    keys[13:, :] = PAD_NAN
    block = code_block(case, keys)
    block[1][count:] = PAD_NAN
    case.describe(6, 0x20, 0x20, 0x20, count, block=block)

    # Products at the bottom of the normal range whose sums fall below it
    query = np.zeros(kvb.DIMS)
    for base in range(0, kvb.DIMS, 2):
        query[base] = 2.0 ** -117
        query[base + 1] = -(1.0 + 2.0 ** -7) * 2.0 ** -117
    case.query(6, 0, query)
    keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    for token in range(kvb.TOKENS):
        for base in range(0, kvb.DIMS, 2):
            keys[token, base] = E4M3_TINY
            if (token + base) % 3:
                keys[token, base + 1] = E4M3_TINY
    keys[4, 0] = 0x08
    case.describe(7, 0x40, 0x40, 0x40, block=code_block(case, keys))

    # A block sum l and rescale factor a whose product l x a rounds up to 2^1
    multiplier = 129
    block_total = 2 * 16647160
    chunks = []
    rest = block_total - (1 << 24)
    while rest:
        shift = max(rest.bit_length() - 8, 0)
        chunks.append((rest >> shift) << shift)
        rest -= chunks[-1]
    query = np.zeros(kvb.DIMS)
    keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    for token, chunk in enumerate(chunks, start=1):
        significand = chunk >> max(chunk.bit_length() - 8, 0)
        power = chunk.bit_length() - 1 - 24
        target = (power + 127) << 7 | (significand << (8 - significand.bit_length()) & 0x7F)
        parts = split_score(-score_for_probability(target))
        for part, value in enumerate(parts):
            query[3 * token + part] = value
            keys[token, 3 * token + part] = E4M3_ONE
    count = len(chunks) + 1
    case.describe(8, 0x80, 0x80, 0x00, count, block=code_block(case, keys))
    keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    parts = split_score(score_for_probability(126 << 7 | (multiplier - 128)))
    for part, value in enumerate(parts):
        query[60 + part] = value
        keys[0, 60 + part] = E4M3_ONE
    case.query(7, 0, query)
    case.describe(9, 0x80, 0x00, 0x80, 1, block=code_block(case, keys))

    # A carry decided by sticky bits alone, on dim 7 with every other V zero
    # Dim 7 adds 1, -15 x 2^-24 and 16.125 x 2^-24, which round up to 1 + 2^-23
    # only through the sticky bits. A last 2^-8 leaves that bit alone above a
    # BF16 tie, and l stays below 1 + 2^-8, so r is 1.0 and the output shows it.
    count = 4
    query = np.zeros(kvb.DIMS)
    keys = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    for token, target in enumerate((0x3500, 0x3981, 0x3780), start=1):
        parts = split_score(-score_for_probability(target))
        for part, value in enumerate(parts):
            query[3 * token + part] = value
            keys[token, 3 * token + part] = E4M3_ONE
    values = np.zeros((kvb.TOKENS, kvb.DIMS), dtype=np.uint8)
    values[:count, 7] = (E4M3_ONE, NEGATIVE | 0x3F, 0x02, 0x78)
    keys[count:, :] = PAD_NAN
    values[count:, :] = PAD_NAN
    case.query(0, 1, query)
    case.describe(10, 0x01, 0x01, 0x01, count, query_set=1, block=(keys, values))

    # NaN in V and scores that overflow to -inf, in one block scored twice on branch 1
    # Dims 46 and 79 are dims 14 and 15 of slices 2 and 4, whose products meet
    # last in the slice tree, and every other token has a zero key there. The
    # resident second pass waits for slot 11 until the first pair has read V,
    # so it is scored alone, in dual issue.
    query = case.rng.standard_normal(kvb.DIMS)
    query[46] = 2.0 ** 120
    query[79] = -(2.0 ** 120)
    case.query(1, 1, query)
    keys, values = case.block()
    keys[:, [46, 79]] = 0
    keys[3, 46] = NEGATIVE | 0x7E
    keys[7, 79] = 0x7E
    values[3, 100] = NEGATIVE | PAD_NAN
    values[5, 21] = PAD_NAN
    values[6, 127] = NEGATIVE | PAD_NAN
    values[12, 58] = PAD_NAN
    case.describe(11, 0x02, 0x02, 0x00, query_set=1, block=(keys, values))
    case.describe(11, 0x02, 0x00, 0x02, 9, resident=True, query_set=1)
    return case


def case_eightway():
    case = Case("eightway", 110, "two blocks that each end a one-block request on all eight branches")
    for query_set in (0, 1):
        for branch in range(kvb.BRANCHES):
            case.query(branch, query_set)
    case.describe(0, 0xFF, 0xFF, 0xFF, query_set=0)
    case.describe(1, 0xFF, 0xFF, 0xFF, query_set=1)
    return case


def case_vpause():
    case = Case("vpause", 111, "one-block pairs on branches 0, 1 and 2, two of them on resident blocks")

    # Fill slots 1 and 2 through requests of their own
    case.query(1, 0)
    case.query(2, 0)
    case.describe(1, 0x02, 0x02, 0x02, query_set=0)
    case.describe(2, 0x04, 0x04, 0x04, query_set=0)

    # Slot 0 is filled under its pair, the others are resident
    case.query(0, 0)
    case.query(1, 1)
    case.query(2, 1)
    case.describe(0, 0x01, 0x01, 0x01, query_set=0)
    case.describe(1, 0x02, 0x02, 0x02, resident=True, query_set=1)
    case.describe(2, 0x04, 0x04, 0x04, resident=True, query_set=1)
    return case


def case_samebranch():
    case = Case("samebranch", 112, "one-block requests back to back on branch 0, then a two-block request on resident blocks")

    # Fill slots 0 and 1 under a request of branch 3
    direction = case.rng.standard_normal(kvb.DIMS)
    case.query(3, 0)
    case.describe(0, 0x08, 0x08, 0x00, query_set=0)
    case.describe(1, 0x08, 0x00, 0x08, query_set=0, block=case.block(keys=4.0 * (direction + 0.5 * case.rng.standard_normal((kvb.TOKENS, kvb.DIMS)))))

    # The second request scores slot 1 far above the first request's scores of slot 0
    case.query(0, 0)
    case.query(0, 1, 2.0 * direction)
    case.describe(0, 0x01, 0x01, 0x01, resident=True, query_set=0)
    case.describe(1, 0x01, 0x01, 0x01, resident=True, query_set=1)

    # Both blocks as one request, so its two pairs follow directly
    case.query(0, 0)
    case.describe(0, 0x01, 0x01, 0x00, resident=True, query_set=0)
    case.describe(1, 0x01, 0x00, 0x01, resident=True, query_set=0)
    return case


def case_dualfill():
    case = Case("dualfill", 113, "a resident one-block request on branch 2 and a filling one on branch 4")
    case.query(2, 0)
    case.query(2, 1)
    case.query(4, 0)
    case.describe(5, 0x04, 0x04, 0x04, query_set=0)
    case.describe(5, 0x04, 0x04, 0x04, resident=True, query_set=1)
    case.describe(6, 0x10, 0x10, 0x10, query_set=0)
    return case


CASES = [
    case_workload,
    case_latency,
    case_trie,
    case_partial,
    case_backtoback,
    case_malformed,
    case_stress,
    case_oneblock,
    case_arith,
    case_eightway,
    case_vpause,
    case_samebranch,
    case_dualfill,
]


# Output

def write_lines(path, lines):
    with open(path, "w") as handle:
        handle.write("".join(line + "\n" for line in lines))


def write_case(case, directory):
    words = [descriptor.encode() for descriptor in case.descriptors]
    check_deadlock(case.descriptors, case.query_order)
    results = kvb.run_case(words, case.fill, case.query_beats)
    expected = [result.user() << 256 | beat for result in results for beat in result.beats]

    path = os.path.join(directory, case.name)
    os.makedirs(path, exist_ok=True)
    write_lines(os.path.join(path, "desc.hex"), [f"{word:016x}" for word in words])
    write_lines(os.path.join(path, "fill.hex"), [f"{beat:0128x}" for beat in case.fill])
    write_lines(os.path.join(path, "query.hex"), [f"{beat:066x}" for beat in case.query_beats])
    write_lines(os.path.join(path, "expect.hex"), [f"{beat:070x}" for beat in expected])
    counts = [len(words), len(case.fill), len(case.query_beats), len(expected)]
    write_lines(os.path.join(path, "counts.hex"), [f"{count:08x}" for count in counts])

    malformed = sum(1 for descriptor in case.descriptors if descriptor.errors())
    resident = sum(1 for descriptor in case.descriptors if descriptor.resident)
    pairs = sum(len(descriptor.branches()) for descriptor in case.descriptors if not descriptor.errors())
    return {
        "name": case.name,
        "title": case.title,
        "descriptors": len(words),
        "resident": resident,
        "malformed": malformed,
        "pairs": pairs,
        "fill": len(case.fill),
        "queries": len(case.query_beats) // kvb.QUERY_BEATS,
        "results": len(results),
    }


README_HEAD = """\
.. GENERATED by model/gen_cases.py from the reference model. Do not edit.

kvb testbench cases
===================

The case folders listed below hold the inputs and expected results of the
top-level testbench. Every file is read with ``$readmemh`` and holds one
hexadecimal value per line, without a prefix. Each stream is listed in the
order in which the testbench sends it. The three input streams can be sent
with any relative timing, because every case has been checked to be free of
deadlock under kvb's back-pressure rules.

To regenerate the cases, run ``python3 model/gen_cases.py``. To check that the
committed cases match the model, run ``python3 model/gen_cases.py --check``,
which exits with 1 on any difference.

.. list-table::
   :header-rows: 1

   * - file
     - digits
     - contents
   * - ``desc.hex``
     - 16
     - one 64-bit descriptor per line
   * - ``fill.hex``
     - 128
     - one 512-bit fill beat per line, 64 per non-resident descriptor,
       malformed ones included
   * - ``query.hex``
     - 66
     - one query beat per line: ``q_tuser`` in bits [263:256], ``q_tdata`` in
       bits [255:0]
   * - ``expect.hex``
     - 70
     - one result beat per line: ``out_tuser`` in bits [279:256], ``out_tdata``
       in bits [255:0], 8 lines per result
   * - ``counts.hex``
     - 8
     - descriptors, fill beats, query beats and expected result beats

Results are listed in the order of their last-block descriptors, with branches
in ascending order within one descriptor. kvb may return results of different
branches in any order, so you must match them per branch. The results of one
branch are in their required order.

.. list-table::
   :header-rows: 1

   * - case
     - descriptors
     - resident
     - malformed
     - pairs
     - queries
     - results
     - contents
"""


def write_readme(directory, summaries):
    lines = [README_HEAD.rstrip("\n")]
    for summary in summaries:
        lines.append(f"   * - ``{summary['name']}``")
        for key in ("descriptors", "resident", "malformed", "pairs", "queries", "results", "title"):
            lines.append(f"     - {summary[key]}")
    write_lines(os.path.join(directory, "README.rst"), lines)


def generate(directory):
    summaries = []
    for build in CASES:
        case = build()
        summary = write_case(case, directory)
        summaries.append(summary)
        print(
            f"{summary['name']}: {summary['descriptors']} descriptors, {summary['fill']} fill beats, "
            f"{summary['queries']} queries, {summary['pairs']} pairs, {summary['results']} results"
        )
    write_readme(directory, summaries)
    return summaries


def compare(generated, committed, cases):
    differences = []
    names = ["README.rst"] + [os.path.join(case, name) for case in cases for name in FILES]
    for name in names:
        fresh = os.path.join(generated, name)
        kept = os.path.join(committed, name)
        if not os.path.exists(kept):
            differences.append(f"{name} is missing")
        elif not filecmp.cmp(fresh, kept, shallow=False):
            differences.append(f"{name} differs")

    return differences


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--check", action="store_true", help="regenerate into build/model/cases and compare")
    arguments = parser.parse_args()

    if not arguments.check:
        generate(CASES_DIR)
        print(f"wrote {len(CASES)} cases to {os.path.relpath(CASES_DIR, ROOT)}")
        return 0

    summaries = generate(CHECK_DIR)
    differences = compare(CHECK_DIR, CASES_DIR, [summary["name"] for summary in summaries])
    for difference in differences:
        print(f"FAIL {difference}")
    if differences:
        print(f"FAIL {len(differences)} differences against {os.path.relpath(CASES_DIR, ROOT)}")
        return 1
    print("PASS committed cases match the model")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (GenerationError, kvb.ModelError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
