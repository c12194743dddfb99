#!/usr/bin/env python3
# Slice unit test vectors

import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

from mla_model import (block_value, fp32_add, fp32_exponent, quantize, round_half_even,  # noqa: E402
                       clamp_signed, slice_sum_of_squares, to_signed, pack_bytes)

# Input fields of one stimulus line, least significant first
FIELDS = [
    ("rst_n", 1), ("slice_id", 3), ("batch", 4), ("inv_n", 32),
    ("wt_valid", 1), ("wt_buffer", 1), ("wt_word", 8), ("wt_scale", 8), ("wt_data", 256),
    ("ab_valid", 1), ("ab_kind", 2), ("ab_data", 64), ("ab_scale", 8), ("ab_token", 4),
    ("ab_segment", 8), ("ab_buffer", 1), ("ab_first", 1), ("ab_row_end", 1), ("ab_sumsq", 1),
    ("ab_sumsq_first", 1), ("ab_sumsq_last", 1),
    ("ctl_valid", 1), ("ctl_op", 3), ("ctl_token", 4), ("ctl_block", 6), ("ctl_arg", 28),
    ("ctl_scale_valid", 1), ("ctl_scale_token", 4), ("ctl_scale_m", 24),
    ("ctl_rdb_valid", 1), ("ctl_rdb_block", 6), ("ctl_rdb_token", 4), ("ctl_rdb_part", 2),
]
LINE_BITS = 512

# Output channels checked by the bench
CHANNELS = {"exp": 0, "ss": 1, "norm": 2, "data": 3, "rdb_data": 4, "rdb_scale": 5}

# Slice latencies from a beat or command at the ports
EXP_LATENCY = 13
QUANT_EARLIEST = 14
OVERWRITE_LATENCY = 10
NORM_LATENCY = 8
NORM_WRITE_EARLIEST = 6

# Sum-of-squares rhythm: a token's first read comes with its res_exp at the
# earliest, 4 or 8 cycles after the previous token's or 12 or more, and its
# sum 18 cycles after that read
SQUARES_EARLIEST = EXP_LATENCY
SQUARES_LATENCY = 18
SQUARES_SPACINGS = (4, 8)
SQUARES_IDLE = 12

# Below this batch the broadcast waits at a row group boundary for the last QUANT
PAUSE_BATCH = 6

KIND_GEMV, KIND_COSSIN, KIND_SCALE = 0, 1, 2
QUANT, READ_DATA, READ_SCALE, READ_COSSIN, NORM_READ, NORM_WRITE = 1, 2, 3, 4, 5, 6


def data_address(block, token):
    return 6 * block + token // 2


def scale_address(block, token):
    return 384 + 6 * (block // 4) + token // 2


class Scenario:
    """Port stimulus and expected outputs of one slice test, cycle by cycle."""

    def __init__(self, name, seed, batch, slice_id=None, gaps=0.0):
        self.name = name
        self.random = random.Random(f"{name}-{seed}")
        self.batch = batch
        self.slice_id = self.random.randrange(8) if slice_id is None else slice_id
        self.inverse_n = 0x3D000000
        self.gaps = gaps
        self.lines = {}
        self.events = []
        self.reset_cycles = 4
        self.wt_free = self.reset_cycles + 2
        self.ab_free = self.reset_cycles + 2
        self.ctl_free = self.reset_cycles + 2
        self.tile_count = 0
        self.tiles_loaded = 0
        self.buffer_free = [0, 0]
        self.store = {}
        self.accumulators = [[0] * batch for _ in range(4)]
        self.sum_of_squares = [0] * batch
        self.scales = [0] * batch
        self.last_cycle = 0
        self.resets = []
        self.squares_start = None

    # Sum-of-squares rhythm

    def squares_read(self, ready):
        """Return the cycle of a token's first sum-of-squares read."""
        start = ready
        if self.squares_start is not None:
            start = max(start, self.squares_start + SQUARES_SPACINGS[0])
            while not (start - self.squares_start in SQUARES_SPACINGS or start - self.squares_start >= SQUARES_IDLE):
                start += 1
        self.squares_start = start
        return start

    # Stimulus

    def drive(self, cycle, **fields):
        line = self.lines.setdefault(cycle, {})
        for name, value in fields.items():
            if name in line and line[name] != value:
                raise ValueError(f"{self.name}: {name} driven twice in cycle {cycle}")
            line[name] = value
        self.last_cycle = max(self.last_cycle, cycle)

    def expect(self, channel, cycle, value):
        self.events.append((CHANNELS[channel], cycle, value))
        self.last_cycle = max(self.last_cycle, cycle)

    def command(self, op, token=0, block=0, argument=0, earliest=0):
        cycle = max(self.ctl_free, earliest)
        self.drive(cycle, ctl_valid=1, ctl_op=op, ctl_token=token, ctl_block=block, ctl_arg=argument)
        self.ctl_free = cycle + 2
        return cycle

    def keeper(self, block):
        return self.slice_id % 4 == block % 4

    # cos/sin beats

    def cossin(self):
        cycle = self.ab_free
        for t in range(self.batch):
            for b in range(16):
                data = self.random.getrandbits(64)
                self.drive(cycle, ab_valid=1, ab_kind=KIND_COSSIN, ab_token=t, ab_segment=b, ab_data=data,
                           ab_scale=self.random.getrandbits(8))
                if b % 8 == self.slice_id:
                    self.store[480 + 2 * t + b // 8] = data
                cycle += 1
        self.ab_free = cycle + 1
        self.ctl_free = max(self.ctl_free, cycle + 1)

    def read_cossin(self):
        for t in range(self.batch):
            for j in range(2):
                c = self.command(READ_COSSIN, token=t, argument=j)
                self.expect("data", c + 6, self.store[480 + 2 * t + j])

    # Weight tiles

    def element(self, extremes):
        if extremes:
            return self.random.choice([-128, -128, -127, 127, 127, -1, 0, 1])
        return self.random.randrange(-128, 128)

    def random_tile(self, segments, weight_scales=(125, 129), activation_scales=(120, 134), extremes=False):
        weights = [[[self.element(extremes) for _ in range(8)] for _ in range(4)] for _ in range(segments)]
        word_scales = [self.random.randint(*weight_scales) for _ in range(segments)]
        activations = [[[self.element(extremes) for _ in range(8)] for _ in range(self.batch)]
                       for _ in range(segments)]
        block_scales = [[self.random.randint(*activation_scales) for _ in range(self.batch)]
                        for _ in range(segments // 4)]
        return weights, word_scales, activations, block_scales

    def load(self, tile):
        weights, word_scales, _, _ = tile
        buffer = self.tiles_loaded % 2
        self.tiles_loaded += 1
        cycle = max(self.wt_free, self.buffer_free[buffer])
        for w, rows in enumerate(weights):
            data = pack_bytes([rows[r][e] for r in range(4) for e in range(8)])
            self.drive(cycle, wt_valid=1, wt_buffer=buffer, wt_word=w, wt_data=data, wt_scale=word_scales[w])
            cycle += self.random.choice([2, 2, 3, 8])
        self.wt_free = cycle
        return cycle + 3

    def compute(self, tile, loaded, first, row_end, sumsq, sumsq_first, sumsq_last, earliest):
        weights, word_scales, activations, block_scales = tile
        segments = len(weights)
        buffer = self.tile_count % 2
        cycle = max(self.ab_free, loaded, earliest)
        last_beats = [0] * self.batch
        flags = dict(ab_first=first, ab_sumsq=sumsq, ab_sumsq_first=sumsq_first, ab_sumsq_last=sumsq_last)
        for s in range(segments):
            if self.batch == 1 and s % 4 == 0:
                self.drive(cycle, ab_valid=1, ab_kind=KIND_SCALE, ab_segment=s, ab_buffer=buffer, **flags)
                cycle += 1
            for t in range(self.batch):
                self.drive(cycle, ab_valid=1, ab_kind=KIND_GEMV, ab_token=t, ab_segment=s, ab_buffer=buffer,
                           ab_data=pack_bytes(activations[s][t]), ab_scale=block_scales[s // 4][t],
                           ab_row_end=int(row_end and s == segments - 1), **flags)
                if s == segments - 1:
                    last_beats[t] = cycle
                cycle += 1
                while self.random.random() < self.gaps:
                    cycle += 1
        self.ab_free = cycle
        self.buffer_free[buffer] = cycle + 2
        self.tile_count += 1

        # Accumulate block by block, as the slice does
        for k in range(segments // 4):
            for r in range(4):
                for t in range(self.batch):
                    total = sum(weights[s][r][e] * activations[s][t][e] for s in range(4 * k, 4 * k + 4) for e in range(8))
                    value = block_value(total, word_scales[4 * k + r], block_scales[k][t])
                    if first and k == 0:
                        self.accumulators[r][t] = value
                    else:
                        self.accumulators[r][t] = fp32_add(self.accumulators[r][t], value)
        return last_beats

    def row_group(self, tiles, quant="store", block=0, sumsq=0, sumsq_first=0, sumsq_last=0, earliest=0):
        """Run one row group and quantize it. Return the earliest start of the next row group."""
        loaded = self.load(tiles[0])
        for i, tile in enumerate(tiles):
            last = i == len(tiles) - 1
            if not last:
                next_loaded = self.load(tiles[i + 1])
            beats = self.compute(tile, loaded, int(i == 0), int(last), sumsq, sumsq_first, sumsq_last,
                                 earliest if i == 0 else 0)
            if not last:
                loaded = next_loaded

        # Exponent and sum of squares of each token
        exponents = []
        for t in range(self.batch):
            results = [self.accumulators[r][t] for r in range(4)]
            exponent = max(fp32_exponent(v) for v in results)
            exponents.append(exponent)
            self.expect("exp", beats[t] + EXP_LATENCY, exponent)
            if sumsq:
                partial = slice_sum_of_squares(results, self.inverse_n)
                self.sum_of_squares[t] = partial if sumsq_first else fp32_add(self.sum_of_squares[t], partial)
                start = self.squares_read(beats[t] + SQUARES_EARLIEST)
                if sumsq_last:
                    self.expect("ss", start + SQUARES_LATENCY, self.sum_of_squares[t])

        # QUANT each token with a block exponent at or above its own
        deadline = 0
        even_bytes = 0
        even_exponent = 0
        for t in range(self.batch):
            exponent = min(255, exponents[t] + self.random.choice([0, 0, 1, 2]))
            to_res = quant == "res"
            c = self.command(QUANT, token=t, block=block, argument=exponent | (to_res << 8),
                             earliest=beats[t] + QUANT_EARLIEST + self.random.randrange(3))
            deadline = max(deadline, c - OVERWRITE_LATENCY - 3 * self.batch - t)
            if self.batch < PAUSE_BATCH:
                deadline = max(deadline, c)
            q = [quantize(self.accumulators[r][t], exponent) for r in range(4)]
            word = pack_bytes(q)
            if to_res:
                self.expect("data", c + 6, word)
            elif t % 2 == 0 and t < self.batch - 1:
                even_bytes = word
                even_exponent = exponent
            else:
                odd = t % 2 == 1
                self.store[data_address(block, t)] = (word << 32 | even_bytes) if odd else word
                if self.keeper(block):
                    self.store[scale_address(block, t)] = (exponent << 8 | even_exponent) if odd else exponent
        return deadline + 1

    # Normalization

    def send_scales(self):
        cycle = self.ctl_free
        for t in range(self.batch):
            magnitude = self.random.choice([self.random.randrange(1 << 23, 1 << 24), self.random.randrange(1 << 24),
                                            0, 1 << 23, (1 << 24) - 1])
            self.scales[t] = magnitude
            self.drive(cycle + t, ctl_scale_valid=1, ctl_scale_token=t, ctl_scale_m=magnitude)
        self.ctl_free = cycle + self.batch

    def norm_pass(self, blocks):
        pairs = [(b, k) for b in blocks for k in range(0, self.batch, 2)]
        pending = []
        while pairs or pending:
            read = pairs and len(pending) < 4 and (not pending or self.random.random() < 0.6)
            if read:
                block, token = pairs.pop(0)
                c = self.command(NORM_READ, token=token, block=block)
                word = self.store[data_address(block, token)]
                products = [to_signed(word >> (8 * i), 8) * self.scales[token + i // 4] if token + i // 4 < self.batch
                            else to_signed(word >> (8 * i), 8) * self.scales[token]
                            for i in range(8)]
                lengths = [max(abs(p) for p in products[4 * h:4 * h + 4]).bit_length() for h in range(2)]
                self.expect("norm", c + NORM_LATENCY, lengths[0])
                if token + 1 < self.batch:
                    self.expect("norm", c + NORM_LATENCY + 1, lengths[1])
                if self.keeper(block):
                    self.expect("data", c + 7, self.store[scale_address(block, token)] & 0xFFFF)
                pending.append((block, token, c, products, lengths))
            else:
                block, token, c_read, products, lengths = pending.pop(0)
                shifts = [min(63, max(0, n - 7 + self.random.randrange(4))) if self.random.random() < 0.9
                          else self.random.randrange(64) for n in lengths]
                exponents = [self.random.getrandbits(8) for _ in range(2)]
                argument = exponents[0] | exponents[1] << 8 | shifts[0] << 16 | shifts[1] << 22
                self.command(NORM_WRITE, token=token, block=block, argument=argument,
                             earliest=c_read + NORM_WRITE_EARLIEST + self.random.choice([0, 0, 1, 3]))
                values = [clamp_signed(round_half_even(abs(p), shifts[i // 4]), p < 0) for i, p in enumerate(products)]
                self.store[data_address(block, token)] = pack_bytes(values)
                if self.keeper(block):
                    self.store[scale_address(block, token)] = exponents[0] | exponents[1] << 8

    # Reads

    def read_data(self, blocks):
        for block in blocks:
            for t in range(self.batch):
                c = self.command(READ_DATA, token=t, block=block)
                self.expect("data", c + 6, (self.store[data_address(block, t)] >> (32 * (t % 2))) & 0xFFFFFFFF)
            for t in range(0, self.batch, 2):
                c = self.command(READ_SCALE, token=t, block=block)
                if self.keeper(block):
                    self.expect("data", c + 6, self.store[scale_address(block, t)] & 0xFFFF)

    def readback(self, blocks, count):
        cycle = self.ctl_free + 4
        for _ in range(count):
            block = self.random.choice(blocks)
            token = self.random.randrange(self.batch)
            part = self.random.randrange(4)
            self.drive(cycle, ctl_rdb_valid=1, ctl_rdb_block=block, ctl_rdb_token=token, ctl_rdb_part=part)
            if self.slice_id // 2 == part:
                self.expect("rdb_data", cycle + 3, (self.store[data_address(block, token)] >> (32 * (token % 2))) & 0xFFFFFFFF)
            lower_sends = (block % 4) // 2 == part
            if self.keeper(block) and (self.slice_id >= 4) == lower_sends:
                self.expect("rdb_scale", cycle + 3, (self.store[scale_address(block, token)] >> (8 * (token % 2))) & 0xFF)
            cycle += self.random.choice([1, 1, 1, 2])
        self.ctl_free = cycle + 4

    # Reset in mid-traffic

    def reset(self, cycle, length):
        """Reset from a cycle on, dropping everything planned from there, and resume once the slice is out of reset.

        The slice registers rst_n at its edge, so its state follows the pin one
        cycle late. An output due in the first cycle of reset still comes out,
        and the first input the slice takes comes two cycles after the pin rises.
        """
        self.lines = {c: f for c, f in self.lines.items() if c < cycle}
        self.events = [e for e in self.events if e[1] <= cycle]
        self.resets.append((cycle, length))
        resume = cycle + length + 1
        self.wt_free = self.ab_free = self.ctl_free = resume
        self.buffer_free = [resume, resume]
        self.last_cycle = resume
        self.squares_start = None

    # Output files

    def write(self, folder):
        folder = Path(folder)
        folder.mkdir(parents=True, exist_ok=True)
        end = self.last_cycle + 20
        lines = []
        for cycle in range(end):
            fields = dict(self.lines.get(cycle, {}))
            in_reset = cycle < self.reset_cycles or any(r <= cycle < r + n for r, n in self.resets)
            fields["rst_n"] = 0 if in_reset else 1
            fields["slice_id"] = self.slice_id
            fields["batch"] = self.batch
            fields["inv_n"] = self.inverse_n
            word = 0
            position = 0
            for name, width in FIELDS:
                value = fields.get(name, 0)
                if value >> width:
                    raise ValueError(f"{name} = {value} does not fit {width} bits")
                word |= value << position
                position += width
            lines.append(f"{word:0{LINE_BITS // 4}x}")
        (folder / "stimulus.hex").write_text("\n".join(lines) + "\n")
        events = sorted(self.events, key=lambda e: (e[0], e[1]))
        (folder / "expected.hex").write_text("".join(f"{c:02x}{cycle:08x}{value:016x}\n" for c, cycle, value in events))
        (folder / "counts.hex").write_text(f"{end:08x}\n{len(events):08x}\n")
        return end, len(events)


def kv_latent(scenario, blocks, segments, k_tiles, quant="store", sumsq=True, scales=None):
    earliest = 0
    for i, block in enumerate(blocks):
        tiles = [scenario.random_tile(segments, **(scales or {})) for _ in range(k_tiles)]
        earliest = scenario.row_group(tiles, quant=quant, block=block, sumsq=int(sumsq),
                                      sumsq_first=int(sumsq and i == 0), sumsq_last=int(sumsq and i == len(blocks) - 1),
                                      earliest=earliest)
    return earliest


def build(name, seed):
    """Return the scenario of a test name."""
    if name == "b3_latent":
        s = Scenario(name, seed, batch=3)
        s.cossin()
        blocks = [s.random.randrange(64) for _ in range(3)]
        blocks = list(dict.fromkeys(blocks))
        kv_latent(s, blocks, segments=8, k_tiles=2)
        s.read_cossin()
        s.read_data(blocks)
        s.send_scales()
        s.norm_pass(blocks)
        s.read_data(blocks)
        s.readback(blocks, 40)
    elif name == "b1_scale_beats":
        s = Scenario(name, seed, batch=1)
        blocks = [5, 6]
        kv_latent(s, blocks, segments=8, k_tiles=2)
        kv_latent(s, [0], segments=8, k_tiles=1, quant="res", sumsq=False)
        s.send_scales()
        s.norm_pass(blocks)
        s.read_data(blocks)
        s.readback(blocks, 12)
    elif name == "b12_back_to_back":
        s = Scenario(name, seed, batch=12)
        s.cossin()
        blocks = [16, 17, 18, 19]
        kv_latent(s, blocks, segments=4, k_tiles=1)
        kv_latent(s, [0, 1], segments=4, k_tiles=1, quant="res", sumsq=False)
        s.read_cossin()
        s.send_scales()
        s.norm_pass(blocks)
        s.read_data(blocks)
        s.readback(blocks, 60)
    elif name == "b5_gaps":
        s = Scenario(name, seed, batch=5, gaps=0.3)
        blocks = [40, 41, 42, 43, 44]
        kv_latent(s, blocks, segments=12, k_tiles=3)
        s.send_scales()
        s.norm_pass(blocks)
        s.read_data(blocks)
        s.readback(blocks, 40)
    elif name == "b8_range":
        s = Scenario(name, seed, batch=8)
        blocks = [62, 63]
        wide = {"weight_scales": (0, 255), "activation_scales": (0, 255)}
        kv_latent(s, blocks, segments=8, k_tiles=2, scales=wide)
        kv_latent(s, [1], segments=8, k_tiles=2, quant="res", sumsq=False, scales=wide)
        s.send_scales()
        s.norm_pass(blocks)
        s.read_data(blocks)
    elif name == "b2_extremes":
        s = Scenario(name, seed, batch=2)
        blocks = [20, 21, 22]
        kv_latent(s, blocks, segments=8, k_tiles=2, scales={"extremes": True})
        kv_latent(s, [2], segments=4, k_tiles=1, quant="res", sumsq=False,
                  scales={"extremes": True, "weight_scales": (0, 255), "activation_scales": (0, 255)})
        s.send_scales()
        s.norm_pass(blocks)
        s.read_data(blocks)
    elif name == "b6_back_to_back":
        s = Scenario(name, seed, batch=6, gaps=0.05)
        blocks = [24, 25, 26, 27, 28]
        kv_latent(s, blocks, segments=4, k_tiles=1)
        kv_latent(s, [29, 30, 31], segments=4, k_tiles=1)
        s.send_scales()
        s.norm_pass(blocks)
        s.read_data(blocks[:2])
    elif name == "reset_mid_traffic":
        s = Scenario(name, seed, batch=4, gaps=0.1)
        kv_latent(s, [3], segments=8, k_tiles=1, sumsq=False)
        store = dict(s.store)
        start = max(s.ab_free, s.ctl_free + 6)
        kv_latent(s, [7], segments=8, k_tiles=2, sumsq=False)
        s.reset(s.random.randrange(start, s.ab_free + 30), s.random.randrange(1, 5))
        s.store = store
        blocks = [3, 9]
        kv_latent(s, [9], segments=8, k_tiles=2)
        s.send_scales()
        s.norm_pass(blocks)
        s.read_data(blocks)
        s.reset(s.ctl_free - 3, 2)
        s.cossin()
        s.read_cossin()
        s.readback(blocks, 20)
    else:
        raise ValueError(f"unknown slice test {name}")
    return s


TESTS = ["b3_latent", "b1_scale_beats", "b12_back_to_back", "b6_back_to_back", "b5_gaps", "b8_range", "b2_extremes",
         "reset_mid_traffic"]

if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: slice_vectors.py TEST SEED FOLDER")
        sys.exit(2)
    scenario = build(sys.argv[1], int(sys.argv[2]))
    cycles, events = scenario.write(sys.argv[3])
    print(f"{sys.argv[1]} seed {sys.argv[2]}: slice {scenario.slice_id}, {cycles} cycles, {events} expected outputs")
