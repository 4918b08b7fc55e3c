#!/usr/bin/env python3
# =============================================================================
# spef_resistance.py    Add resistance to the resistors of named nets
# =============================================================================

import fnmatch
import os
import re
import sys

if len(sys.argv) < 4:
    sys.exit("usage: tests/faults/spef_resistance.py SPEF OHMS NET_PATTERN...")
spef, ohms, patterns = sys.argv[1], float(sys.argv[2]), sys.argv[3:]

units = {"OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}
unit = None
names = {}
section = None
matched = []
changed = 0
current = None

with open(spef) as source, open(spef + ".fault", "w") as out:
    for line in source:
        words = line.split()
        keyword = words[0] if words and re.fullmatch(r"\*[A-Z_]+", words[0]) else None
        if keyword and keyword not in ("*D_NET", "*CONN", "*CAP", "*RES", "*END"):
            section = None
        if words[:1] == ["*R_UNIT"]:
            unit = float(words[1]) * units[words[2].upper()]
        elif words[:1] == ["*NAME_MAP"]:
            section = "map"
        elif section == "map" and len(words) == 2 and words[0].startswith("*"):
            names[words[0]] = words[1]
        elif words[:1] == ["*D_NET"]:
            name = names.get(words[1], words[1]).replace("\\", "")
            current = name if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns) else None
            if current:
                matched.append(current)
            section = "net"
        elif words[:1] == ["*RES"]:
            section = "res"
        elif keyword in ("*CONN", "*CAP"):
            section = "net"
        elif keyword == "*END":
            section = None
            current = None
        elif section == "res" and current and len(words) == 4 and words[0].isdigit():
            if unit is None:
                sys.exit(f"spef_resistance: no *R_UNIT before the resistors in {spef}")
            value = float(words[3]) + ohms / unit
            line = re.sub(r"\S+(\s*)$", f"{value:g}\\1", line)
            changed += 1
        out.write(line)

if not matched or not changed:
    os.remove(spef + ".fault")
    sys.exit(f"spef_resistance: no resistor of {' '.join(patterns)} in {spef}")

# The new file replaces the old rather than being written through it
os.replace(spef + ".fault", spef)
print(f"spef_resistance: {ohms:g} ohm added to {changed} resistors of {len(matched)} nets"
      f" ({', '.join(matched[:4])}) in {spef}")
