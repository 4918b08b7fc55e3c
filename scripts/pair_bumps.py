#!/usr/bin/env python3
# ============================================================================
# pair_bumps.py : power sources of the test top's bumps
# ============================================================================
"""Prints the [power] sources of signoff/cdeq_pair.toml.

Each 16 um pad sits centred on one M9 strap of its net and gets five source
points along that strap, 3 um apart. Pad columns and rows are those of the
Equalizer slice specification, section 13.4.
"""

import sys

RING = 8.64
SLICE_PIN_PITCH = 10.8
VDD_FIRST_PIN = 5.4      # first VDD M9 pin centre in the slice
PAD_COLUMN_STEP = 21.6
PAD_COLUMNS = 9
POINT_STEP = 3.0
POINTS = 5

COLUMNS = {
    "VDD": RING + VDD_FIRST_PIN,
    "VSS": RING + VDD_FIRST_PIN + 1.5 * SLICE_PIN_PITCH,
}
ROWS = {
    "VDD": [32.94, 81.54, 130.14, 178.74],
    "VSS": [8.64, 57.24, 105.84, 154.44, 203.04],
}


def points(net):
    found = []
    for row in ROWS[net]:
        for column in range(PAD_COLUMNS):
            x = COLUMNS[net] + column * PAD_COLUMN_STEP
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
