# kvb reference model

import math
from collections import deque
from dataclasses import dataclass
from fractions import Fraction

import numpy as np

DIMS = 128
SLICES = 8
SLICE_DIMS = 16
TOKENS = 16
BRANCHES = 8
SLOTS = 16
BLOCK_BEATS = 64
QUERY_BEATS = 8
RESULT_BEATS = 8

SCALE_BITS = 0x3DB504F3
LOG2E_Q16 = 94548
BF16_ONE = 0x3F80
BF16_NAN = 0x7FC0
MIN_NORMAL = np.float32(2.0 ** -126)


class ModelError(Exception):
    pass


# FP32 helpers

def fp32(value):
    return np.asarray(value, dtype=np.float32)


def fp32_from_bits(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32)


def fp32_bits(value):
    return fp32(value).view(np.uint32)


def flush(value):
    """Replace a subnormal FP32 value by a zero of its sign."""
    value = fp32(value)
    with np.errstate(invalid="ignore"):
        tiny = np.abs(value) < MIN_NORMAL
    return np.where(tiny, np.copysign(np.float32(0.0), value), value).astype(np.float32)


def fp32_add(a, b):
    with np.errstate(all="ignore"):
        return flush(fp32(a) + fp32(b))


def fp32_sub(a, b):
    with np.errstate(all="ignore"):
        return flush(fp32(a) - fp32(b))


def fp32_mul(a, b):
    with np.errstate(all="ignore"):
        return flush(fp32(a) * fp32(b))


SCALE = fp32_from_bits(SCALE_BITS)


# Input formats

def _e4m3_value(code):
    sign = -1.0 if code & 0x80 else 1.0
    exponent = (code >> 3) & 0xF
    mantissa = code & 0x7

    if exponent == 0xF and mantissa == 0x7:
        return math.nan
    if exponent == 0:
        return sign * mantissa / 8.0 * 2.0 ** -6
    return sign * (1.0 + mantissa / 8.0) * 2.0 ** (exponent - 7)


E4M3_TABLE = np.array([_e4m3_value(code) for code in range(256)], dtype=np.float32)


def e4m3_to_fp32(codes):
    return E4M3_TABLE[np.asarray(codes, dtype=np.uint8)]


def bf16_to_fp32(bits):
    """Widen BF16 to FP32. A subnormal BF16 counts as a zero of its sign."""
    bits = np.asarray(bits, dtype=np.uint32) & 0xFFFF
    subnormal = (bits & 0x7F80) == 0
    bits = np.where(subnormal, bits & 0x8000, bits)
    return fp32_from_bits(bits << 16)


def fp32_to_bf16(value):
    """Round FP32 to BF16, nearest even. A subnormal result becomes a zero of its sign."""
    bits = fp32_bits(value).astype(np.uint64)
    nan = np.isnan(fp32(value))
    rounded = (bits + 0x7FFF + ((bits >> 16) & 1)) >> 16
    rounded = np.where(nan, BF16_NAN, rounded) & 0xFFFF
    subnormal = (rounded & 0x7F80) == 0
    rounded = np.where(subnormal, rounded & 0x8000, rounded)
    return rounded.astype(np.uint16)


# Tables

def exp_table():
    """X[j] = min(127, round(128 * 2^(j/256)) - 128)."""
    table = []
    for j in range(256):
        scaled = 128.0 * 2.0 ** (j / 256.0)
        fraction = scaled - math.floor(scaled)

        # Refuse a value that double precision could round the wrong way.
        if abs(fraction - 0.5) < 1e-9:
            raise ModelError(f"X[{j}] is too close to a tie")
        table.append(min(127, int(math.floor(scaled + 0.5)) - 128))
    return table


def _bf16_nearest(value):
    """BF16 bits nearest to a positive rational, ties to even."""
    exponent = 0
    while value >= 2:
        value /= 2
        exponent += 1
    while value < 1:
        value *= 2
        exponent -= 1

    scaled = value * 128
    whole = math.floor(scaled)
    rest = scaled - whole
    if rest > Fraction(1, 2) or (rest == Fraction(1, 2) and whole % 2 == 1):
        whole += 1
    if whole == 256:
        whole = 128
        exponent += 1
    return ((exponent + 127) << 7) | (whole - 128)


def recip_table():
    """Rt[j] = BF16 nearest to 1 / (1 + (j + 0.5) / 256)."""
    return [_bf16_nearest(1 / (1 + Fraction(2 * j + 1, 512))) for j in range(256)]


X_TABLE = exp_table()
RT_TABLE = recip_table()
X_ARRAY = np.array(X_TABLE, dtype=np.int64)


# Softmax steps

def exp_bf16(d):
    """E(d) for FP32 d <= 0, as BF16 bits."""
    d = np.asarray(d, dtype=np.float32).astype(np.float64)
    with np.errstate(invalid="ignore"):
        fixed = np.clip(np.trunc(d * 65536.0), -(2 ** 23), 0)
    fixed = fixed.astype(np.int64)

    product = (fixed * LOG2E_Q16) >> 16
    n = product >> 16
    f = product & 0xFFFF

    exponent = n + 127
    bits = (exponent << 7) | X_ARRAY[f >> 8]
    bits = np.where(exponent < 1, 0, bits)
    return bits.astype(np.uint16)


def reciprocal_bf16(total):
    """Reciprocal of an FP32 running sum of at least 1.0, as BF16 bits."""
    bits = int(fp32_bits(total))
    exponent = ((bits >> 23) & 0xFF) - 127
    if exponent < 0 or bits & 0x80000000:
        raise ModelError(f"running sum {float(fp32(total))} is below 1.0")
    entry = RT_TABLE[(bits & 0x7FFFFF) >> 15]
    return entry - (exponent << 7)


def block_sum(probabilities):
    """Exact sum of floor(p * 2^24) over BF16 probabilities, rounded to FP32, times 2^-24."""
    total = 0
    for p in np.atleast_1d(bf16_to_fp32(probabilities)):
        total += math.floor(float(p) * 2.0 ** 24)
    return fp32(np.float32(total) * np.float32(2.0 ** -24))


def slice_partials(query, keys):
    """P_s for every token and slice: a balanced tree over 16 dims in index order."""
    level = fp32_mul(query[np.newaxis, :], keys).reshape(TOKENS, SLICES, SLICE_DIMS)
    while level.shape[-1] > 1:
        level = fp32_add(level[..., 0::2], level[..., 1::2])
    return level[..., 0]


def combine_slices(partials):
    """S = ((P3 + P7) + (P2 + P6)) + ((P1 + P5) + (P0 + P4))."""
    p = [partials[..., s] for s in range(SLICES)]
    upper = fp32_add(fp32_add(p[3], p[7]), fp32_add(p[2], p[6]))
    lower = fp32_add(fp32_add(p[1], p[5]), fp32_add(p[0], p[4]))
    return fp32_add(upper, lower)


def scaled_scores(query, keys, count):
    """x per token, -inf for padding. query and keys are FP32 arrays."""
    x = fp32_mul(combine_slices(slice_partials(query, keys)), SCALE)
    x[count:] = -np.inf
    return x


def block_max(x, count):
    best = x[0]
    for value in x[1:count]:
        if value > best:
            best = value
    return fp32(best)


def check_scores(x, first):
    """Refuse valid scores whose result is unspecified."""
    if np.any(np.isnan(x) | (x == np.inf)):
        raise ModelError("a valid token scores NaN or +inf, which leaves the result unspecified")
    if first and not np.any(np.isfinite(x)):
        raise ModelError("no valid token of a first block has a finite score, which leaves the result unspecified")


def pv_sums(probabilities, values, count):
    """b_i over the valid tokens, in token order, starting from -0."""
    total = np.full(DIMS, -0.0, dtype=np.float32)
    p = bf16_to_fp32(probabilities)
    for token in range(count):
        total = fp32_add(total, fp32_mul(p[token], values[token]))
    return total


@dataclass
class BranchState:
    m: np.ndarray
    l: np.ndarray
    acc: np.ndarray


def process_pair(state, query_bits, key_codes, value_codes, count, first, last):
    """One block-branch pair. Returns the new state and, for a last block, the 128 BF16 outputs."""
    if not 1 <= count <= TOKENS:
        raise ModelError(f"token count {count} out of range")
    if not first and state is None:
        raise ModelError("pair without a first block")

    query = bf16_to_fp32(query_bits)
    keys = e4m3_to_fp32(key_codes)
    values = e4m3_to_fp32(value_codes)

    # Score and block max
    x = scaled_scores(query, keys, count)
    check_scores(x[:count], first)
    mb = block_max(x, count)

    # Running max and rescale
    if first:
        m_new = mb
        rescale = bf16_to_fp32(BF16_ONE)
    else:
        m_new = mb if mb > state.m else state.m
        rescale = bf16_to_fp32(exp_bf16(fp32_sub(state.m, m_new)))

    # Probabilities and sums
    p = np.zeros(TOKENS, dtype=np.uint16)
    p[:count] = exp_bf16(fp32_sub(x[:count], m_new))
    l_blk = block_sum(p[:count])
    b = pv_sums(p, values, count)

    if first:
        l_new = l_blk
        acc = b
    else:
        l_new = fp32_add(fp32_mul(state.l, rescale), l_blk)
        acc = fp32_add(fp32_mul(state.acc, rescale), b)

    new_state = BranchState(fp32(m_new), fp32(l_new), acc)
    if not last:
        return new_state, None

    r = bf16_to_fp32(reciprocal_bf16(l_new))
    return new_state, fp32_to_bf16(fp32_mul(acc, r))


# Stream formats

@dataclass
class Descriptor:
    slot: int
    branch_mask: int
    first_mask: int
    last_mask: int
    count: int
    resident: bool
    query_set: int
    tag: int

    @classmethod
    def decode(cls, word):
        return cls(
            slot=word & 0xF,
            branch_mask=(word >> 4) & 0xFF,
            first_mask=(word >> 12) & 0xFF,
            last_mask=(word >> 20) & 0xFF,
            count=(word >> 28) & 0x1F,
            resident=bool((word >> 33) & 1),
            query_set=(word >> 34) & 1,
            tag=(word >> 48) & 0xFFFF,
        )

    def encode(self):
        return (
            self.slot
            | self.branch_mask << 4
            | self.first_mask << 12
            | self.last_mask << 20
            | self.count << 28
            | int(self.resident) << 33
            | self.query_set << 34
            | self.tag << 48
        )

    def errors(self):
        found = []
        if self.branch_mask == 0:
            found.append("DESC_EMPTY")
        if (self.first_mask | self.last_mask) & ~self.branch_mask & 0xFF:
            found.append("DESC_MASK")
        if not 1 <= self.count <= TOKENS:
            found.append("DESC_COUNT")
        return found

    def branches(self):
        return [branch for branch in range(BRANCHES) if self.branch_mask >> branch & 1]


def pack(values, width):
    word = 0
    for index, value in enumerate(values):
        word |= int(value) << (width * index)
    return word


def unpack(word, width, count):
    mask = (1 << width) - 1
    return [(word >> (width * index)) & mask for index in range(count)]


def block_to_fill(key_codes, value_codes):
    """64 fill beats of one block from K and V codes [token, dim]."""
    beats = []
    for codes in (key_codes, value_codes):
        for token in range(TOKENS):
            beats.append(pack(codes[token, :64], 8))
            beats.append(pack(codes[token, 64:], 8))
    return beats


def fill_to_block(beats):
    codes = np.array([unpack(beat, 8, 64) for beat in beats], dtype=np.uint8)
    keys = codes[:32].reshape(TOKENS, DIMS)
    values = codes[32:].reshape(TOKENS, DIMS)
    return keys, values


def query_to_beats(query_bits, branch, query_set):
    """8 query beats, each with q_tuser in bits [263:256]."""
    beats = []
    for beat in range(QUERY_BEATS):
        user = branch | query_set << 3 | int(beat == 0) << 4
        data = pack(query_bits[16 * beat:16 * beat + 16], 16)
        beats.append(user << 256 | data)
    return beats


def beats_to_dims(beats):
    return np.array([value for beat in beats for value in unpack(beat, 16, 16)], dtype=np.uint16)


@dataclass
class Result:
    branch: int
    tag: int
    beats: list

    def user(self):
        return self.tag << 3 | self.branch


# Functional model

def run_case(descriptors, fill_beats, query_beats):
    """Results of one stream set, in the order of their last-block descriptors.

    descriptors are 64-bit words, fill_beats 512-bit words and query_beats
    264-bit words with q_tuser in bits [263:256]. Each (set, branch) entry
    hands out its queries in load order, one per request.
    """
    # Load the query entries
    if len(query_beats) % QUERY_BEATS:
        raise ModelError(f"{len(query_beats)} query beats is not a whole number of queries")
    entries = {}
    for start in range(0, len(query_beats), QUERY_BEATS):
        beats = query_beats[start:start + QUERY_BEATS]
        user = beats[0] >> 256
        key = ((user >> 3) & 1, user & 0x7)
        data = [beat & ((1 << 256) - 1) for beat in beats]
        entries.setdefault(key, deque()).append(beats_to_dims(data))

    # Cut the fill into blocks
    if len(fill_beats) % BLOCK_BEATS:
        raise ModelError(f"{len(fill_beats)} fill beats is not a whole number of blocks")
    blocks = deque(
        fill_to_block(fill_beats[start:start + BLOCK_BEATS])
        for start in range(0, len(fill_beats), BLOCK_BEATS)
    )

    slots = [None] * SLOTS
    states = {}
    results = []

    for index, word in enumerate(descriptors):
        descriptor = Descriptor.decode(word)

        # Drop a malformed descriptor, and its fill with it
        if descriptor.errors():
            if not descriptor.resident:
                if not blocks:
                    raise ModelError(f"descriptor {index} has no fill block")
                blocks.popleft()
            continue

        # Bind the slot contents
        if not descriptor.resident:
            if not blocks:
                raise ModelError(f"descriptor {index} has no fill block")
            slots[descriptor.slot] = blocks.popleft()
        elif slots[descriptor.slot] is None:
            raise ModelError(f"descriptor {index} names slot {descriptor.slot} as resident before any fill")
        keys, values = slots[descriptor.slot]

        # Run one pair per branch
        for branch in descriptor.branches():
            first = bool(descriptor.first_mask >> branch & 1)
            last = bool(descriptor.last_mask >> branch & 1)
            entry = entries.get((descriptor.query_set, branch))
            if not entry:
                raise ModelError(f"descriptor {index} branch {branch} has no query in set {descriptor.query_set}")
            if not first and branch not in states:
                raise ModelError(f"descriptor {index} branch {branch} continues no request")

            state, out = process_pair(
                states.get(branch), entry[0], keys, values, descriptor.count, first, last
            )
            if last:
                entry.popleft()
                states.pop(branch, None)
                beats = [pack(out[16 * beat:16 * beat + 16], 16) for beat in range(RESULT_BEATS)]
                results.append(Result(branch, descriptor.tag, beats))
            else:
                states[branch] = state

    if blocks:
        raise ModelError(f"{len(blocks)} fill blocks left without a descriptor")
    return results
