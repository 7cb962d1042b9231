#!/usr/bin/env python3
"""Compare the outline and pins of a block's LEF before and after an ECO.

Usage: compare_lef.py BEFORE.lef AFTER.lef
Exits 1 if the macro's class, origin, size, site or any pin (name, direction,
use, layers and shapes) differs, or if a file has no macro.
"""

import re
import sys

OUTLINE_KEYS = ("CLASS", "ORIGIN", "SIZE", "SITE", "SYMMETRY", "FOREIGN")


def read_macro(path):
    outline = {}
    pins = {}
    pin = None
    macro = None
    with open(path) as lef:
        for raw in lef:
            line = raw.strip().rstrip(";").strip()
            if not line:
                continue
            words = line.split()
            if words[0] == "MACRO":
                macro = words[1]
            elif macro is None:
                continue
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = []
            elif pin is not None and words == ["END", pin]:
                pin = None
            elif pin is not None:
                pins[pin].append(" ".join(words))
            elif words[0] in OUTLINE_KEYS:
                outline[words[0]] = " ".join(words[1:])
            elif words[0] == "OBS":
                break
    if macro is None:
        sys.exit(f"compare_lef: no macro in {path}")
    return macro, outline, pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before = read_macro(sys.argv[1])
    after = read_macro(sys.argv[2])
    differences = []

    if before[0] != after[0]:
        differences.append(f"macro {before[0]} became {after[0]}")
    for key in sorted(set(before[1]) | set(after[1])):
        if before[1].get(key) != after[1].get(key):
            differences.append(f"{key}: {before[1].get(key)} -> {after[1].get(key)}")

    before_pins = before[2]
    after_pins = after[2]
    for name in sorted(set(before_pins) - set(after_pins)):
        differences.append(f"pin {name} removed")
    for name in sorted(set(after_pins) - set(before_pins)):
        differences.append(f"pin {name} added")
    for name in sorted(set(before_pins) & set(after_pins)):
        if before_pins[name] != after_pins[name]:
            differences.append(f"pin {name} changed")

    shapes = sum(sum(1 for line in lines if re.match(r"(RECT|POLYGON)\b", line))
                 for lines in after_pins.values())
    if differences:
        for difference in differences:
            print(f"compare_lef: {difference}")
        print(f"compare_lef: FAIL, {len(differences)} differences in outline or pins")
        sys.exit(1)
    print(f"compare_lef: PASS, outline {after[1].get('SIZE')} and {len(after_pins)} pins "
          f"({shapes} shapes) equal")


if __name__ == "__main__":
    main()
