#!/usr/bin/env python3
"""List the GDS layers whose drawn shapes differ between two layouts of a block."""

import argparse
import re
import sys

import klayout.db as db

def layer_names(path):
    """Layer and datatype to name, from the kit's KLayout layer properties."""
    text = open(path).read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        match = re.match(r"(\d+)/(\d+)@", source)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(name.split()[3:])
    if not names:
        sys.exit(f"compare-layers: FAIL (no layer names in {path})")
    return names


def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"compare-layers: FAIL ({path} has {len(tops)} top cells)")
    return layout, tops[0]


def shapes(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    region = db.Region(top.begin_shapes_rec(index))
    region.merge()
    return region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--metal-only", action="store_true",
                        help="fail where a layer other than M2 and up or V1 and up differs")
    args = parser.parse_args()
    names = layer_names(args.layers)

    before, before_top = read(args.before)
    after, after_top = read(args.after)
    if before.dbu != after.dbu:
        sys.exit(f"compare-layers: FAIL (database units {before.dbu} and {after.dbu})")
    if before_top.name != after_top.name:
        sys.exit(f"compare-layers: FAIL (top cells {before_top.name} and {after_top.name})")

    layers = set()
    for layout in (before, after):
        for info in layout.layer_infos():
            layers.add((info.layer, info.datatype))

    lines = [f"# layers of {args.before} and {args.after} compared by compare_layers.py",
             "layer,datatype,name,shapes_before,shapes_after,changed_area_um2"]
    changed = []
    for layer, datatype in sorted(layers):
        old = shapes(before, before_top, layer, datatype)
        new = shapes(after, after_top, layer, datatype)
        area = (old ^ new).area() * before.dbu * before.dbu
        name = names.get((layer, datatype), "")
        lines.append(f"{layer},{datatype},{name},{old.count()},{new.count()},{area:.4f}")
        if area > 0:
            changed.append(f"{layer}/{datatype}" + (f" ({name})" if name else ""))
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[1:]))
    print(f"compare-layers: {len(changed)} of {len(layers)} layers differ: {', '.join(changed) or 'none'}")
    if args.metal_only:
        base = [layer for layer in changed if not re.search(r"\((M[2-9]|V[1-8]) ", layer)]
        if base:
            sys.exit(f"compare-layers: FAIL (not a metal-only change: {', '.join(base)})")
        print("compare-layers: PASS (metal and vias only)")


if __name__ == "__main__":
    main()
