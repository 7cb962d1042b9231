#!/usr/bin/env python3
"""Placed cells of each level and of the whole unit, from the final DEFs."""

import argparse
import re
import sys
from collections import Counter

PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
PARTITIONS = ("rfu_bank", "rfu_frontend")


def count(def_path):
    text = open(def_path).read()
    start = text.find("\nCOMPONENTS ")
    end = text.find("END COMPONENTS", start)
    if start < 0 or end < 0:
        sys.exit(f"cell counts: no COMPONENTS section in {def_path}")
    masters = Counter(m.group(1) for m in re.finditer(r"^\s*- \S+ (\S+)", text[start:end], re.M))
    if not masters:
        sys.exit(f"cell counts: no component in {def_path}")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                        help="a level's final DEF, for rfu_bank, rfu_frontend and rfu_top")
    args = parser.parse_args()
    defs = dict(item.split("=", 1) for item in args.level)
    missing = {"rfu_bank", "rfu_frontend", "rfu_top"} - set(defs)
    if missing:
        sys.exit(f"cell counts: no DEF for {', '.join(sorted(missing))}")

    rows = {}
    macros = 0
    for level, path in defs.items():
        masters = count(path)
        partitions = {name: n for name, n in masters.items() if name in PARTITIONS}
        physical = sum(n for name, n in masters.items() if name.startswith(PHYSICAL))
        srams = sum(n for name, n in masters.items() if name.startswith(("fakeram", "fakeregfile")))
        total = sum(masters.values()) - sum(partitions.values())
        rows[level] = (total, total - physical, srams, partitions)

    copies = rows["rfu_top"][3]
    print(f"{'level':<14} {'copies':>6} {'all cells':>10} {'no taps, fill':>14} {'SRAMs':>6}")
    unit_all = unit_logic = 0
    for level in ("rfu_bank", "rfu_frontend", "rfu_top"):
        total, logic, srams, _ = rows[level]
        n = copies.get(level, 1)
        unit_all += n * total
        unit_logic += n * logic
        macros += n * srams
        print(f"{level:<14} {n:>6} {total:>10,} {logic:>14,} {srams:>6}")
    print(f"{'unit':<14} {'':>6} {unit_all:>10,} {unit_logic:>14,} {macros:>6}")


main()
