#!/usr/bin/env python3
# Numeric unit vectors

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / "model"))

import mla_model as model  # noqa: E402

SPECIAL = [
    0x00000000, 0x80000000, 0x00000001, 0x807FFFFF, 0x00800000, 0x80800000, 0x00800001,
    0x3F800000, 0xBF800000, 0x3F800001, 0xBF7FFFFF, 0x33800000, 0x34000000, 0x40400000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F000000, 0xFF000000, 0x7F800000, 0xFF800000, 0x7FC00000,
    0xFFFFFFFF, 0x01000000, 0x00FFFFFF, 0x4B800000, 0x3F000000, 0x1F800000, 0x5F800000,
]


def random_float(rng, low=1, high=254):
    return (rng.getrandbits(1) << 31) | (rng.randint(low, high) << 23) | rng.getrandbits(23)


def sparse_fraction(rng):
    fraction = 0
    for _ in range(rng.randint(0, 3)):
        fraction |= 1 << rng.randrange(23)
    return fraction


def add_operands(rng):
    kind = rng.randrange(10)
    if kind < 2:
        return rng.getrandbits(32), rng.getrandbits(32)
    a = random_float(rng)
    if kind < 5:
        exponent = min(254, max(1, ((a >> 23) & 0xFF) + rng.randint(-3, 3)))
        return a, (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    if kind < 7:
        # near cancellation
        return a, (a ^ 0x80000000) ^ rng.getrandbits(rng.randint(0, 23))
    if kind < 8:
        # far apart, up to past the sticky range
        exponent = min(254, max(1, ((a >> 23) & 0xFF) - rng.randint(2, 40)))
        return a, (rng.getrandbits(1) << 31) | (exponent << 23) | rng.getrandbits(23)
    if kind < 9:
        # ties and exact sums
        a = (a & 0xFF800000) | sparse_fraction(rng)
        exponent = min(254, max(1, ((a >> 23) & 0xFF) - rng.randint(0, 26)))
        return a, (rng.getrandbits(1) << 31) | (exponent << 23) | sparse_fraction(rng)
    # range edges
    edge = rng.choice([(1, 3), (252, 254)])
    return random_float(rng, *edge), random_float(rng, *edge)


def mul_operands(rng):
    kind = rng.randrange(10)
    if kind < 2:
        return rng.getrandbits(32), rng.getrandbits(32)
    if kind < 6:
        return random_float(rng, 64, 190), random_float(rng, 64, 190)
    if kind < 8:
        # ties
        a = (random_float(rng, 100, 150) & 0xFF800000) | sparse_fraction(rng)
        b = (random_float(rng, 100, 150) & 0xFF800000) | sparse_fraction(rng)
        return a, b
    # range edges: exponent sums near 0 and near 254
    total = rng.choice([rng.randint(120, 132), rng.randint(375, 385)])
    first = rng.randint(max(1, total - 254), min(254, total - 1))
    return random_float(rng, first, first), random_float(rng, total - first, total - first)


def rsqrt_value(rng):
    kind = rng.randrange(10)
    if kind < 1:
        return rng.getrandbits(32)
    if kind < 2:
        return (rng.randint(1, 254) << 23) | (rng.randrange(64) << 17) | rng.choice([0, 1, 0x1FFFF, 0x10000])
    return random_float(rng) & 0x7FFFFFFF


def write(path, lines):
    path.write_text("\n".join(lines) + "\n")
    print(f"wrote {len(lines)} vectors to {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--count", type=int, default=300000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    folder = Path(arguments.folder)
    folder.mkdir(parents=True, exist_ok=True)
    rng = random.Random(arguments.seed)

    # Pair every special value with every other, then add random operands
    pairs = [(x, y) for x in SPECIAL for y in SPECIAL]
    add_pairs = pairs + [add_operands(rng) for _ in range(arguments.count)]
    write(folder / "fp32_add.hex", [f"{a:08x} {b:08x} {model.fp32_add(a, b):08x}" for a, b in add_pairs])

    mul_pairs = pairs + [mul_operands(rng) for _ in range(arguments.count)]
    write(folder / "fp32_mul.hex", [f"{a:08x} {b:08x} {model.fp32_mul(a, b):08x}" for a, b in mul_pairs])

    values = SPECIAL + [rsqrt_value(rng) for _ in range(arguments.count * 2 // 3)]
    lines = []
    for v in values:
        magnitude, scale_exponent = model.rsqrt(v)
        lines.append(f"{v:08x} {magnitude:06x} {scale_exponent & 0xFF:02x}")
    write(folder / "rsqrt.hex", lines)


if __name__ == "__main__":
    main()
