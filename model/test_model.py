# Model unit tests

import math
import random
import struct
from fractions import Fraction
from pathlib import Path

import numpy as np
import pytest

import mla_model as model
from rsqrt_table import seed_table

ROOT = Path(__file__).resolve().parent.parent
CASES = sorted((ROOT / "tests" / "cases").glob("*/settings.hex"))

ONE = 0x3F800000
TWO = 0x40000000
MIN_NORMAL = 0x00800000
MAX = 0x7F7FFFFF
NEG_MAX = 0xFF7FFFFF
INFINITY = 0x7F800000
NAN = 0x7FC00000


def bits_of(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def float_of(bits):
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def random_normal(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


# FP32 against numpy float32

def test_add_and_mul_match_ieee_on_normal_results():
    rng = random.Random(1)
    checked = 0
    for _ in range(50000):
        a = random_normal(rng, 60, 190)
        b = random_normal(rng, 60, 190) if rng.random() < 0.5 else (a ^ rng.getrandbits(8) << 16)
        with np.errstate(all="ignore"):
            add = np.float32(float_of(a)) + np.float32(float_of(b))
            mul = np.float32(float_of(a)) * np.float32(float_of(b))
        for mine, ieee in ((model.fp32_add(a, b), add), (model.fp32_mul(a, b), mul)):
            ieee_bits = int(np.array(ieee, dtype=np.float32).view(np.uint32))
            exponent = (ieee_bits >> 23) & 0xFF
            if 0 < exponent < 255:
                assert mine == ieee_bits
                checked += 1
    assert checked > 90000


# FP32 corner cases

def test_add_ties_to_even():
    # 1 + 2^-24 is a tie and stays at 1, 1 + 3 x 2^-24 rounds up to 1 + 2^-22
    assert model.fp32_add(ONE, bits_of(2.0 ** -24)) == ONE
    assert model.fp32_add(ONE, bits_of(3 * 2.0 ** -24)) == ONE + 2
    assert model.fp32_add(ONE + 1, bits_of(2.0 ** -24)) == ONE + 2


def test_mul_ties_to_even():
    # (1 + 2^-12)^2 = 1 + 2^-11 + 2^-24, a tie on an even significand
    a = bits_of(1 + 2.0 ** -12)
    assert model.fp32_mul(a, a) == bits_of(1 + 2.0 ** -11)


def test_cancellation_gives_positive_zero():
    assert model.fp32_add(ONE, ONE | 0x80000000) == 0
    assert model.fp32_add(ONE | 0x80000000, ONE) == 0
    assert model.fp32_add(0x80000000, 0x80000000) == 0
    assert model.fp32_mul(ONE | 0x80000000, 0) == 0


def test_underflow_gives_positive_zero():
    assert model.fp32_mul(MIN_NORMAL, bits_of(0.5)) == 0
    assert model.fp32_mul(MIN_NORMAL | 0x80000000, bits_of(0.5)) == 0
    assert model.fp32_add(MIN_NORMAL + 1, MIN_NORMAL | 0x80000000) == 0
    assert model.fp32_add(bits_of(2.0 ** -125), bits_of(-(2.0 ** -125) + 2.0 ** -148)) == 0


def test_rounding_up_into_normal_range():
    # (2^-63 - 2^-87) x (2^-63 + 2^-87) rounds up to exactly 2^-126
    a = bits_of(2.0 ** -63 - 2.0 ** -87)
    b = bits_of(2.0 ** -63 + 2.0 ** -86)
    assert model.fp32_mul(a, b) == MIN_NORMAL


def test_overflow_saturates():
    assert model.fp32_add(MAX, MAX) == MAX
    assert model.fp32_add(NEG_MAX, NEG_MAX) == NEG_MAX
    assert model.fp32_mul(MAX, TWO) == MAX
    assert model.fp32_mul(MAX, TWO | 0x80000000) == NEG_MAX
    # MAX + half an ulp is a tie that would round to 2^128
    assert model.fp32_add(MAX, bits_of(2.0 ** 103)) == MAX


def test_subnormal_inputs_read_as_zero():
    assert model.fp32_add(0x00000001, 0) == 0
    assert model.fp32_add(0x007FFFFF, MIN_NORMAL) == MIN_NORMAL
    assert model.fp32_mul(0x00400000, bits_of(2.0 ** 100)) == 0


def test_infinity_and_nan_read_as_largest_finite():
    assert model.fp32_add(INFINITY, 0) == MAX
    assert model.fp32_add(INFINITY, NEG_MAX) == 0
    assert model.fp32_add(INFINITY | 0x80000000, ONE) == model.fp32_add(NEG_MAX, ONE)
    assert model.fp32_mul(NAN, bits_of(0.5)) == model.fp32_mul(MAX, bits_of(0.5))
    assert model.fp32_mul(INFINITY, 0) == 0


# Block products and quantization

def test_block_value_range():
    assert model.block_value(1 << 19, 127, 139) == bits_of(2.0 ** 19)
    assert model.block_value(-3, 133, 133) == bits_of(-3.0)
    assert model.block_value(1, 0, 140) == MIN_NORMAL
    assert model.block_value(1, 0, 139) == 0
    assert model.block_value(-(1 << 19), 255, 255) == NEG_MAX
    assert model.block_value(0, 200, 200) == 0


def test_quantize_ties_to_even_and_clamp():
    exponent = 127
    units = [(64.5, 64), (65.5, 66), (96.25, 96), (127.5, 127), (127.75, 127), (-96.5, -96), (-127.5, -127)]
    for value, expected in units:
        assert model.quantize(bits_of(value / 64), exponent) == expected
    # a smaller binade in the same block: 0.25 units and 0.75 units
    assert model.quantize(bits_of(0.25 / 64), exponent) == 0
    assert model.quantize(bits_of(0.5 / 64), exponent) == 0
    assert model.quantize(bits_of(0.75 / 64), exponent) == 1
    assert model.quantize(bits_of(1.5 / 64), exponent) == 2
    assert model.quantize(0, exponent) == 0


def test_block_exponent_of_zero_block():
    values, exponent = model.quantize_block([0] * 32)
    assert exponent == 0 and values == [0] * 32


# Normalization (design review R5)

def test_normalized_block_takes_lower_exponent():
    raw_exponent = 130
    scale_exponent = 3
    magnitude = 3 << 22
    block = [64, 2, -1] + [0] * 29
    values, exponent, _ = model.normalize_block(block, raw_exponent, magnitude, scale_exponent)
    assert exponent == raw_exponent + scale_exponent - 1
    assert values[0] == 96
    assert values[1] == 3
    assert values[2] == -2


def test_normalized_block_keeps_upper_exponent():
    values, exponent, _ = model.normalize_block([100, -64] + [0] * 30, 130, 3 << 22, 3)
    assert exponent == 133
    assert values[:2] == [75, -48]


def test_normalization_zero_and_saturation():
    values, exponent, _ = model.normalize_block([0] * 32, 130, 3 << 22, 3)
    assert exponent == 0 and values == [0] * 32
    values, exponent, _ = model.normalize_block([5] + [0] * 31, 3, 1 << 23, -10)
    assert exponent == 0 and values == [0] * 32
    values, exponent, _ = model.normalize_block([127, 1] + [0] * 30, 254, (1 << 24) - 1, 63)
    assert exponent == 254
    assert values[:2] == [127, 127]
    values, exponent, _ = model.normalize_block([0] * 32, 0, 0, 0)
    assert exponent == 0


def test_normalized_blocks_are_within_half_a_unit():
    rng = random.Random(5)
    for _ in range(3000):
        block = [rng.randint(-127, 127) for _ in range(32)]
        block[rng.randrange(32)] = rng.choice([-1, 1]) * rng.randint(64, 127)
        raw_exponent = rng.randint(60, 200)
        magnitude = rng.randint(1 << 23, (1 << 24) - 1)
        scale_exponent = rng.randint(-20, 20)
        values, exponent, _ = model.normalize_block(block, raw_exponent, magnitude, scale_exponent)
        peak = max(abs(v) for v in values)
        assert 64 <= peak <= 127
        for q, v in zip(block, values):
            exact = Fraction(q * magnitude) * Fraction(2) ** (raw_exponent + scale_exponent - 157)
            unit = Fraction(2) ** (exponent - 133)
            clamped = abs(v) == 127 and abs(exact) > 127 * unit
            assert abs(exact - v * unit) <= (unit if clamped else unit / 2)


# Rotary key

def test_rotation_by_zero_and_quarter_turn():
    block = [(-1) ** i * (i * 4 + 3) for i in range(32)]
    exponent = 128
    values, new_exponent = model.rotate_block(block, exponent, [(16384, 0)] * 16)
    assert new_exponent == exponent and values == block
    values, new_exponent = model.rotate_block(block, exponent, [(0, 16384)] * 16)
    assert new_exponent == exponent
    for p in range(16):
        assert values[2 * p] == -block[2 * p + 1]
        assert values[2 * p + 1] == block[2 * p]


def test_rotation_left_shift_for_small_blocks():
    block = [1, 0] + [0] * 30
    values, exponent = model.rotate_block(block, 100, [(3, 0)] * 16)
    assert exponent == 100 + 1 - 20
    assert values[:2] == [96, 0]


def test_rotation_matches_real_arithmetic():
    rng = random.Random(9)
    for _ in range(2000):
        block = [rng.randint(-127, 127) for _ in range(32)]
        pairs = []
        for _ in range(16):
            angle = rng.uniform(-math.pi, math.pi)
            pairs.append((round(math.cos(angle) * 16384), round(math.sin(angle) * 16384)))
        exponent = rng.randint(30, 200)
        values, new_exponent = model.rotate_block(block, exponent, pairs)
        unit = Fraction(2) ** (new_exponent - 133)
        for p, (c, s) in enumerate(pairs):
            scale = Fraction(2) ** (exponent - 147)
            even = (block[2 * p] * c - block[2 * p + 1] * s) * scale
            odd = (block[2 * p] * s + block[2 * p + 1] * c) * scale
            for exact, value in ((even, values[2 * p]), (odd, values[2 * p + 1])):
                clamped = abs(value) == 127 and abs(exact) > 127 * unit
                assert abs(exact - value * unit) <= (unit if clamped else unit / 2)


# Reciprocal square root (design review R2)

def scale_error(bits):
    magnitude, scale_exponent = model.rsqrt(bits)
    value = float_of(bits)
    return abs(math.ldexp(magnitude, scale_exponent - 24) * math.sqrt(value) - 1)


def test_rsqrt_relative_error_below_limit():
    rng = random.Random(3)
    worst = 0.0
    for _ in range(200000):
        worst = max(worst, scale_error(rng.randint(1, 254) << 23 | rng.getrandbits(23)))
    print(f"worst relative error {worst:.3e} ({math.log2(worst):.2f} in log2)")
    assert worst < 2.0 ** -14


def test_rsqrt_interval_edges():
    worst = 0.0
    for exponent in (1, 2, 126, 127, 128, 129, 253, 254):
        for top in range(64):
            for low in (0, 1, (1 << 17) - 1, 1 << 16):
                worst = max(worst, scale_error(exponent << 23 | top << 17 | low))
    assert worst < 2.0 ** -14


def test_rsqrt_special_inputs():
    assert model.rsqrt(0) == (0, 0)
    assert model.rsqrt(0x80000000) == (0, 0)
    assert model.rsqrt(ONE | 0x80000000) == (0, 0)
    assert model.rsqrt(0x00000123) == (0, 0)
    assert model.rsqrt(INFINITY) == model.rsqrt(MAX)
    magnitude, scale_exponent = model.rsqrt(bits_of(4.0))
    assert scale_exponent == -1 and abs(magnitude - (1 << 24)) < 1 << 10


def test_seed_table_ranges():
    table = seed_table()
    assert len(table) == 128
    for a_value, c_value in table:
        assert (3 << 22) < a_value <= 3 << 23
        assert (1 << 20) < c_value <= 1 << 23


# Whole job

def small_job(rng, batch=3):
    settings = dict(BATCH=batch, SEGMENTS=8, K_TILES=2, KV_GROUPS=2, Q_GROUPS=1, OUT_GROUPS=1, HEADS=1,
                    EPSILON=model.RESET_SETTINGS["EPSILON"],
                    INV_N_KV=model.fp32_from_fraction(Fraction(1, 64)),
                    INV_N_Q=model.fp32_from_fraction(Fraction(1, 32)))
    length = settings["K_TILES"] * settings["SEGMENTS"] * 8
    hidden = [[rng.randint(-128, 127) for _ in range(length)] for _ in range(batch)]
    hidden_scales = [[rng.randint(124, 130) for _ in range(length // 32)] for _ in range(batch)]
    angles = [[rng.uniform(-math.pi, math.pi) for _ in range(32)] for _ in range(batch)]
    activation = []
    for t in range(batch):
        for b in range(16):
            data = 0
            for half in range(2):
                angle = angles[t][2 * b + half]
                c, s = round(math.cos(angle) * 16384), round(math.sin(angle) * 16384)
                data |= ((c & 0xFFFF) | (s & 0xFFFF) << 16) << (32 * half)
            activation.append((0, data))
    for _ in range(2 + 2 + 1):
        for w in range(settings["K_TILES"] * settings["SEGMENTS"]):
            for t in range(batch):
                activation.append((hidden_scales[t][w // 4], model.pack_bytes(hidden[t][8 * w:8 * w + 8])))
    weight = []
    gemv1_tiles = 5 * settings["K_TILES"]
    for _ in range(gemv1_tiles * settings["SEGMENTS"] * 8 + 4 * 8):
        weight.append((rng.randint(125, 129), model.pack_bytes([rng.randint(-128, 127) for _ in range(32)])))
    return settings, activation, weight, hidden, hidden_scales, angles


def dequantize(beats, batch):
    blocks = []
    for r in range(0, len(beats), batch + 1):
        scales = [(beats[r + batch] >> (8 * t)) & 0xFF for t in range(batch)]
        blocks.append([[model.to_signed(beats[r + t] >> (8 * i), 8) * 2.0 ** (scales[t] - 133)
                        for i in range(32)] for t in range(batch)])
    return blocks


def test_job_against_float_reference():
    rng = random.Random(11)
    batch = 3
    settings, activation, weight, hidden, hidden_scales, angles = small_job(rng, batch)
    job = model.Job(settings, activation, weight)
    records = dequantize(job.run(), batch)
    segments = settings["SEGMENTS"]
    k_tiles = settings["K_TILES"]

    # Compute GEMV1 in float64 from the streams
    x = np.array([[v * 2.0 ** (hidden_scales[t][i // 32] - 133) for i, v in enumerate(hidden[t])]
                  for t in range(batch)])
    rows = []
    position = 0
    for g in range(5):
        matrix = np.zeros((32, k_tiles * segments * 8))
        for kt in range(k_tiles):
            for w in range(segments):
                for s in range(8):
                    scale, data = weight[position]
                    position += 1
                    for r in range(4):
                        for e in range(8):
                            value = model.to_signed(data >> (8 * (8 * r + e)), 8)
                            row_scale = weight[((g * k_tiles + kt) * segments + (w // 4) * 4 + r) * 8 + s][0]
                            matrix[4 * s + r, (kt * segments + w) * 8 + e] = value * 2.0 ** (row_scale - 133)
        rows.append(x @ matrix.T)
    kv = np.concatenate(rows[:2], axis=1)
    rms = np.sqrt(np.mean(kv * kv, axis=1) + 1e-6)
    normalized = kv / rms[:, None]

    # Check the KV records to about one output unit
    for b in range(2):
        for t in range(batch):
            unit = max(abs(v) for v in records[b][t]) / 64
            for i in range(32):
                assert abs(records[b][t][i] - normalized[t, 32 * b + i]) <= 1.01 * unit

    # Check the rotary records against a float rotation of the raw key
    for j in range(2):
        for t in range(batch):
            key = rows[2 + j][t]
            unit = max(abs(v) for v in records[2 + j][t]) / 64
            for p in range(16):
                angle = angles[t][16 * j + p]
                even = key[2 * p] * math.cos(angle) - key[2 * p + 1] * math.sin(angle)
                odd = key[2 * p] * math.sin(angle) + key[2 * p + 1] * math.cos(angle)
                assert abs(records[2 + j][t][2 * p] - even) <= 2.5 * unit
                assert abs(records[2 + j][t][2 * p + 1] - odd) <= 2.5 * unit


def test_lengths_are_checked():
    rng = random.Random(2)
    settings, activation, weight, *_ = small_job(rng)
    with pytest.raises(ValueError):
        model.Job(settings, activation[:-1], weight)
    with pytest.raises(ValueError):
        model.Job(dict(settings, BATCH=13), activation, weight)


@pytest.mark.parametrize("settings_file", CASES, ids=[p.parent.name for p in CASES])
def test_case_files_match_model(settings_file):
    assert model.check_case(settings_file.parent) == 0


def test_cases_exist():
    assert len(CASES) >= 5
