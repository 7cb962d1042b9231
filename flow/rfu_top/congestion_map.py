#!/usr/bin/env python3
"""Track usage of the top's global route, as a heat map and a count across the keep-out."""

import argparse
import re
import struct
import sys
import zlib
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).parent))
from check_top import box_of, master_sizes, read_def  # noqa: E402

# Track pitches of the ASAP7 technology LEF, and the layers that partitions block
PITCH = {"M2": 0.039, "M3": 0.036, "M4": 0.048, "M5": 0.048, "M6": 0.064, "M7": 0.064}
HORIZONTAL = ["M2", "M4", "M6"]
VERTICAL = ["M3", "M5", "M7"]
PARTITION_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6"}
KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4", "M5"}
PARTITIONS = ["u_frontend", "u_bank0", "u_bank1", "u_bank2", "u_bank3"]


def read_guides(path):
    nets = {}
    name, boxes = None, []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "(":
            boxes = []
        elif words[0] == ")":
            nets[name] = boxes
        elif len(words) == 5:
            boxes.append((words[4], *(int(v) for v in words[:4])))
        else:
            name = words[0]
    return nets


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in row for v in pixel) for row in pixels)
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    Path(path).write_bytes(png)


def colour(ratio):
    # blue through green and yellow to red at full use, white above it
    if ratio > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 90)), (0.3, (0, 150, 80)), (0.6, (230, 220, 0)), (1.0, (220, 0, 0))]
    for (r0, c0), (r1, c1) in zip(stops, stops[1:]):
        if ratio <= r1:
            t = (ratio - r0) / (r1 - r0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("guides")
    parser.add_argument("lef", nargs="+")
    parser.add_argument("--png", required=True)
    parser.add_argument("--scale", type=int, default=2)
    parser.add_argument("--window", type=float, nargs=4, metavar=("LX", "LY", "UX", "UY"),
                        help="area to draw, in microns; default the die")
    args = parser.parse_args()

    layout = read_def(args.def_file)
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", Path(args.def_file).read_text()).group(1))
    sizes = master_sizes(args.lef)
    nets = read_guides(args.guides)
    if not nets:
        sys.exit("no guides in " + args.guides)

    # Gcell size from the smallest guide box
    gcell = min(min(b[3] - b[1], b[4] - b[2]) for boxes in nets.values() for b in boxes if b[3] > b[1])
    die_lx, die_ly, die_ux, die_uy = layout["die"]
    columns = int(round((die_ux - die_lx) * units / gcell)) + 1
    rows = int(round((die_uy - die_ly) * units / gcell)) + 1
    size = gcell / units

    # Demand: nets through each gcell on each layer
    demand = defaultdict(int)
    for boxes in nets.values():
        cells = set()
        for layer, x0, y0, x1, y1 in boxes:
            if layer not in PITCH:
                continue
            for i in range(x0 // gcell, max(x0 // gcell + 1, x1 // gcell)):
                for j in range(y0 // gcell, max(y0 // gcell + 1, y1 // gcell)):
                    cells.add((layer, i, j))
        for cell in cells:
            demand[cell] += 1

    # Capacity: tracks per gcell, none under partitions and the keep-out's low layers
    blocked = [(box_of(layout["components"][n], sizes), PARTITION_LAYERS) for n in PARTITIONS]
    keepout = [box for kind, box in layout["blockages"] if kind == "PLACEMENT"
               and abs((box[2] - box[0]) - 25.0) < 0.01]
    blocked += [(box, KEEPOUT_LAYERS) for box in keepout]

    def capacity(layer, i, j):
        cx, cy = (i + 0.5) * size, (j + 0.5) * size
        for box, layers in blocked:
            if layer in layers and box[0] <= cx <= box[2] and box[1] <= cy <= box[3]:
                return 0.0
        return size / PITCH[layer]

    def usage(layers, i, j):
        total = sum(capacity(layer, i, j) for layer in layers)
        used = sum(demand.get((layer, i, j), 0) for layer in layers)
        return used / total if total else (2.0 if used else 0.0)

    # Two panels: horizontal layers above, vertical below
    scale = args.scale
    pixels = []
    for layers in (HORIZONTAL, VERTICAL):
        for j in reversed(range(rows)):
            row = [colour(usage(layers, i, j)) for i in range(columns) for _ in range(scale)]
            pixels.extend([row] * scale)
        pixels.extend([[(0, 0, 0)] * (columns * scale)] * 4)
    outlines = [box_of(layout["components"][n], sizes) for n in PARTITIONS] + keepout
    height = len(pixels)
    pixels = [list(row) for row in pixels]
    for panel in range(2):
        top = panel * (rows * scale + 4)
        for index, box in enumerate(outlines):
            shade = (0, 255, 255) if index >= len(PARTITIONS) else (200, 200, 200)
            x0, x1 = int(box[0] / size * scale), min(columns * scale - 1, int(box[2] / size * scale))
            y0 = top + rows * scale - 1 - int(box[3] / size * scale)
            y1 = top + rows * scale - 1 - int(box[1] / size * scale)
            for x in range(x0, x1 + 1):
                pixels[max(y0, top)][x] = shade
                pixels[min(y1, top + rows * scale - 1)][x] = shade
            for y in range(max(y0, top), min(y1, top + rows * scale - 1) + 1):
                pixels[y][x0] = shade
                pixels[y][x1] = shade
    width = columns * scale
    if args.window:
        lx, ly, ux, uy = (int(v / size * scale) for v in args.window)
        cropped = []
        for panel in range(2):
            top = panel * (rows * scale + 4)
            cropped += [row[lx:ux] for row in pixels[top + rows * scale - uy:top + rows * scale - ly]]
            cropped += [[(0, 0, 0)] * (ux - lx)] * 4
        pixels, width, height = cropped, ux - lx, len(cropped)
    write_png(args.png, pixels, width, height)

    # Nets across the column at the keep-out's centre, inside the corridor
    if keepout:
        box = keepout[0]
        i = int((box[0] + box[2]) / 2 / size)
        south = max(b[3] for b in (box_of(layout["components"][n], sizes) for n in PARTITIONS[1:])
                    if b[3] <= box[1])
        north = min(b[1] for b in (box_of(layout["components"][n], sizes) for n in PARTITIONS[1:])
                    if b[1] >= box[3])
        print(f"gcell {size:.3f} um; column at x = {i * size:.2f} um, corridor {south:.2f} to {north:.2f} um")
        print(f"{'layer':<6} {'beside keep-out':>16} {'tracks':>7} {'over keep-out':>14} {'tracks':>7}")
        for layer in HORIZONTAL:
            beside = over = beside_tracks = over_tracks = 0
            for j in range(int(south / size), int(north / size)):
                y = (j + 0.5) * size
                inside = box[1] <= y <= box[3]
                used = demand.get((layer, i, j), 0)
                tracks = capacity(layer, i, j)
                if inside:
                    over, over_tracks = over + used, over_tracks + tracks
                else:
                    beside, beside_tracks = beside + used, beside_tracks + tracks
            print(f"{layer:<6} {beside:>16} {beside_tracks:>7.0f} {over:>14} {over_tracks:>7.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
