#!/usr/bin/env python3
# =============================================================================
# compare_lef_pins.py : pins and outline of two macro LEFs
# =============================================================================

import re
import sys


def read_lef(path):
    size = None
    pins = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = (words[1], words[3])
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
            elif pin is not None and words[:2] == ["END", pin]:
                pin = None
            elif pin is not None and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = re.findall(r"-?\d+(?:\.\d+)?", line)
                if len(numbers) != 4:
                    sys.exit(f"compare_lef_pins: FAIL (unread RECT in {path}: {line.strip()})")
                pins[pin]["shapes"].append((layer, tuple(round(float(n), 4) for n in numbers)))
    if size is None or not pins:
        sys.exit(f"compare_lef_pins: FAIL ({path} holds no SIZE or no PIN)")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, pins


if len(sys.argv) != 3:
    sys.exit("usage: scripts/compare_lef_pins.py BASE.lef NEW.lef")

base_size, base_pins = read_lef(sys.argv[1])
new_size, new_pins = read_lef(sys.argv[2])
differences = []
if base_size != new_size:
    differences.append(f"size {base_size[0]} x {base_size[1]} against {new_size[0]} x {new_size[1]}")
for name in sorted(set(base_pins) | set(new_pins)):
    if name not in new_pins:
        differences.append(f"pin {name} missing")
    elif name not in base_pins:
        differences.append(f"pin {name} added")
    elif base_pins[name] != new_pins[name]:
        differences.append(f"pin {name}: {base_pins[name]} against {new_pins[name]}")

signal_pins = sum(1 for entry in base_pins.values() if entry["use"] not in ("POWER", "GROUND"))
for line in differences[:20]:
    print(f"compare_lef_pins: {line}")
if differences:
    print(f"compare_lef_pins: FAIL ({len(differences)} differences)")
    sys.exit(1)
print(f"compare_lef_pins: PASS (size {new_size[0]} x {new_size[1]} um, {len(new_pins)} pins, "
      f"{signal_pins} of them signals, each with the same direction, use, layers and shapes)")
