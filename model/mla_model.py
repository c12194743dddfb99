#!/usr/bin/env python3
# MLA tile bit-exact model

import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

from rsqrt_table import seed_table

MAX_FINITE = 0x7F7FFFFF
SLICES = 8
ROWS = 4
BLOCK = 32
ELEMENTS = 8
SEGMENTS_PER_BLOCK = 4
ROTARY_GROUPS = 2
ROTARY_PAIRS = 32
COSSIN_BEATS = 16
QUERY_BASE_BLOCK = 16

REGISTER_ADDRESS = {
    "BATCH": 0x010,
    "SEGMENTS": 0x014,
    "K_TILES": 0x018,
    "KV_GROUPS": 0x01C,
    "Q_GROUPS": 0x020,
    "OUT_GROUPS": 0x024,
    "HEADS": 0x028,
    "EPSILON": 0x02C,
    "INV_N_KV": 0x030,
    "INV_N_Q": 0x034,
}

RESET_SETTINGS = {
    "BATCH": 8,
    "SEGMENTS": 224,
    "K_TILES": 4,
    "KV_GROUPS": 16,
    "Q_GROUPS": 48,
    "OUT_GROUPS": 16,
    "HEADS": 1,
    "EPSILON": 0x358637BD,
    "INV_N_KV": 0x3B000000,
    "INV_N_Q": 0x3A2AAAAB,
}

SETTING_RANGE = {
    "BATCH": (1, 12),
    "SEGMENTS": (4, 224),
    "K_TILES": (1, 4),
    "KV_GROUPS": (1, 16),
    "Q_GROUPS": (1, 48),
    "OUT_GROUPS": (1, 16),
    "HEADS": (1, 16),
}

SEED_TABLE = seed_table()


# Integer helpers

def round_half_even(magnitude, shift):
    """Return magnitude / 2^shift rounded to nearest, ties to even."""
    if shift <= 0:
        return magnitude << -shift
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp_signed(magnitude, negative, limit=127):
    magnitude = min(magnitude, limit)
    return -magnitude if negative else magnitude


# FP32 on bit patterns

def fp32_unpack(bits):
    """Return (sign, biased exponent, 24-bit significand) under the input rules.

    A subnormal reads as zero (significand 0). Exponent 255 reads as the
    largest finite value of its sign.
    """
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0:
        return sign, 0, 0
    if exponent == 255:
        return sign, 254, 0xFFFFFF
    return sign, exponent, fraction | 0x800000


def fp32_pack(sign, magnitude, scale):
    """Round sign x magnitude x 2^scale once and apply the range rules."""
    if magnitude == 0:
        return 0
    length = magnitude.bit_length()
    if length > 24:
        magnitude = round_half_even(magnitude, length - 24)
        scale += length - 24
        if magnitude >> 24:
            magnitude >>= 1
            scale += 1
    else:
        magnitude <<= 24 - length
        scale -= 24 - length
    exponent = scale + 150
    if exponent >= 255:
        return (sign << 31) | MAX_FINITE
    if exponent <= 0:
        return 0
    return (sign << 31) | (exponent << 23) | (magnitude & 0x7FFFFF)


def fp32_add(a, b):
    sign_a, exponent_a, significand_a = fp32_unpack(a)
    sign_b, exponent_b, significand_b = fp32_unpack(b)
    if significand_a == 0 and significand_b == 0:
        return 0
    if significand_a == 0:
        exponent_a = exponent_b
    if significand_b == 0:
        exponent_b = exponent_a
    base = min(exponent_a, exponent_b)
    term_a = significand_a << (exponent_a - base)
    term_b = significand_b << (exponent_b - base)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    if total == 0:
        return 0
    return fp32_pack(1 if total < 0 else 0, abs(total), base - 150)


def fp32_mul(a, b):
    sign_a, exponent_a, significand_a = fp32_unpack(a)
    sign_b, exponent_b, significand_b = fp32_unpack(b)
    if significand_a == 0 or significand_b == 0:
        return 0
    return fp32_pack(sign_a ^ sign_b, significand_a * significand_b, exponent_a + exponent_b - 300)


def fp32_from_fraction(value):
    """Round an exact rational to FP32 under the same rules."""
    value = Fraction(value)
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    value = abs(value)
    scale = value.numerator.bit_length() - value.denominator.bit_length() - 60
    magnitude = value / Fraction(2) ** scale
    whole = magnitude.numerator // magnitude.denominator
    sticky = 1 if magnitude.numerator % magnitude.denominator else 0
    return fp32_pack(sign, (whole << 1) | sticky, scale - 1)


def fp32_to_fraction(bits):
    sign, exponent, significand = fp32_unpack(bits)
    value = Fraction(significand) * Fraction(2) ** (exponent - 150)
    return -value if sign else value


def fp32_exponent(bits):
    return (bits >> 23) & 0xFF


# MX blocks

def block_value(block_sum, weight_scale, activation_scale):
    """Convert an integer block sum with its two E8M0 scales to FP32."""
    if block_sum == 0:
        return 0
    return fp32_pack(1 if block_sum < 0 else 0, abs(block_sum), weight_scale + activation_scale - 266)


def block_exponent(values):
    """Return the largest biased exponent among FP32 results, 0 when all are zero."""
    return max(fp32_exponent(v) for v in values)


def quantize(bits, exponent):
    """Quantize an FP32 result to INT8 with the block exponent."""
    field = fp32_exponent(bits)
    if field == 0:
        return 0
    significand = (bits & 0x7FFFFF) | 0x800000
    magnitude = round_half_even(significand, exponent - field + 17)
    return clamp_signed(magnitude, bits >> 31)


def quantize_block(values):
    exponent = block_exponent(values)
    return [quantize(v, exponent) for v in values], exponent


# Reciprocal square root

def rsqrt(bits):
    """Return the scale (m, f) of an FP32 value, m x 2^(f - 24) ~ 1/sqrt(v)."""
    sign = bits >> 31
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if exponent == 0 or sign:
        return 0, 0
    if exponent == 255:
        exponent = 254
        fraction = 0x7FFFFF
    unbiased = exponent - 127
    odd = unbiased & 1
    if odd:
        t_fixed = (0x800000 | fraction) << 1
        scale_exponent = -(unbiased - 1) // 2
    else:
        t_fixed = 0x800000 | fraction
        scale_exponent = -unbiased // 2
    a_value, c_value = SEED_TABLE[(odd << 6) | (fraction >> 17)]
    product = (t_fixed * c_value) >> 23
    y1 = a_value - product
    magnitude = max(0, min(y1, (1 << 24) - 1))
    return magnitude, scale_exponent


# Normalization and rotation

def normalize_block(values, exponent, magnitude, scale_exponent):
    """Requantize a stored block with the token's scale (m, f)."""
    products = [q * magnitude for q in values]
    peak = max(abs(p) for p in products)
    if peak == 0:
        return [0] * len(values), 0, None
    position = peak.bit_length() - 1
    new_exponent = position + exponent + scale_exponent - 30
    if new_exponent < 1:
        return [0] * len(values), 0, position
    new_exponent = min(new_exponent, 254)
    shift = new_exponent - exponent - scale_exponent + 24
    shift = min(max(shift, 0), 63)
    result = [clamp_signed(round_half_even(abs(p), shift), p < 0) for p in products]
    return result, new_exponent, position


def rotate_block(values, exponent, pairs):
    """Rotate a raw-quantized rotary key block, pairs = [(cos, sin)] x 16."""
    rotated = []
    for p, (cosine, sine) in enumerate(pairs):
        even = values[2 * p]
        odd = values[2 * p + 1]
        rotated.append(even * cosine - odd * sine)
        rotated.append(even * sine + odd * cosine)
    peak = max(abs(y) for y in rotated)
    if peak == 0:
        return [0] * len(values), 0
    position = peak.bit_length() - 1
    new_exponent = position + exponent - 20
    if new_exponent < 1:
        return [0] * len(values), 0
    new_exponent = min(new_exponent, 254)
    shift = new_exponent - exponent + 14
    result = [clamp_signed(round_half_even(abs(y), shift), y < 0) for y in rotated]
    return result, new_exponent


# Streams

def unpack_bytes(word, count):
    return np.array([to_signed(word >> (8 * i), 8) for i in range(count)], dtype=np.int64)


def pack_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


def stream_lengths(settings):
    batch = settings["BATCH"]
    row_groups = settings["KV_GROUPS"] + ROTARY_GROUPS + settings["Q_GROUPS"]
    gemv1_beats = row_groups * settings["K_TILES"] * settings["SEGMENTS"] * batch
    gemv2_beats = settings["HEADS"] * settings["OUT_GROUPS"] * SEGMENTS_PER_BLOCK * settings["Q_GROUPS"] * batch
    return {
        "activation": COSSIN_BEATS * batch + gemv1_beats,
        "weight": SLICES * settings["SEGMENTS"] * row_groups * settings["K_TILES"]
        + BLOCK * settings["Q_GROUPS"] * settings["HEADS"] * settings["OUT_GROUPS"],
        "latent": (batch + 1) * (settings["KV_GROUPS"] + ROTARY_GROUPS + settings["HEADS"] * settings["OUT_GROUPS"]),
        "gemv1_beats": gemv1_beats,
        "gemv2_beats": gemv2_beats,
        "records": settings["KV_GROUPS"] + ROTARY_GROUPS + settings["HEADS"] * settings["OUT_GROUPS"],
    }


def read_weight_tile(beats, segments):
    """Return weights [segment, slice, row, element] and scales [segment, slice]."""
    weights = np.zeros((segments, SLICES, ROWS, ELEMENTS), dtype=np.int64)
    scales = np.zeros((segments, SLICES), dtype=np.int64)
    for index, (scale, data) in enumerate(beats):
        word, slice_index = divmod(index, SLICES)
        weights[word, slice_index] = unpack_bytes(data, ROWS * ELEMENTS).reshape(ROWS, ELEMENTS)
        scales[word, slice_index] = scale
    return weights, scales


def tile_results(weights, weight_scales, activations, activation_scales, accumulators):
    """Run one weight tile into the FP32 accumulators [slice][row][token].

    activations is [segment, token, element] and activation_scales is
    [segment, token]. An accumulator of None is loaded by the tile's first
    block, as at the start of a row group.
    """
    segments = weights.shape[0]
    blocks = segments // SEGMENTS_PER_BLOCK
    batch = activations.shape[1]

    # Sum each block's 32 products as integers
    w = weights.reshape(blocks, SEGMENTS_PER_BLOCK, SLICES, ROWS, ELEMENTS)
    a = activations.reshape(blocks, SEGMENTS_PER_BLOCK, batch, ELEMENTS)
    sums = np.einsum("kjsre,kjte->srtk", w, a)

    # Check that each token's block carries one activation scale
    block_scales = activation_scales.reshape(blocks, SEGMENTS_PER_BLOCK, batch)
    if np.any(block_scales != block_scales[:, :1, :]):
        raise ValueError("activation scale changes within a block")
    row_scales = weight_scales.reshape(blocks, SEGMENTS_PER_BLOCK, SLICES)

    # Convert and accumulate block by block
    for s in range(SLICES):
        for r in range(ROWS):
            for t in range(batch):
                accumulator = accumulators[s][r][t]
                for k in range(blocks):
                    value = block_value(int(sums[s, r, t, k]), int(row_scales[k, r, s]), int(block_scales[k, 0, t]))
                    accumulator = value if accumulator is None else fp32_add(accumulator, value)
                accumulators[s][r][t] = accumulator


def slice_sum_of_squares(results, inverse_n):
    """Return ((x0 x0 + x1 x1) + (x2 x2 + x3 x3)) x (1/N) for four FP32 results."""
    squares = [fp32_mul(x, x) for x in results]
    total = fp32_add(fp32_add(squares[0], squares[1]), fp32_add(squares[2], squares[3]))
    return fp32_mul(total, inverse_n)


def reduce_slices(sums, epsilon):
    """Add the eight slices' sums in tree order, then epsilon."""
    left = fp32_add(fp32_add(sums[0], sums[1]), fp32_add(sums[2], sums[3]))
    right = fp32_add(fp32_add(sums[4], sums[5]), fp32_add(sums[6], sums[7]))
    return fp32_add(fp32_add(left, right), epsilon)


def record_beats(blocks, exponents):
    """Return one latent record: B data beats and the scale beat."""
    beats = [pack_bytes(values) for values in blocks]
    beats.append(pack_bytes(exponents))
    return beats


class Job:
    """One job of the tile, computed in the hardware's order."""

    def __init__(self, settings, activation_beats, weight_beats):
        self.settings = dict(RESET_SETTINGS)
        self.settings.update(settings)
        for name, (low, high) in SETTING_RANGE.items():
            if not low <= self.settings[name] <= high:
                raise ValueError(f"{name} = {self.settings[name]} is out of range")
        if self.settings["SEGMENTS"] % SEGMENTS_PER_BLOCK:
            raise ValueError("SEGMENTS is not a multiple of 4")
        self.lengths = stream_lengths(self.settings)
        if len(activation_beats) != self.lengths["activation"]:
            raise ValueError(f"{len(activation_beats)} activation beats, expected {self.lengths['activation']}")
        if len(weight_beats) != self.lengths["weight"]:
            raise ValueError(f"{len(weight_beats)} weight beats, expected {self.lengths['weight']}")
        self.activation_beats = list(activation_beats)
        self.weight_beats = list(weight_beats)
        self.statistics = {"lower_exponent_blocks": 0, "normalized_blocks": 0,
                           "lower_by_token": [0] * self.settings["BATCH"]}

    def run(self):
        settings = self.settings
        batch = settings["BATCH"]
        segments = settings["SEGMENTS"]
        k_tiles = settings["K_TILES"]
        kv_groups = settings["KV_GROUPS"]
        q_groups = settings["Q_GROUPS"]
        row_groups = kv_groups + ROTARY_GROUPS + q_groups
        activation_position = COSSIN_BEATS * batch
        weight_position = 0

        # Store the cos/sin pairs of every token
        self.cossin = []
        for t in range(batch):
            pairs = []
            for b in range(COSSIN_BEATS):
                data = self.activation_beats[t * COSSIN_BEATS + b][1]
                for half in range(2):
                    field = data >> (32 * half)
                    pairs.append((to_signed(field, 16), to_signed(field >> 16, 16)))
            self.cossin.append(pairs)

        # Run GEMV1 row group by row group
        latent_store = {}
        latent_exponents = {}
        sum_of_squares = None
        records = []
        kv_records = []
        for g in range(row_groups):
            accumulators = [[[None] * batch for _ in range(ROWS)] for _ in range(SLICES)]
            for _ in range(k_tiles):
                tile = self.weight_beats[weight_position:weight_position + SLICES * segments]
                weight_position += SLICES * segments
                weights, weight_scales = read_weight_tile(tile, segments)
                beats = self.activation_beats[activation_position:activation_position + segments * batch]
                activation_position += segments * batch
                activations = np.array([unpack_bytes(d, ELEMENTS) for _, d in beats]).reshape(segments, batch, ELEMENTS)
                activation_scales = np.array([s for s, _ in beats]).reshape(segments, batch)
                tile_results(weights, weight_scales, activations, activation_scales, accumulators)

            # Quantize with the shared block exponent
            results = [[accumulators[i // ROWS][i % ROWS][t] for i in range(BLOCK)] for t in range(batch)]
            quantized = [quantize_block(results[t]) for t in range(batch)]
            blocks = [q for q, _ in quantized]
            exponents = [x for _, x in quantized]

            # Add to the latent's sum of squares
            kv = g < kv_groups
            query = g >= kv_groups + ROTARY_GROUPS
            if kv or query:
                latent_block = g if kv else QUERY_BASE_BLOCK + g - kv_groups - ROTARY_GROUPS
                latent_store[latent_block] = blocks
                latent_exponents[latent_block] = exponents
                inverse_n = settings["INV_N_KV"] if kv else settings["INV_N_Q"]
                first = g == 0 or g == kv_groups + ROTARY_GROUPS
                partial = [[slice_sum_of_squares([results[t][ROWS * s + r] for r in range(ROWS)], inverse_n)
                            for t in range(batch)] for s in range(SLICES)]
                if first:
                    sum_of_squares = partial
                else:
                    sum_of_squares = [[fp32_add(sum_of_squares[s][t], partial[s][t]) for t in range(batch)]
                                      for s in range(SLICES)]

            # Normalize the KV latent after its last row group
            if g == kv_groups - 1:
                kv_scales = self.rms_scales(sum_of_squares)
                self.normalize(latent_store, latent_exponents, range(kv_groups), kv_scales)
                for b in range(kv_groups):
                    kv_records += record_beats(latent_store[b], latent_exponents[b])
                records += kv_records

            # Rotate the rotary key
            if kv_groups <= g < kv_groups + ROTARY_GROUPS:
                j = g - kv_groups
                rotated = [rotate_block(blocks[t], exponents[t], self.cossin[t][16 * j:16 * j + 16])
                           for t in range(batch)]
                records += record_beats([q for q, _ in rotated], [x for _, x in rotated])

        # Normalize the query latent
        query_blocks = [QUERY_BASE_BLOCK + q for q in range(q_groups)]
        query_scales = self.rms_scales(sum_of_squares)
        self.normalize(latent_store, latent_exponents, query_blocks, query_scales)
        self.scales = {"kv": kv_scales, "query": query_scales}

        # Read the normalized query latent back as GEMV2 activations
        gemv2_segments = SEGMENTS_PER_BLOCK * q_groups
        activations = np.zeros((gemv2_segments, batch, ELEMENTS), dtype=np.int64)
        activation_scales = np.zeros((gemv2_segments, batch), dtype=np.int64)
        for w in range(gemv2_segments):
            block = QUERY_BASE_BLOCK + w // SEGMENTS_PER_BLOCK
            part = w % SEGMENTS_PER_BLOCK
            for t in range(batch):
                activations[w, t] = latent_store[block][t][ELEMENTS * part:ELEMENTS * part + ELEMENTS]
                activation_scales[w, t] = latent_exponents[block][t]

        # Run GEMV2 head by head
        for _ in range(settings["HEADS"]):
            for _ in range(settings["OUT_GROUPS"]):
                tile = self.weight_beats[weight_position:weight_position + SLICES * gemv2_segments]
                weight_position += SLICES * gemv2_segments
                weights, weight_scales = read_weight_tile(tile, gemv2_segments)
                accumulators = [[[None] * batch for _ in range(ROWS)] for _ in range(SLICES)]
                tile_results(weights, weight_scales, activations, activation_scales, accumulators)
                results = [[accumulators[i // ROWS][i % ROWS][t] for i in range(BLOCK)] for t in range(batch)]
                quantized = [quantize_block(results[t]) for t in range(batch)]
                records += record_beats([q for q, _ in quantized], [x for _, x in quantized])

        assert len(records) == self.lengths["latent"]
        return records

    def rms_scales(self, sums):
        epsilon = self.settings["EPSILON"]
        batch = self.settings["BATCH"]
        return [rsqrt(reduce_slices([sums[s][t] for s in range(SLICES)], epsilon)) for t in range(batch)]

    def normalize(self, store, exponents, blocks, scales):
        """Run the normalization pass over a latent, block by block and token by token."""
        for b in blocks:
            for t, (magnitude, scale_exponent) in enumerate(scales):
                values, new_exponent, position = normalize_block(store[b][t], exponents[b][t], magnitude, scale_exponent)
                if position is not None:
                    self.statistics["normalized_blocks"] += 1
                    if position < 30:
                        self.statistics["lower_exponent_blocks"] += 1
                        self.statistics["lower_by_token"][t] += 1
                store[b][t] = values
                exponents[b][t] = new_exponent


def run_job(settings, activation_beats, weight_beats):
    """Return the latent output beats of one job.

    settings maps register names to values. activation_beats and
    weight_beats are lists of (scale, data) in port order.
    """
    return Job(settings, activation_beats, weight_beats).run()


# Case folders

def read_hex(path):
    words = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//")[0].strip()
        if line:
            words.append(int(line, 16))
    return words


def read_case(folder):
    folder = Path(folder)
    names = {address: name for name, address in REGISTER_ADDRESS.items()}
    settings = {}
    for word in read_hex(folder / "settings.hex"):
        address = word >> 32
        if address not in names:
            raise ValueError(f"settings.hex writes unknown address 0x{address:03x}")
        settings[names[address]] = word & 0xFFFFFFFF
    activation = [(w >> 64, w & ((1 << 64) - 1)) for w in read_hex(folder / "act.hex")]
    weight = [(w >> 256, w & ((1 << 256) - 1)) for w in read_hex(folder / "wgt.hex")]
    latent = read_hex(folder / "lat.hex")
    counts = read_hex(folder / "counts.hex")
    return settings, activation, weight, latent, counts


def check_case(folder):
    """Run one case folder through the model and compare. Return the mismatch count."""
    settings, activation, weight, expected, counts = read_case(folder)
    job = Job(settings, activation, weight)
    produced = job.run()
    lengths = job.lengths
    wanted_counts = [len(settings), lengths["activation"], lengths["weight"], lengths["latent"],
                     lengths["gemv1_beats"], lengths["gemv2_beats"], lengths["records"]]
    mismatches = 0
    if counts != wanted_counts:
        print(f"counts.hex {counts} differs from {wanted_counts}")
        mismatches += 1
    if len(produced) != len(expected):
        print(f"{len(produced)} latent beats from the model, {len(expected)} in lat.hex")
        mismatches += 1
    batch = job.settings["BATCH"]
    for index, (mine, theirs) in enumerate(zip(produced, expected)):
        if mine != theirs:
            record, beat = divmod(index, batch + 1)
            print(f"beat {index} (record {record}, beat {beat}): model {mine:064x}, file {theirs:064x}")
            mismatches += 1
    return mismatches


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: mla_model.py CASE_FOLDER ...")
        sys.exit(2)
    failed = 0
    for case in sys.argv[1:]:
        print(f"checking {case}")
        count = check_case(case)
        print(f"{case}: {'PASS' if count == 0 else f'FAIL, {count} mismatches'}")
        failed += count != 0
    sys.exit(1 if failed else 0)
