"""Hold a level's floorplan, placement and flow settings to the floorplan and scan targets.

Run in OpenROAD's Python: openroad -exit -python flow/check_floorplan.py --level LEVEL ...
"""

import argparse
import os
import re
import sys
from pathlib import Path

import odb

# Targets of the plan
TARGETS = {
    "rfu_bank": {
        "utilization_pct": 54.0,
        "chains": 2,
        "macro_orient": None,
        "macro_edge": "north",
        "pins": [
            (r"^(req_|rsp_|clk$|rst_n$|scan_)", "south", None, None),
        ],
        "top_layer": "M6",
    },
    "rfu_frontend": {
        "utilization_pct": 52.0,
        "chains": 4,
        "macro_orient": "MY",
        "macro_edge": "west",
        "pins": [
            (r"^desc_", "west", "M6", None),
            (r"^(slot_|meta_|clk$|rst_n$|scan_)", "east", None, 25.0),
        ],
        "top_layer": "M6",
    },
    "rfu_top": {
        "top_layer": "M7",
        "keepout_size": 25.0,
        "keepout_x_share": 0.3,
        "keepout_margin": 2.0,
        "keepout_free_layers": ["M1", "M2", "M3", "M4", "M5"],
    },
}
UTILIZATION_TOLERANCE = 2.0
MIRRORS = {"R0", "MX", "MY", "R180"}
PLATFORM_LEF = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"

failures = []


def check(condition, message):
    print(("pass  " if condition else "FAIL  ") + message)
    if not condition:
        failures.append(message)


def settings(path):
    values = {}
    for line in Path(path).read_text().splitlines():
        included = re.match(r"\s*include\s+\$\(dir \$\(DESIGN_CONFIG\)\)(\S+)$", line)
        if included:
            values.update(settings(Path(path).parent / included.group(1)))
            continue
        match = re.match(r"\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()
    return values


def load(def_path, extra_lefs):
    """A database of its own for each DEF, so that two of them can be read in one run."""
    db = odb.dbDatabase.create()
    odb.read_lef(db, str(PLATFORM_LEF / "asap7_tech_1x_201209.lef"))
    lefs = [PLATFORM_LEF / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [PLATFORM_LEF / f"{macro}.lef" for macro in ("fakeregfile_128x64", "fakeram_256x64", "fakeram_256x128")]
    for lef in lefs + [Path(extra) for extra in extra_lefs]:
        odb.read_lef(db, str(lef))
    chip = odb.read_def(db.getTech(), def_path)
    if chip is None:
        raise SystemExit(f"cannot read {def_path}")
    return chip.getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def is_physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "ENDCAP", "CORE_SPACER") or master.isFiller() \
        or master.getName().startswith(("TAPCELL", "FILLER", "DECAP"))


def utilization(block, target):
    """Cells and macros over the core, with scan flops at the area of the flop they replaced."""
    core = block.getCoreArea()
    core_area = microns(block, core.dx()) * microns(block, core.dy())
    db = block.getDataBase()
    synthesized = 0.0
    placed = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if is_physical_only(master):
            continue
        area = microns(block, master.getWidth()) * microns(block, master.getHeight())
        placed += area
        plain = re.sub(r"^SDFH(x\d+)", r"DFFHQN\1", master.getName())
        if plain != master.getName() and db.findMaster(plain):
            plain_master = db.findMaster(plain)
            area = microns(block, plain_master.getWidth()) * microns(block, plain_master.getHeight())
        synthesized += area
    share = 100.0 * synthesized / core_area
    check(abs(share - target) <= UTILIZATION_TOLERANCE,
          f"utilization at the floorplan {share:.1f}% (target {target:.0f}% +- {UTILIZATION_TOLERANCE:.0f}), "
          f"{100.0 * placed / core_area:.1f}% with the scan flops")


def macros(block, orient, edge):
    core = block.getCoreArea()
    found = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    check(len(found) > 0, f"{len(found)} macros placed")
    for inst in found:
        name = inst.getName()
        turned = inst.getOrient()
        check(turned in MIRRORS, f"macro {name} in {turned}, mirrored only")
        if orient:
            check(turned == orient, f"macro {name} in {turned}, pins facing the logic ({orient})")
        box = inst.getBBox()
        if edge == "north":
            check(box.yMax() == core.yMax(), f"macro {name} on the north core edge")
        elif edge == "west":
            check(box.xMin() >= core.xMin() and microns(block, box.xMin() - core.xMin()) < 40.0,
                  f"macro {name} in the west columns")
        check(inst.getPlacementStatus() in ("FIRM", "FIXED", "LOCKED", "COVER"),
              f"macro {name} is fixed ({inst.getPlacementStatus()})")


def pin_edge(block, box):
    die = block.getDieArea()
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def pins(block, rules, top_layer):
    die = block.getDieArea()
    centre = (die.yMin() + die.yMax()) / 2
    layer_order = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    signal = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    for pattern, edge, layer, half_span in rules:
        matched = [bterm for bterm in signal if re.search(pattern, bterm.getName())]
        wrong = []
        for bterm in matched:
            pins_of = bterm.getBPins()
            if not pins_of:
                wrong.append(f"{bterm.getName()} unplaced")
                continue
            for bpin in pins_of:
                for box in bpin.getBoxes():
                    name = box.getTechLayer().getName()
                    if pin_edge(block, box) != edge:
                        wrong.append(f"{bterm.getName()} on the {pin_edge(block, box)} edge")
                    if layer and name != layer:
                        wrong.append(f"{bterm.getName()} on {name}")
                    if layer_order.index(name) > layer_order.index(top_layer):
                        wrong.append(f"{bterm.getName()} above {top_layer}")
                    if half_span is not None:
                        middle = (box.yMin() + box.yMax()) / 2
                        if abs(microns(block, middle - centre)) > half_span:
                            wrong.append(f"{bterm.getName()} {microns(block, middle - centre):.1f} um off the centre line")
        check(len(matched) > 0 and not wrong,
              f"{len(matched)} pins /{pattern}/ on the {edge} edge" + (f" on {layer}" if layer else "")
              + (f" within {half_span:.0f} um of the centre line" if half_span else "")
              + (f": {len(wrong)} wrong, such as {wrong[:3]}" if wrong else ""))


def supply_pins(block):
    die = block.getDieArea()
    # Shapes are compared by twice their centre, which stays in whole database units
    twice_centre = die.yMin() + die.yMax()
    for net_name in ("VDD", "VSS"):
        bterm = block.findBTerm(net_name)
        if bterm is None:
            check(False, f"supply pin {net_name} exists")
            continue
        layers = set()
        centres = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layers.add(box.getTechLayer().getName())
                centres.append(box.yMin() + box.yMax())
        mirrored = sorted(2 * twice_centre - value for value in centres)
        check(layers == {"M6"}, f"supply pin {net_name} on {sorted(layers)}, M6 only")
        check(len(centres) > 0 and sorted(centres) == mirrored,
              f"supply pin {net_name}: {len(centres)} M6 shapes symmetric about the horizontal centre line")


def driven_sinks(net, seen):
    """Scan inputs and output ports reached from a net through buffers and inverter pairs."""
    found = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster().getName()
        if master.startswith("SDFH") and iterm.getMTerm().getName() == "SI":
            found.append(inst)
        elif re.match(r"^(BUF|HB\d)", master) and inst.getName() not in seen:
            seen.add(inst.getName())
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() is not None:
                    found.extend(driven_sinks(out.getNet(), seen))
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT":
            found.append(bterm)
    return found


def chains(block, count):
    scan_flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")}
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith(("SDFH", "ICG"))
             and not inst.getMaster().isBlock()]
    check(not plain, f"every register is a scan flop ({len(plain)} are not, such as {plain[:3]})")
    inputs = sorted((bterm for bterm in block.getBTerms() if re.match(r"^scan_in\[\d+\]$", bterm.getName())),
                    key=lambda bterm: int(re.search(r"\d+", bterm.getName()).group()))
    check(len(inputs) == count, f"{len(inputs)} scan chains, target {count}")
    on_chain = {}
    for bterm in inputs:
        bit = re.search(r"\d+", bterm.getName()).group()
        net = bterm.getNet()
        length = 0
        end = None
        while net is not None:
            sinks = [sink for sink in driven_sinks(net, set())
                     if isinstance(sink, odb.dbBTerm) and sink.getName().startswith("scan_out")
                     or isinstance(sink, odb.dbInst) and sink.getName() not in on_chain]
            if len(sinks) != 1:
                end = f"{len(sinks)} next cells after {length} flops"
                break
            sink = sinks[0]
            if isinstance(sink, odb.dbBTerm):
                end = sink.getName()
                break
            on_chain[sink.getName()] = bit
            length += 1
            net = sink.findITerm("QN").getNet()
        check(end == f"scan_out[{bit}]", f"chain {bit}: scan_in[{bit}] to {end}, {length} flops")
    missing = scan_flops - set(on_chain)
    check(len(scan_flops) > 0 and not missing,
          f"{len(on_chain)} of {len(scan_flops)} scan flops on a chain"
          + (f", missing such as {sorted(missing)[:3]}" if missing else ""))


def routing(config, top_layer):
    check(config.get("MAX_ROUTING_LAYER") == top_layer,
          f"MAX_ROUTING_LAYER is {config.get('MAX_ROUTING_LAYER')}, target {top_layer}")


def keepout(block, targets):
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    size = targets["keepout_size"] * dbu
    centre_x = die.xMin() + targets["keepout_x_share"] * die.dx()
    centre_y = (die.yMin() + die.yMax()) / 2
    area = (centre_x - size / 2, centre_y - size / 2, centre_x + size / 2, centre_y + size / 2)

    def overlaps(box):
        return box.xMin() < area[2] and box.xMax() > area[0] and box.yMin() < area[3] and box.yMax() > area[1]

    inside = [inst.getName() for inst in block.getInsts() if inst.isPlaced() and overlaps(inst.getBBox())]
    check(not inside, f"keep-out at {microns(block, area[0]):.1f}, {microns(block, area[1]):.1f} um holds no cell"
          + (f": {len(inside)}, such as {inside[:3]}" if inside else ""))
    blocked = {layer: False for layer in targets["keepout_free_layers"]}
    for blockage in block.getObstructions():
        box = blockage.getBBox()
        if box.getTechLayer() and box.getTechLayer().getName() in blocked and \
                box.xMin() <= area[0] and box.yMin() <= area[1] and box.xMax() >= area[2] and box.yMax() >= area[3]:
            blocked[box.getTechLayer().getName()] = True
    open_layers = [layer for layer, covered in blocked.items() if not covered]
    check(not open_layers, f"keep-out blocks routing on {', '.join(blocked)}"
          + (f", open on {open_layers}" if open_layers else ""))
    placement = any(overlaps(blockage.getBBox()) and not blockage.isSoft() for blockage in block.getBlockages())
    check(placement, "keep-out has a placement blockage")


def outline(block, targets):
    die = block.getDieArea()
    ratio = die.dx() / die.dy()
    check(abs(ratio - 1.5) < 1e-3, f"die {microns(block, die.dx()):.3f} x {microns(block, die.dy()):.3f} um, "
          f"ratio {ratio:.4f} (target 3:2)")
    frontend = block.findInst("u_frontend").getBBox()
    keepout_lx = die.xMin() + targets["keepout_x_share"] * die.dx() - targets["keepout_size"] * block.getDbUnitsPerMicron() / 2
    gap = microns(block, keepout_lx - frontend.xMax())
    check(gap >= targets["keepout_margin"], f"front end ends {gap:.2f} um west of the keep-out "
          f"(at least {targets['keepout_margin']:.1f})")


def port_buffer_strip(block, config):
    """Every descriptor port drives one buffer of the top, placed in the strip west of the front end,
    and every row of the strip holds a tap."""
    core = block.getCoreArea()
    frontend = block.findInst("u_frontend").getBBox()
    strip = (core.xMin(), core.yMin(), frontend.xMin(), core.yMax())
    width = microns(block, strip[2] - strip[0])
    check(abs(width - float(config.get("PORT_BUFFER_STRIP", "0"))) < 1e-3,
          f"port buffer strip {width:.3f} um wide, PORT_BUFFER_STRIP {config.get('PORT_BUFFER_STRIP')}")

    def inside(box):
        return box.xMin() >= strip[0] and box.xMax() <= strip[2] and box.yMin() >= strip[1] and box.yMax() <= strip[3]

    ports = [bterm for bterm in block.getBTerms() if bterm.getName().startswith("desc_")]
    unbuffered = []
    for bterm in ports:
        net = bterm.getNet()
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()] if net else []
        if len(loads) != 1 or loads[0].getInst().getMaster().isBlock() \
                or not loads[0].getInst().getMaster().getName().startswith("BUF") or not inside(loads[0].getInst().getBBox()):
            unbuffered.append(bterm.getName())
    check(ports and not unbuffered, f"{len(ports) - len(unbuffered)} of {len(ports)} descriptor ports drive one buffer "
          "in the strip and nothing else" + (f", not {unbuffered[:3]}" if unbuffered else ""))

    rows = [row for row in block.getRows() if inside(row.getBBox())]
    taps = {}
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("TAPCELL") and inside(inst.getBBox()):
            taps[inst.getBBox().yMin()] = taps.get(inst.getBBox().yMin(), 0) + 1
    untapped = [row.getName() for row in rows if row.getBBox().yMin() not in taps]
    check(rows and not untapped, f"{len(rows)} rows in the strip, {len(rows) - len(untapped)} with a tap"
          + (f", none in {untapped[:3]}" if untapped else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TARGETS))
    parser.add_argument("--config", required=True, help="the level's config.mk")
    parser.add_argument("--floorplan", help="DEF at the end of the floorplan")
    parser.add_argument("--placed", required=True, help="DEF after placement (or later)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF, such as a partition's abstract")
    args = parser.parse_args()
    targets = TARGETS[args.level]
    config = settings(args.config)

    if args.level == "rfu_top":
        block = load(args.placed, args.lef)
        outline(block, targets)
        keepout(block, targets)
        port_buffer_strip(block, config)
        routing(config, targets["top_layer"])
    else:
        if not args.floorplan:
            parser.error("a partition needs --floorplan")
        utilization(load(args.floorplan, args.lef), targets["utilization_pct"])
        block = load(args.placed, args.lef)
        macros(block, targets["macro_orient"], targets["macro_edge"])
        pins(block, targets["pins"], targets["top_layer"])
        supply_pins(block)
        chains(block, targets["chains"])
        routing(config, targets["top_layer"])

    print(f"{len(failures)} of the checks failed" if failures else "all checks pass")
    sys.exit(1 if failures else 0)


main()
