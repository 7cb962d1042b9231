#!/usr/bin/env python3
"""SLVT share of each level's final netlist, and the top's final DEF against its channel and keep-out targets."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

SLVT_LIMIT_PCT = 32.0
KEEPOUT_SIZE = 25.0
KEEPOUT_X = 0.3
KEEPOUT_LOWEST_FREE_METAL = 6
CHANNEL_ROWS = 4
PHYSICAL_ONLY = ("TAPCELL", "FILLER", "DECAP")

failures = []


def row(item, measured, limit, passed):
    print(f"floorplan-targets  {item:<44} {measured:<34} {limit:<14} {'PASS' if passed else 'FAIL'}")
    if not passed:
        failures.append(item)


def slvt_share(level, path):
    if not Path(path).is_file():
        row(f"{level} SLVT share", f"missing {path}", f"<= {SLVT_LIMIT_PCT:.0f}%", False)
        return
    counts = {"R": 0, "L": 0, "SL": 0}
    for match in re.finditer(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s", Path(path).read_text(), flags=re.M):
        if not match.group(1).startswith(PHYSICAL_ONLY):
            counts[match.group(2)] += 1
    total = sum(counts.values())
    if total == 0:
        row(f"{level} SLVT share", f"no standard cells in {path}", f"<= {SLVT_LIMIT_PCT:.0f}%", False)
        return
    share = 100.0 * counts["SL"] / total
    row(f"{level} SLVT share", f"{counts['SL']} of {total} cells = {share:.1f}%", f"<= {SLVT_LIMIT_PCT:.0f}%",
        share <= SLVT_LIMIT_PCT)


def via_layers(lef_paths, def_text):
    """Metal layers of every via that the DEF may name, from the technology LEF and the DEF's own VIAS."""
    layers = {}
    for path in lef_paths:
        for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", Path(path).read_text(), flags=re.M | re.S):
            layers[name] = set(re.findall(r"LAYER\s+(M\d+)\s*;", body))
    section = re.search(r"^VIAS\s+\d+\s*;(.*?)^END\s+VIAS", def_text, flags=re.M | re.S)
    if section:
        for statement in section.group(1).split(";"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                layers[words[1]] = set(re.findall(r"\b(M\d+)\b", statement))
    return layers


def low_wires_in_keepout(def_text, box, units, vias):
    """Signal wires and vias on metals below M6 that overlap the keep-out, as (net, layer) pairs."""
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END\s+NETS", def_text, flags=re.M | re.S)
    if section is None:
        raise ValueError("the DEF has no NETS section")
    found = []
    routed_nets = 0

    def low(layer):
        return int(layer[1:]) < KEEPOUT_LOWEST_FREE_METAL

    def overlaps(x0, y0, x1, y1):
        return min(x0, x1) < box[2] and max(x0, x1) > box[0] and min(y0, y1) < box[3] and max(y0, y1) > box[1]

    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        if "ROUTED" in words:
            routed_nets += 1
        index, layer, point = 0, None, None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"):
                layer, point = words[index + 1], None
                index += 2
                continue
            if word == "(" and layer:
                values = words[index + 1:words.index(")", index)]
                index = words.index(")", index) + 1
                x = point[0] if values[0] == "*" else float(values[0]) / units
                y = point[1] if values[1] == "*" else float(values[1]) / units
                if point is not None and low(layer) and overlaps(point[0], point[1], x, y):
                    found.append((net, layer))
                elif point is None and low(layer) and overlaps(x, y, x, y):
                    found.append((net, layer))
                point = (x, y)
                continue
            if word == "RECT" and layer:
                values = words[index + 2:index + 6]
                index += 7
                if point is not None and low(layer):
                    x0, y0, x1, y1 = (float(value) / units for value in values)
                    if overlaps(point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1):
                        found.append((net, layer))
                continue
            if word in vias and layer and point is not None:
                if any(low(metal) for metal in vias[word]) and overlaps(point[0], point[1], point[0], point[1]):
                    found.append((net, word))
            index += 1
    return found, routed_nets


def keepout(def_path, tech_lef):
    if not Path(def_path).is_file():
        row("keep-out free of signal wires below M6", f"missing {def_path}", "0", False)
        return
    text = Path(def_path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in
           re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text).groups()]
    centre_x = die[0] + KEEPOUT_X * (die[2] - die[0])
    centre_y = (die[1] + die[3]) / 2
    half = KEEPOUT_SIZE / 2
    box = (centre_x - half, centre_y - half, centre_x + half, centre_y + half)
    try:
        found, routed_nets = low_wires_in_keepout(text, box, units, via_layers([tech_lef], text))
    except ValueError as error:
        row("keep-out free of signal wires below M6", str(error), "0", False)
        return
    if routed_nets == 0:
        row("keep-out free of signal wires below M6", "no routed signal net in the DEF", "0", False)
        return
    nets = sorted({net for net, _ in found})
    row("keep-out free of signal wires below M6",
        f"{len(found)} shapes on {len(nets)} nets" + (f" ({nets[0]})" if nets else ""), "0", not found)


def channels(def_path, lefs, script, config):
    """The top's floorplan check, run on the final DEF, must pass and hold every channel row."""
    if not Path(def_path).is_file():
        row("top floorplan check with channels", f"missing {def_path}", "PASS", False)
        return
    result = subprocess.run([sys.executable, script, def_path, *lefs, "--config", config],
                            capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)
    channel_rows = [line for line in result.stdout.splitlines() if re.search(r"\bchannel u_\w+ to u_\w+", line)]
    bad = [line for line in channel_rows if not line.rstrip().endswith("PASS")]
    row("channels between partitions", f"{len(channel_rows) - len(bad)} of {len(channel_rows)} within 10 um",
        f"{CHANNEL_ROWS} rows", len(channel_rows) == CHANNEL_ROWS and not bad)
    row("top floorplan check on the final DEF", f"exit {result.returncode}", "exit 0", result.returncode == 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", action="append", required=True, metavar="LEVEL=PATH")
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--top-check", required=True, help="the top's floorplan check script")
    parser.add_argument("--top-config", required=True)
    args = parser.parse_args()

    for entry in args.netlist:
        level, _, path = entry.partition("=")
        print(f"floorplan-targets  {level} netlist {path}")
        slvt_share(level, path)
    print(f"floorplan-targets  rfu_top DEF {args.top_def}")
    channels(args.top_def, args.lef, args.top_check, args.top_config)
    keepout(args.top_def, args.tech_lef)

    print(f"floorplan-targets: {'FAIL' if failures else 'PASS'}"
          + (f" ({len(failures)} rows failed)" if failures else ""))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
