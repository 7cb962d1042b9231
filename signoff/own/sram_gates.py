#!/usr/bin/env python3
"""Clock gates in front of the SRAM clock pins of one level's final netlist, and their distance to the pins."""

import argparse
import os
import re
import sys
from collections import namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(os.path.abspath(__file__)).parent))
from netlist import Flat, read_netlists  # noqa: E402
from spare_cells import LEVELS, Failures, centre, read_components, read_lefs, section  # noqa: E402

# Clock pins of each SRAM family
SRAM_CLOCK_PINS = (("fakeregfile_", ("rclk", "wclk")), ("fakeram_", ("clk",)))
SRAM_OUTPUT = re.compile(r"^\w+_out(\[\d+\])?$")

GATE_CELL = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
TIE_CELL = re.compile(r"^TIE(HI|LO)x\w+_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV)\w*_ASAP7_75t_\w+$")
INVERTER_CELL = re.compile(r"^(INV|CKINV)")
CELL_OUTPUTS = {"Y", "GCLK", "Q", "QN", "CON", "SN", "H", "L"}
TRACE_LIMIT = 256
SHOWN_PER_REASON = 8

# Where a trace back through buffers and inverters stopped: the net, its drivers as (cell index or None, pin or
# port bit), the buffers passed and whether the signal is inverted there
Source = namedtuple("Source", "net drivers buffers inverted")


def sram_clock_pins(cell):
    for prefix, pins in SRAM_CLOCK_PINS:
        if cell.startswith(prefix):
            return pins
    return None


def split_buses(modules):
    """Bus pins of leaf cells as one pin a bit, named as the DEF names them, so that every bit is on its net."""
    for module in modules.values():
        for position, (cell, instance, pins) in enumerate(module.instances):
            if cell in modules:
                continue
            split = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    split[pin] = bits
                    continue
                for offset, bit in enumerate(bits):
                    split[f"{pin}[{len(bits) - 1 - offset}]"] = [bit]
            module.instances[position] = (cell, instance, split)


def top_module(modules, level):
    if f"rfu_{level}" in modules:
        return f"rfu_{level}"
    inner = {cell for module in modules.values() for cell, _, _ in module.instances}
    candidates = sorted(set(modules) - inner)
    return candidates[0] if len(candidates) == 1 else None


class Netlist:
    def __init__(self, flat):
        self.flat = flat
        self.cells = flat.cells
        self.pins = flat.loads()
        self.constants = {flat.find(target) for left, right in flat.top.assigns for target, source in zip(left, right)
                          if target is not None and source is None}
        self.ports = {}
        for port in flat.top.ports:
            direction = flat.top.directions.get(port)
            for bit in flat.top.bits(port):
                self.ports.setdefault(flat.find(bit), []).append((bit, direction))

    def net(self, index, pin):
        bit = self.cells[index][2].get(pin)
        return None if bit is None else self.flat.find(bit)

    def is_output(self, index, pin):
        cell = self.cells[index][0]
        if sram_clock_pins(cell) is not None:
            return SRAM_OUTPUT.match(pin) is not None
        return pin in CELL_OUTPUTS

    def drivers(self, net):
        found = [(index, pin) for index, pin in self.pins.get(net, []) if self.is_output(index, pin)]
        found += [(None, bit) for bit, direction in self.ports.get(net, []) if direction == "input"]
        return found

    def source(self, net):
        buffers, inverted, seen = [], False, set()
        while net not in seen and len(buffers) < TRACE_LIMIT:
            seen.add(net)
            drivers = self.drivers(net)
            if len(drivers) != 1 or drivers[0][0] is None:
                break
            index, pin = drivers[0]
            cell = self.cells[index][0]
            before = self.net(index, "A")
            if not BUFFER_CELL.match(cell) or pin != "Y" or before is None:
                break
            buffers.append(index)
            inverted ^= INVERTER_CELL.match(cell) is not None
            net = before
        return Source(net, self.drivers(net), buffers, inverted)

    def describe(self, driver):
        index, pin = driver
        if index is None:
            return f"port {pin}"
        cell, instance, _ = self.cells[index]
        return f"{instance} {pin} ({cell})"

    def origin(self, source):
        """Drivers where a trace stopped, with the buffers passed on the way."""
        drivers = ", ".join(self.describe(driver) for driver in source.drivers) or "nothing"
        inverters = sum(1 for index in source.buffers if INVERTER_CELL.match(self.cells[index][0]))
        stages = [f"{count} {kind}{'s' if count > 1 else ''}" for count, kind in
                  ((len(source.buffers) - inverters, "buffer"), (inverters, "inverter")) if count]
        return f"{drivers} through {' and '.join(stages)}" if stages else drivers


def lef_pins(paths, failures):
    """Centre of each SRAM macro pin's shapes in um, relative to the macro's lower-left corner."""
    centres = {}
    for path in paths:
        if not Path(path).is_file():
            continue
        text = Path(path).read_text()
        for macro in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
            if sram_clock_pins(macro.group(1)) is None:
                continue
            origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", macro.group(2), flags=re.M)
            shift = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", macro.group(2), flags=re.M | re.S):
                rectangles = [[float(value) for value in rectangle] for rectangle in
                              re.findall(r"\bRECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(2))]
                if not rectangles:
                    failures.add("SRAM pin not found", f"{macro.group(1)} {pin.group(1)} has no RECT in {path}")
                    continue
                left = min(min(box[0], box[2]) for box in rectangles)
                right = max(max(box[0], box[2]) for box in rectangles)
                bottom = min(min(box[1], box[3]) for box in rectangles)
                top = max(max(box[1], box[3]) for box in rectangles)
                centres[(macro.group(1), pin.group(1))] = ((left + right) / 2 + shift[0],
                                                           (bottom + top) / 2 + shift[1])
    return centres


def placed_point(component, macro, units, point):
    """A point of the macro's own outline moved to its place. DEF gives the lower-left corner of the oriented
    outline, so each orientation maps the point inside the same box."""
    width, height = macro.size
    x, y = point
    mapped = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[component.orientation]
    return component.x / units + mapped[0], component.y / units + mapped[1]


def read_placement(path, failures):
    """Placed components by instance name as the netlist spells it, and the DEF's units."""
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    statements, declared = section(text, "COMPONENTS")
    if units is None or statements is None:
        failures.add("unreadable DEF", f"{path} has no UNITS DISTANCE MICRONS or no COMPONENTS section")
        return None, None
    if len(statements) != declared:
        failures.add("unreadable DEF", f"COMPONENTS declares {declared} and holds {len(statements)}")
    components = read_components(statements, failures)
    placed = {re.sub(r"\\(.)", r"\1", name): component for name, component in components.items()}
    return placed, float(units.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", metavar="NETLIST", help="the level's final gate-level Verilog")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--expect", type=int, required=True, help="SRAM clock pins of the level, one gate each")
    parser.add_argument("--scan-port", default="scan_en")
    parser.add_argument("--def", dest="def_path", metavar="DEF", help="the level's final DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell and SRAM LEFs, needed with --def")
    parser.add_argument("--max-distance-um", type=float, default=10.0,
                        help="largest Manhattan distance from a gate's centre to its SRAM clock pin")
    args = parser.parse_args()
    if args.def_path and not args.lef:
        parser.error("--def needs the cell and SRAM LEFs (--lef)")
    label = f"sram-gates {args.level}"
    failures = Failures()

    def verdict():
        for reason, details in failures.reasons.items():
            for detail in details[:SHOWN_PER_REASON]:
                print(f"{label}  {reason}: {detail}  FAIL")
            if len(details) > SHOWN_PER_REASON:
                print(f"{label}  {reason}: {len(details) - SHOWN_PER_REASON} more  FAIL")
        print(f"{label}: FAIL ({failures.summary()})" if failures else f"{label}: PASS")
        sys.exit(1 if failures else 0)

    # Netlist
    print(f"{label}  netlist {args.netlist}")
    if not Path(args.netlist).is_file():
        failures.add("missing file", args.netlist)
        verdict()
    try:
        modules = read_netlists([args.netlist])
        top = top_module(modules, args.level)
        if top is None:
            raise ValueError(f"no module rfu_{args.level} and no single top module among {len(modules)}")
        split_buses(modules)
        netlist = Netlist(Flat(modules, top))
    except (OSError, UnicodeDecodeError, ValueError, KeyError) as error:
        failures.add("unreadable netlist", str(error)[:160])
        verdict()
    cells = netlist.cells
    scan_nets = {netlist.flat.find(bit) for bit in netlist.flat.top.bits(args.scan_port)}
    if args.scan_port not in netlist.flat.top.directions:
        failures.add("scan enable", f"module {top} has no port {args.scan_port}")

    # SRAM clock pins and the gate on each
    srams = [index for index, (cell, _, _) in enumerate(cells) if sram_clock_pins(cell) is not None]
    pairs = []
    for index in srams:
        cell, instance, pins = cells[index]
        for pin in sram_clock_pins(cell):
            net = netlist.net(index, pin)
            if net is None:
                failures.add("SRAM pin not found", f"{instance} {pin} is on no net")
                pairs.append((None, index, pin, False))
                continue
            gates, shared, extra = [], [], [f"port {bit}" for bit, _ in netlist.ports.get(net, [])]
            for other, other_pin in netlist.pins.get(net, []):
                other_cell, other_instance, _ = cells[other]
                if (other, other_pin) == (index, pin):
                    continue
                if GATE_CELL.match(other_cell) and other_pin == "GCLK":
                    gates.append(other)
                elif other_pin in (sram_clock_pins(other_cell) or ()):
                    shared.append(f"{other_instance} {other_pin}")
                else:
                    extra.append(netlist.describe((other, other_pin)))
            if not gates:
                source = netlist.source(net)
                gate_behind = [driver for driver in source.drivers if driver[0] is not None
                               and GATE_CELL.match(cells[driver[0]][0]) and driver[1] == "GCLK"]
                if source.buffers and gate_behind:
                    # The tree builder may put clock buffers under a gate. They
                    # count as the gate's own only if the chain serves this pin
                    # alone and keeps the clock's sense.
                    chain = [source.net] + [netlist.net(buffer, "Y") for buffer in source.buffers]
                    branches = [f"{chain_net} also reaches "
                                + ", ".join(netlist.describe(load) for load in netlist.pins.get(chain_net, [])
                                            if not netlist.is_output(*load) and load != (index, pin)
                                            and load[0] not in source.buffers)
                                for chain_net in chain
                                if len([load for load in netlist.pins.get(chain_net, [])
                                        if not netlist.is_output(*load)]) != 1 or netlist.ports.get(chain_net)]
                    if branches:
                        failures.add("other pin on gated net", f"{instance} {pin}: " + "; ".join(branches))
                    if source.inverted:
                        failures.add("inverted gate", f"{instance} {pin} reaches {netlist.origin(source)}")
                    print(f"{label}  {instance} {pin} reaches {netlist.origin(source)}")
                    pairs.append((gate_behind[0][0], index, pin, not branches and not source.inverted))
                else:
                    failures.add("ungated", f"{instance} {pin} is on {net} from {netlist.origin(source)}")
                    pairs.append((None, index, pin, False))
                continue
            if len(gates) > 1:
                failures.add("second gate", f"{instance} {pin} is on {net} with the GCLK of "
                             + " and ".join(cells[gate][1] for gate in gates))
                pairs.append((None, index, pin, False))
                continue
            if shared:
                failures.add("shared gate", f"{cells[gates[0]][1]} GCLK drives {instance} {pin} and "
                             + ", ".join(shared))
            if extra:
                failures.add("other pin on gated net", f"{net} of {instance} {pin} also reaches {', '.join(extra)}")
            pairs.append((gates[0], index, pin, not shared and not extra))

    # Enable and scan enable of each gate
    scan_sources = {}
    faulty = set()
    for gate in sorted({pair[0] for pair in pairs if pair[0] is not None}):
        instance = cells[gate][1]
        enable = netlist.net(gate, "ENA")
        source = netlist.source(enable) if enable is not None else None
        if source is None:
            failures.add("enable constant", f"{instance} ENA is tied to a constant or on no net")
            faulty.add(gate)
        elif source.net in netlist.constants:
            failures.add("enable constant", f"{instance} ENA is on {enable}, which is assigned a constant")
            faulty.add(gate)
        elif any(index is not None and TIE_CELL.match(cells[index][0]) for index, _ in source.drivers):
            failures.add("enable constant", f"{instance} ENA is on {enable} from {netlist.origin(source)}")
            faulty.add(gate)
        elif not source.drivers:
            failures.add("enable undriven", f"{instance} ENA is on {enable}, which nothing drives")
            faulty.add(gate)

        scan = netlist.net(gate, "SE")
        source = netlist.source(scan) if scan is not None else None
        if source is None:
            failures.add("scan enable", f"{instance} SE is tied to a constant or on no net")
            scan_sources[gate] = "SE open"
            faulty.add(gate)
            continue
        scan_sources[gate] = f"SE from {netlist.origin(source)}"
        if source.net not in scan_nets:
            failures.add("scan enable", f"{instance} SE is on {scan} from {netlist.origin(source)}, "
                         f"not from port {args.scan_port}")
            faulty.add(gate)
        elif source.inverted:
            failures.add("scan enable", f"{instance} SE is on {scan} from {netlist.origin(source)}, "
                         f"so it is {args.scan_port} inverted")
            faulty.add(gate)

    # Placement
    distances = {}
    if args.def_path:
        print(f"{label}  DEF {args.def_path}")
        macros = read_lefs(args.lef, failures)
        pin_centres = lef_pins(args.lef, failures)
        placed, units = (None, None)
        if not Path(args.def_path).is_file():
            failures.add("missing file", args.def_path)
        else:
            try:
                placed, units = read_placement(args.def_path, failures)
            except (OSError, UnicodeDecodeError) as error:
                failures.add("unreadable DEF", str(error)[:160])
        reported = set()
        for gate, index, pin, _ in pairs:
            if gate is None or placed is None:
                continue
            ends = []
            for cell, instance, _ in (cells[gate], cells[index]):
                component = placed.get(instance)
                if component is not None and component.orientation is not None and component.cell == cell \
                        and macros.get(cell) is not None and macros[cell].size is not None:
                    ends.append(component)
                elif instance in reported or cell in reported:
                    continue
                elif component is None or component.orientation is None:
                    failures.add("not placed", f"{instance} is not a placed component of the DEF")
                    reported.add(instance)
                elif component.cell != cell:
                    failures.add("not placed", f"{instance} is {component.cell} in the DEF and {cell} in the netlist")
                    reported.add(instance)
                else:
                    failures.add("no LEF size", cell)
                    reported.add(cell)
            if len(ends) < 2:
                continue
            sram = ends[1]
            if (sram.cell, pin) not in pin_centres:
                failures.add("SRAM pin not found", f"{sram.cell} {pin} has no shape in the LEFs")
                continue
            gate_x, gate_y = centre(ends[0], macros[ends[0].cell], units)
            pin_x, pin_y = placed_point(sram, macros[sram.cell], units, pin_centres[(sram.cell, pin)])
            distance = abs(gate_x - pin_x) + abs(gate_y - pin_y)
            distances[(gate, index, pin)] = distance
            if distance > args.max_distance_um:
                failures.add("distance", f"{cells[gate][1]} is {distance:.2f} um from {cells[index][1]} {pin}, "
                             f"limit {args.max_distance_um:g} um")

    # One line a gate and SRAM clock pin
    for gate, index, pin, alone in sorted(pairs, key=lambda pair: (cells[pair[1]][1], pair[2])):
        sram = f"{cells[index][1]} {pin}"
        if gate is None:
            print(f"{label}  {'no gate':<48} {sram:<48}  FAIL")
            continue
        distance = distances.get((gate, index, pin))
        shown = f"{distance:.2f} um" if distance is not None else ("not measured" if args.def_path else "no DEF")
        passed = alone and gate not in faulty and not (distance is not None and distance > args.max_distance_um)
        print(f"{label}  {cells[gate][1]:<48} {sram:<48} {shown:<16} {scan_sources[gate]}  "
              f"{'PASS' if passed else 'FAIL'}")

    # Counts and the largest distance
    gated = sum(1 for pair in pairs if pair[3])
    print(f"{label}  SRAM macros {len(srams)}, clock pins {len(pairs)}, gated alone {gated}, expected {args.expect}")
    if not pairs:
        failures.add("no SRAM", f"no fakeregfile_* or fakeram_* instance in {top}")
    elif gated != args.expect or len(pairs) != args.expect:
        failures.add("count", f"{gated} of {len(pairs)} SRAM clock pins gated alone, {args.expect} expected")
    if distances:
        worst = max(distances, key=distances.get)
        print(f"{label}  largest distance {distances[worst]:.2f} um from {cells[worst[0]][1]} to "
              f"{cells[worst[1]][1]} {worst[2]} (limit {args.max_distance_um:g} um)")
    elif args.def_path:
        failures.add("distance", "no gate and SRAM clock pin measured")
    verdict()


if __name__ == "__main__":
    main()
