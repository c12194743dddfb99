#!/usr/bin/env python3
# Bad pin order case

import sys
from pathlib import Path

# Die of 100 x 50 um in dbu, pins 24 nm wide and 192 nm deep
WIDTH, HEIGHT = 100000, 50000
HALF_WIDTH, DEPTH = 12, 192


def north(x):
    return ("M5", x, HEIGHT - DEPTH // 2, (-HALF_WIDTH, -DEPTH // 2, HALF_WIDTH, DEPTH // 2))


def south(x):
    return ("M5", x, DEPTH // 2, (-HALF_WIDTH, -DEPTH // 2, HALF_WIDTH, DEPTH // 2))


def west(y):
    return ("M4", DEPTH // 2, y, (-DEPTH // 2, -HALF_WIDTH, DEPTH // 2, HALF_WIDTH))


def east(y):
    return ("M4", WIDTH - DEPTH // 2, y, (-DEPTH // 2, -HALF_WIDTH, DEPTH // 2, HALF_WIDTH))


# Pins that keep the rules
pins = {
    "clk": south(50000),
    "act_valid": north(60000),
}
for bit in range(4):
    pins[f"wgt_data[{bit}]"] = north(10000 + 1000 * bit)
    pins[f"reg_addr[{bit}]"] = west(40000 - 1000 * bit)

# Faults, one item each
# Bits 2 and 3 of act_data swap places.
for bit, x in enumerate((50000, 51000, 53000, 52000)):
    pins[f"act_data[{bit}]"] = north(x)
# wgt_scale runs east to west, bit 0 last.
for bit in range(4):
    pins[f"wgt_scale[{bit}]"] = north(20000 - 1000 * bit)
# act_ready lies west of the weight bus, so the interfaces interleave.
pins["act_ready"] = north(5000)
# stray sits inside the die and corner on two edges at once.
pins["stray"] = ("M5", 30000, 25000, (-HALF_WIDTH, -DEPTH // 2, HALF_WIDTH, DEPTH // 2))
pins["corner"] = ("M4", DEPTH // 2, HEIGHT - HALF_WIDTH, (-DEPTH // 2, -HALF_WIDTH, DEPTH // 2, HALF_WIDTH))
# scan_en lands on reg_addr[0].
pins["scan_en"] = west(40000)
# test_mode is never placed.
pins["test_mode"] = None
# mrst_n is on the east edge, which the case keeps free of ports.
pins["mrst_n"] = east(25000)

# Write the DEF
lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pin_order_bad ;",
         "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {WIDTH} {HEIGHT} ) ;", f"PINS {len(pins)} ;"]
for name, place in pins.items():
    entry = f"- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL"
    if place is not None:
        layer, x, y, (x0, y0, x1, y1) = place
        entry += f"\n  + LAYER {layer} ( {x0} {y0} ) ( {x1} {y1} ) + PLACED ( {x} {y} ) N"
    lines.append(entry + " ;")
lines += ["END PINS", f"NETS {len(pins)} ;"]
lines += [f"- {name} ( PIN {name} ) ;" for name in pins]
lines += ["END NETS", "END DESIGN"]
out = Path(sys.argv[1])
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text("\n".join(lines) + "\n")
print(f"pin order case: wrote {out}, {len(pins)} pins")
