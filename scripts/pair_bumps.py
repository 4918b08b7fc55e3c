#!/usr/bin/env python3
# ============================================================================
# pair_bumps.py : power sources of the test top's bumps
# ============================================================================
"""Prints the [power] sources of signoff/cdeq_pair.toml.

Each 12 um pad sits centred on one M9 strap of its net and gets five source
points along that strap, 2.5 um apart. Pad columns and rows are those of the
Equalizer slice specification, section 13.4.
"""

import sys

RING = 8.64
SLICE_PIN_PITCH = 10.8
VDD_FIRST_PIN = 5.4      # first VDD M9 pin centre in the slice
PAD_COLUMN_STEP = 43.2
POINT_STEP = 2.5
POINTS = 5

# VDD and VSS pads alternate along each row, 27.0 and 16.2 um apart
COLUMNS = {
    "VDD": (RING + VDD_FIRST_PIN, 5),
    "VSS": (RING + VDD_FIRST_PIN + 2.5 * SLICE_PIN_PITCH, 4),
}

# Rows through each slice's centre and 24.3 um apart about it, one at the seam
ROWS = [9.72, 34.02, 58.32, 82.62, 108.0, 133.38, 157.68, 181.98, 206.28]


def points(net):
    first, count = COLUMNS[net]
    found = []
    for row in ROWS:
        for column in range(count):
            x = first + column * PAD_COLUMN_STEP
            for step in range(POINTS):
                y = row + (step - (POINTS - 1) / 2) * POINT_STEP
                found.append((x, y))
    return found


def main():
    print("# Written by scripts/pair_bumps.py")
    for net in ("VDD", "VSS"):
        entries = [f'["M9", {x:.2f}, {y:.2f}]' for x, y in points(net)]
        lines = [", ".join(entries[i:i + 3]) for i in range(0, len(entries), 3)]
        print(f"sources.{net} = [")
        print(",\n".join("  " + line for line in lines))
        print("]")
    return 0


if __name__ == "__main__":
    sys.exit(main())
