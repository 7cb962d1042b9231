#!/usr/bin/env python3
"""Floorplan rows of the top level, checked on a placed DEF and the flow's settings."""

import argparse
import re
import sys
from pathlib import Path

# Floorplan targets
ASPECT = 1.5
ASPECT_TOLERANCE = 0.005
KEEPOUT_SIZE = 25.0
KEEPOUT_X = 0.3
KEEPOUT_MARGIN = 2.0
CORRIDOR_MIN = 50.0
CHANNEL_MAX = 10.0
EDGE_TOLERANCE = 2.0
LOW_LAYERS = ["M1", "M2", "M3", "M4", "M5"]
SIGNAL_TOP_LAYER = "M7"
SUPPLY_LAYERS = ["M7", "M8", "M9"]
ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}
TAP_CELL = "TAPCELL_ASAP7_75t_R"


def master_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def sections(text):
    found = {}
    for match in re.finditer(r"^\s*(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS)\s+\d+\s*;(.*?)^\s*END\s+\1",
                             text, re.S | re.M):
        found[match.group(1)] = [s.strip() for s in match.group(2).split(";") if s.strip().startswith("-")]
    return found


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                               text).groups()]
    parts = sections(text)
    components = {}
    for statement in parts.get("COMPONENTS", []):
        words = statement.split()
        placed = re.search(r"\+\s*(PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\S+)", statement)
        components[words[1]] = {"master": words[2],
                                "at": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None,
                                "orient": placed.group(4) if placed else None}
    pins = {}
    for statement in parts.get("PINS", []):
        name = statement.split()[1]
        layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        use = re.search(r"\+\s*USE\s+(\S+)", statement)
        pins[name] = {"layer": layer.group(1) if layer else None, "use": use.group(1) if use else "SIGNAL",
                      "at": (float(placed.group(2)) / units, float(placed.group(3)) / units) if placed else None}
    blockages = []
    for statement in parts.get("BLOCKAGES", []):
        layer = re.search(r"-\s*LAYER\s+(\S+)", statement)
        rect = re.search(r"RECT\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement)
        if rect:
            box = tuple(float(v) / units for v in rect.groups())
            blockages.append(("PLACEMENT" if "PLACEMENT" in statement else layer.group(1), box))
    supply = []
    for statement in parts.get("SPECIALNETS", []):
        for match in re.finditer(r"(?:NEW|ROUTED|FIXED|SHIELD\s+\S+)\s+(M\d)\s+(\d+)\s+\+\s*SHAPE\s+\S+\s*\(\s*(\S+)\s+(\S+)"
                                 r"\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", statement):
            layer, width = match.group(1), float(match.group(2)) / units
            x0, y0 = float(match.group(3)) / units, float(match.group(4)) / units
            x1 = x0 if match.group(5) == "*" else float(match.group(5)) / units
            y1 = y0 if match.group(6) == "*" else float(match.group(6)) / units
            half = width / 2
            supply.append((layer, (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)))
    signal_layers = set()
    port_loads = {}
    for statement in parts.get("NETS", []):
        signal_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(M\d)", statement))
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])
        for component, pin in connections:
            if component == "PIN":
                port_loads[pin] = [(c, p) for c, p in connections if c != "PIN"]
    rows = {}
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+1\s+STEP\s+(\S+)",
                             text, re.M):
        x, y = float(match.group(2)) / units, float(match.group(3)) / units
        rows[match.group(1)] = (x, y, x + int(match.group(4)) * float(match.group(5)) / units)
    return {"die": die, "components": components, "pins": pins, "blockages": blockages, "supply": supply,
            "signal_layers": signal_layers, "sections": set(parts), "port_loads": port_loads, "rows": rows}


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)$", line)
        if included:
            settings.update(read_settings(Path(path).parent / included.group(1)))
            continue
        match = re.match(r"\s*(?:export\s+)?(\w+)\s*\??=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def box_of(component, sizes):
    x, y = component["at"]
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def inside(inner, outer, slack=1e-3):
    return (inner[0] >= outer[0] - slack and inner[1] >= outer[1] - slack
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


class Rows:
    def __init__(self):
        self.failed = 0

    def add(self, item, measured, limit, passed):
        self.failed += not passed
        print(f"rfu_top  {item:<34} {measured:<30} {limit:<24} {'PASS' if passed else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of rfu_top")
    parser.add_argument("lef", nargs="+", help="LEF files of the cells and partitions")
    parser.add_argument("--config", default=str(Path(__file__).with_name("config.mk")))
    args = parser.parse_args()

    rows = Rows()
    sizes = master_sizes(args.lef)
    layout = read_def(args.def_file)
    settings = read_settings(args.config)
    die_lx, die_ly, die_ux, die_uy = layout["die"]
    width, height = die_ux - die_lx, die_uy - die_ly

    for name in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
        rows.add(f"DEF section {name}", "present" if name in layout["sections"] else "missing", "present",
                 name in layout["sections"])

    rows.add("die aspect (W/H)", f"{width:.2f} x {height:.2f} um = {width / height:.3f}", f"{ASPECT} wider than tall",
             abs(width / height - ASPECT) <= ASPECT * ASPECT_TOLERANCE)

    # Partitions
    components = layout["components"]
    names = ["u_frontend", "u_bank0", "u_bank1", "u_bank2", "u_bank3"]
    missing = [n for n in names if n not in components or components[n]["at"] is None
               or components[n]["master"] not in sizes]
    rows.add("partitions placed", f"{len(names) - len(missing)} of {len(names)}", "all", not missing)
    if missing:
        return finish(rows)
    boxes = {n: box_of(components[n], sizes) for n in names}
    frontend = boxes["u_frontend"]

    keepout_cx, keepout_cy = die_lx + KEEPOUT_X * width, die_ly + height / 2
    keepout = (keepout_cx - KEEPOUT_SIZE / 2, keepout_cy - KEEPOUT_SIZE / 2,
               keepout_cx + KEEPOUT_SIZE / 2, keepout_cy + KEEPOUT_SIZE / 2)

    core_lx, core_ly, core_ux, core_uy = (float(v) for v in settings["CORE_AREA"].split())
    strip_width = float(settings["PORT_BUFFER_STRIP"])
    rows.add("front end east of the port buffer strip", f"x {frontend[0] - die_lx:.2f} um",
             f"{core_lx + strip_width:.2f} um", abs(frontend[0] - die_lx - core_lx - strip_width) <= 1e-3)
    rows.add("front end full height", f"{frontend[3] - frontend[1]:.2f} of {height:.2f} um",
             f"within {2 * EDGE_TOLERANCE} um",
             frontend[1] - die_ly <= EDGE_TOLERANCE and die_uy - frontend[3] <= EDGE_TOLERANCE)
    rows.add("front end west of the keep-out", f"{keepout[0] - frontend[2]:.2f} um", f">= {KEEPOUT_MARGIN} um",
             keepout[0] - frontend[2] >= KEEPOUT_MARGIN - 1e-3)
    rows.add("front end orientation", ORIENT.get(components["u_frontend"]["orient"], "?"), "R0",
             components["u_frontend"]["orient"] == "N")

    banks = names[1:]
    north = sorted((b for b in banks if boxes[b][1] >= keepout_cy), key=lambda b: boxes[b][0])
    south = sorted((b for b in banks if boxes[b][3] <= keepout_cy), key=lambda b: boxes[b][0])
    rows.add("banks in a 2x2 array", f"{len(north)} north, {len(south)} south", "2 north, 2 south",
             len(north) == 2 and len(south) == 2)
    if len(north) != 2 or len(south) != 2:
        return finish(rows)
    for bank in north:
        rows.add(f"{bank} orientation", ORIENT.get(components[bank]["orient"], "?"), "R0",
                 components[bank]["orient"] == "N")
    for bank in south:
        rows.add(f"{bank} orientation", ORIENT.get(components[bank]["orient"], "?"), "MX",
                 components[bank]["orient"] == "FS")
    for bank in banks:
        bank_width, bank_height = boxes[bank][2] - boxes[bank][0], boxes[bank][3] - boxes[bank][1]
        rows.add(f"{bank} wider than tall", f"{bank_width:.2f} x {bank_height:.2f} um", "W > H",
                 bank_width > bank_height)

    # Corridor
    corridor_ly = max(boxes[b][3] for b in south)
    corridor_uy = min(boxes[b][1] for b in north)
    corridor = (frontend[2], corridor_ly, die_ux, corridor_uy)
    rows.add("corridor height", f"{corridor_uy - corridor_ly:.2f} um", f">= {CORRIDOR_MIN} um",
             corridor_uy - corridor_ly >= CORRIDOR_MIN)
    rows.add("corridor on the centre line", f"centre {(corridor_ly + corridor_uy) / 2:.2f} um",
             f"{keepout_cy:.2f} +- 1 um", abs((corridor_ly + corridor_uy) / 2 - keepout_cy) <= 1.0)
    rows.add("keep-out inside the corridor", "yes" if inside(keepout, corridor) else "no", "yes",
             inside(keepout, corridor))

    # Plain channels between partitions
    channels = [("u_frontend", north[0]), (north[0], north[1]), ("u_frontend", south[0]), (south[0], south[1])]
    for west, east in channels:
        gap = boxes[east][0] - boxes[west][2]
        rows.add(f"channel {west} to {east}", f"{gap:.2f} um", f"0 to {CHANNEL_MAX} um", 0 <= gap <= CHANNEL_MAX)

    # Keep-out blockages, cells and low supply wires
    found = {kind for kind, box in layout["blockages"] if inside(keepout, box)}
    for kind in ["PLACEMENT"] + LOW_LAYERS:
        rows.add(f"keep-out blockage {kind}", "present" if kind in found else "missing", "covers 25 x 25 um",
                 kind in found)
    cells = [n for n, c in components.items() if c["at"] and c["master"] in sizes
             and overlaps(box_of(c, sizes), keepout)]
    rows.add("cells in the keep-out", str(len(cells)) + (f" ({cells[0]})" if cells else ""), "0", not cells)
    low = [layer for layer, box in layout["supply"] if layer in LOW_LAYERS and overlaps(box, keepout)]
    rows.add("supply wires below M6 in the keep-out", str(len(low)), "0", not low)

    # Clock pin row: two taps and the one buffer on the clk pin, nothing else
    pin_row_cells = set()
    pin_buffer = settings.get("CLOCK_PIN_BUFFER")
    if pin_buffer:
        pin_row = layout["rows"].get("CLOCK_PIN_ROW")
        rows.add("clock pin row", "present" if pin_row else "missing", "present", pin_row is not None)
        if pin_row:
            row_height = sizes[TAP_CELL][1]
            row_box = (pin_row[0], pin_row[1], pin_row[2], pin_row[1] + row_height)
            pin_row_cells = {n for n, c in components.items() if c["at"] and c["master"] in sizes
                             and overlaps(box_of(c, sizes), row_box)}
            masters = sorted(components[n]["master"] for n in pin_row_cells)
            expected = sorted([TAP_CELL, TAP_CELL, pin_buffer])
            rows.add("cells in the clock pin row", ", ".join(masters) or "none", "2 taps and the buffer",
                     masters == expected and all(inside(box_of(components[n], sizes), row_box) for n in pin_row_cells))
            loads = layout["port_loads"].get("clk", [])
            buffers = [n for n in pin_row_cells if components[n]["master"] == pin_buffer]
            rows.add("loads of the clk pin", ", ".join(f"{c}/{p}" for c, p in loads) or "none",
                     "the row's buffer", len(buffers) == 1 and loads == [(buffers[0], "A")])

    # Top logic in the corridor and the port buffer strip
    strip = (core_lx, core_ly, frontend[0], core_uy)
    partition_masters = {components[n]["master"] for n in names}
    outside = [n for n, c in components.items() if c["master"] not in partition_masters and c["at"]
               and c["master"] in sizes and not inside(box_of(c, sizes), corridor)
               and not inside(box_of(c, sizes), strip) and n not in pin_row_cells]
    unplaced = [n for n, c in components.items() if c["at"] is None]
    rows.add("cells outside the corridor and strip", str(len(outside)) + (f" ({outside[0]})" if outside else ""),
             "0", not outside)
    rows.add("unplaced cells", str(len(unplaced)), "0", not unplaced)
    unknown = sorted({c["master"] for c in components.values() if c["master"] not in sizes})
    rows.add("masters without a LEF", str(len(unknown)) + (f" ({unknown[0]})" if unknown else ""), "0", not unknown)

    # Pin sides
    pins = layout["pins"]
    def side_check(label, pattern, test):
        chosen = [n for n in pins if re.match(pattern, n)]
        wrong = [n for n in chosen if pins[n]["at"] is None or not test(*pins[n]["at"])]
        rows.add(label, f"{len(chosen) - len(wrong)} of {len(chosen)}", "all", chosen and not wrong)
    side_check("desc_* on the west edge", r"desc_", lambda x, y: x - die_lx <= 0.5)
    side_check("result_* east, at the corridor", r"result_",
               lambda x, y: die_ux - x <= 0.5 and corridor_ly <= y <= corridor_uy)
    channel_lx, channel_ux = boxes[south[0]][2], boxes[south[1]][0]
    side_check("clk, rst_n, scan_* south, in the channel", r"(clk|rst_n|scan_)",
               lambda x, y: y - die_ly <= 0.5 and channel_lx <= x <= channel_ux)

    # Layers
    top_layer = settings.get("MAX_ROUTING_LAYER", "missing")
    rows.add("MAX_ROUTING_LAYER", top_layer, SIGNAL_TOP_LAYER, top_layer == SIGNAL_TOP_LAYER)
    high = sorted(l for l in layout["signal_layers"] if int(l[1:]) > int(SIGNAL_TOP_LAYER[1:]))
    high += sorted({p["layer"] for p in pins.values() if p["use"] not in ("POWER", "GROUND") and p["layer"]
                    and int(p["layer"][1:]) > int(SIGNAL_TOP_LAYER[1:])})
    rows.add("signal wires and pins above M7", ", ".join(high) or "none", "none", not high)
    grid = {layer for layer, box in layout["supply"]}
    rows.add("grid straps on M7, M8 and M9", ", ".join(sorted(grid & set(SUPPLY_LAYERS))) or "none", "all three",
             set(SUPPLY_LAYERS) <= grid)

    # Utilization, for the record
    die_area = width * height
    used = sum((box_of(c, sizes)[2] - box_of(c, sizes)[0]) * (box_of(c, sizes)[3] - box_of(c, sizes)[1])
               for c in components.values() if c["at"] and c["master"] in sizes)
    corridor_cells = sum((box_of(c, sizes)[2] - box_of(c, sizes)[0]) * (box_of(c, sizes)[3] - box_of(c, sizes)[1])
                         for n, c in components.items() if c["at"] and c["master"] in sizes
                         and c["master"] not in partition_masters)
    corridor_area = (corridor[2] - corridor[0]) * (corridor[3] - corridor[1]) - KEEPOUT_SIZE ** 2
    rows.add("utilization, die (for the record)", f"{100 * used / die_area:.1f} %", "-", True)
    rows.add("utilization, corridor (for the record)", f"{100 * corridor_cells / corridor_area:.1f} %", "-", True)
    return finish(rows)


def finish(rows):
    print(f"rfu_top  floorplan check: {'FAIL' if rows.failed else 'PASS'} ({rows.failed} rows failed)")
    return 1 if rows.failed else 0


if __name__ == "__main__":
    sys.exit(main())
