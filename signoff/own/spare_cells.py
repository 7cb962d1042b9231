#!/usr/bin/env python3
"""Spare cell clusters of one level's final DEF: composition, free and used spares, tie nets and register reach."""

import argparse
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[2]
LEVELS = ("bank", "frontend", "top")

# Kind, cell and count of one cluster
CLUSTER = {
    "sdff": ("SDFHx1_ASAP7_75t_R", 2),
    "inv": ("INVx1_ASAP7_75t_R", 2),
    "nand2": ("NAND2x1_ASAP7_75t_R", 2),
    "nor2": ("NOR2x1_ASAP7_75t_R", 2),
    "aoi21": ("AOI21x1_ASAP7_75t_R", 1),
    "oai21": ("OAI21x1_ASAP7_75t_R", 1),
    "xnor2": ("XNOR2x1_ASAP7_75t_R", 1),
    "buf": ("BUFx2_ASAP7_75t_R", 1),
    "tielo": ("TIELOx1_ASAP7_75t_R", 1),
}
TIE_KIND = "tielo"
TIE_PIN = "L"

# The cluster holds only a tie-low cell, so a listed constant input is always 0. A constant 1 comes from a
# used inverter or NAND2 whose own input is a listed constant.
TIE_VALUE = 0
FLOP_KIND = "sdff"

# A used spare's clock pin is never a constant. Any pin named CLK counts, and so does a pin that the LEF marks
# USE CLOCK.
CLOCK_PIN = "CLK"

# Clock gates (ICG) and latches are not registers
REGISTER_PREFIXES = ("SDFH", "SDFL", "DFFH", "DFFL", "DFFASR")

ORIENTATIONS = {"N", "S", "FN", "FS", "E", "W", "FE", "FW"}
ROTATED = {"E", "W", "FE", "FW"}
SHOWN_PER_REASON = 8


class Macro:
    def __init__(self, name):
        self.name = name
        self.size = None
        self.directions = {}
        self.clocks = set()


class Component:
    def __init__(self, name, cell, x, y, orientation):
        self.name = name
        self.cell = cell
        self.x = x
        self.y = y
        self.orientation = orientation


class Failures:
    def __init__(self):
        self.reasons = defaultdict(list)

    def add(self, reason, detail):
        self.reasons[reason].append(detail)

    def __bool__(self):
        return bool(self.reasons)

    def summary(self):
        return ", ".join(f"{reason} {len(details)}" for reason, details in self.reasons.items())


def read_lefs(paths, failures):
    macros = {}
    for path in paths:
        if not Path(path).is_file():
            failures.add("missing file", path)
            continue
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, flags=re.M | re.S):
            macro = Macro(match.group(1))
            body = match.group(2)
            size = re.search(r"^\s*SIZE\s+([-+.\dEe]+)\s+BY\s+([-+.\dEe]+)\s*;", body, flags=re.M)
            if size:
                macro.size = (float(size.group(1)), float(size.group(2)))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, flags=re.M | re.S):
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), flags=re.M)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), flags=re.M)
                macro.directions[pin.group(1)] = direction.group(1) if direction else None
                if use and use.group(1) == "CLOCK":
                    macro.clocks.add(pin.group(1))
            macros[macro.name] = macro
    return macros


def clock_pins(macro):
    return {pin for pin in macro.directions if pin == CLOCK_PIN or pin in macro.clocks}


def section(text, keyword):
    """Statements of a DEF section, split at every ';' token, and the count that its header declares."""
    header = re.search(rf"^\s*{keyword}\s+(\d+)\s*;", text, flags=re.M)
    if header is None:
        return None, 0
    end = re.compile(rf"^\s*END\s+{keyword}\b", flags=re.M).search(text, header.end())
    if end is None:
        return None, 0
    body = text[header.end():end.start()]
    statements = [statement for statement in re.split(r"\s;(?=\s|$)", body) if statement.strip()]
    return statements, int(header.group(1))


def read_components(statements, failures):
    components = {}
    for statement in statements:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            failures.add("unparsed DEF", f"component: {' '.join(words)[:80]}")
            continue
        name, cell = words[1], words[2]
        if name in components:
            failures.add("unparsed DEF", f"component {name} given twice")
        x = y = orientation = None
        for index in range(3, len(words)):
            if words[index - 1] != "+":
                continue
            if words[index] in ("PLACED", "FIXED", "COVER"):
                place = words[index + 1:index + 6]
                if len(place) < 5 or place[0] != "(" or place[3] != ")" or place[4] not in ORIENTATIONS:
                    failures.add("unparsed DEF", f"component {name}: {' '.join(place)}")
                    break
                try:
                    x, y = float(place[1]), float(place[2])
                except ValueError:
                    failures.add("unparsed DEF", f"component {name}: {' '.join(place)}")
                    break
                orientation = place[4]
                break
        components[name] = Component(name, cell, x, y, orientation)
    return components


def read_nets(statements, failures):
    """Pins of each signal net as (instance, pin), a port as ('PIN', name), and the net of each instance pin."""
    pins_of_net = {}
    net_of_pin = {}
    for statement in statements:
        options = re.search(r"\s\+\s", statement)
        words = (statement[:options.start()] if options else statement).split()
        if len(words) < 2 or words[0] != "-" or (len(words) - 2) % 4:
            failures.add("unparsed DEF", f"net: {' '.join(words)[:80]}")
            continue
        net = words[1]
        if net in pins_of_net:
            failures.add("unparsed DEF", f"net {net} given twice")
        pins = []
        for index in range(2, len(words), 4):
            opening, instance, pin, closing = words[index:index + 4]
            if opening != "(" or closing != ")" or instance == "*":
                failures.add("unparsed DEF", f"net {net}: {opening} {instance} {pin} {closing}")
                continue
            pins.append((instance, pin))
            if instance == "PIN":
                continue
            if (instance, pin) in net_of_pin:
                failures.add("unparsed DEF", f"{instance} {pin} is on nets {net_of_pin[(instance, pin)]} and {net}")
            net_of_pin[(instance, pin)] = net
        pins_of_net[net] = pins
    return pins_of_net, net_of_pin


def read_def(path, failures):
    text = Path(path).read_text()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, flags=re.M)
    die = re.search(r"^\s*DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", text, flags=re.M)
    if units is None or die is None:
        failures.add("unparsed DEF", "no UNITS DISTANCE MICRONS or DIEAREA")
        return None
    design = {"units": float(units.group(1)), "die": [float(value) for value in die.groups()]}

    for keyword in ("COMPONENTS", "NETS"):
        statements, declared = section(text, keyword)
        if statements is None:
            failures.add("unparsed DEF", f"no {keyword} section")
            return None
        if len(statements) != declared:
            failures.add("unparsed DEF", f"{keyword} declares {declared} and holds {len(statements)}")
        if keyword == "COMPONENTS":
            design["components"] = read_components(statements, failures)
        else:
            design["pins_of_net"], design["net_of_pin"] = read_nets(statements, failures)
    return design


def centre(component, macro, units):
    """Centre in um. DEF places the lower-left corner of the oriented outline, so only a rotation swaps the sides."""
    width, height = macro.size
    if component.orientation in ROTATED:
        width, height = height, width
    return component.x / units + width / 2, component.y / units + height / 2


def display(path):
    """A path relative to the checkout where it lies inside it. build/ may be a link, so it is not resolved."""
    absolute = Path(os.path.abspath(path))
    try:
        return str(absolute.relative_to(ROOT))
    except ValueError:
        return str(absolute)


def find_spares(level, components, failures):
    """Spare cells by cluster number, each as {kind: {index: component}}."""
    pattern = re.compile(rf"^spare_{level}_c(\d\d)_({'|'.join(CLUSTER)})_(\d+)$")
    clusters = defaultdict(lambda: defaultdict(dict))
    for component in components.values():
        if not component.name.startswith("spare_"):
            continue
        match = pattern.match(component.name)
        if match is None:
            failures.add("spare name", component.name)
            continue
        clusters[int(match.group(1))][match.group(2)][int(match.group(3))] = component
    return clusters


def check_composition(clusters, failures):
    numbers = sorted(clusters)
    if numbers != list(range(len(numbers))):
        missing = sorted(set(range(numbers[-1] + 1)) - set(numbers))
        failures.add("cluster numbering", f"no cluster {', '.join(f'c{number:02d}' for number in missing)}")
    for number in numbers:
        for kind, (cell, count) in CLUSTER.items():
            found = clusters[number].get(kind, {})
            if sorted(found) != list(range(count)):
                failures.add("composition", f"c{number:02d} {kind}: indices {sorted(found)}, expected 0 to {count - 1}")
            for component in found.values():
                if component.cell != cell:
                    failures.add("composition", f"{component.name} is {component.cell}, expected {cell}")


def read_used_list(path, failures):
    """A release's used spares as {name: constant input pins}, or None when the list cannot be read."""
    if not Path(path).is_file():
        failures.add("missing file", path)
        return None
    listed = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in line.split(",")]
        if header is None:
            header = fields
            if header != ["spare", "constant_inputs"]:
                failures.add("used list", f"{path} line {number}: header {line.strip()}, "
                             "expected spare,constant_inputs")
                return None
            continue
        if len(fields) != 2 or not fields[0]:
            failures.add("used list", f"{path} line {number}: {line.strip()}")
            continue
        name, pins = fields[0], fields[1].split()
        if name in listed:
            failures.add("used list", f"{path} line {number}: {name} listed twice")
        if len(set(pins)) != len(pins):
            failures.add("used list", f"{path} line {number}: a pin of {name} named twice")
        listed[name] = set(pins)
    if header is None:
        failures.add("used list", f"{path} has no header")
        return None
    return listed


def check_used_list(listed, clusters, macros, used, failures):
    spares = {component.name: component for kinds in clusters.values() for kind, found in kinds.items()
              if kind != TIE_KIND for component in found.values()}
    for name, pins in sorted(listed.items()):
        component = spares.get(name)
        if component is None:
            failures.add("used list", f"{name} is not a spare gate or flop of this DEF")
            continue
        directions = macros[component.cell].directions
        clocks = clock_pins(macros[component.cell])
        for pin in sorted(pins):
            if directions.get(pin) != "INPUT":
                failures.add("used list", f"{name} has no input pin {pin}")
            elif pin in clocks:
                failures.add("constant clock pin", f"{name} {pin} is a clock pin and is listed as a constant")
        if name not in used:
            failures.add("listed spare free", f"{name} drives no net")
    for name in sorted(set(used) - set(listed)):
        failures.add("unlisted used spare", f"{name} drives {used[name]}")


def signal_pins(component, macros, failures):
    macro = macros.get(component.cell)
    if macro is None:
        return {}
    for pin, direction in macro.directions.items():
        if direction not in ("INPUT", "OUTPUT"):
            failures.add("pin direction", f"{component.name} {pin} is {direction or 'without direction'} in the LEF")
    return macro.directions


def spare_states(clusters, macros, pins_of_net, net_of_pin):
    """Output net of each used spare by name, a spare whose output shares its net with another pin or a port."""
    used = {}
    for kinds in clusters.values():
        for kind, found in kinds.items():
            if kind == TIE_KIND:
                continue
            for component in found.values():
                macro = macros.get(component.cell)
                for pin, direction in (macro.directions.items() if macro else ()):
                    net = net_of_pin.get((component.name, pin))
                    if direction == "OUTPUT" and net is not None and len(pins_of_net[net]) > 1:
                        used[component.name] = net
    return used


def check_connections(level, clusters, macros, pins_of_net, net_of_pin, used, constants, failures):
    """Inputs of free and used spares and clean tie nets. A used spare's pin in constants stays on its own
    cluster's tie net. Returns the free spare flops."""
    owners = {component.name: (number, component) for number, kinds in clusters.items()
              for found in kinds.values() for component in found.values()}
    for (instance, pin), net in net_of_pin.items():
        if instance in owners:
            macro = macros.get(owners[instance][1].cell)
            if macro is not None and pin not in macro.directions:
                failures.add("unknown pin", f"{instance} {pin} on net {net} is not a signal pin of {macro.name}")

    # Tie net of each cluster
    tie_nets = {}
    for number in sorted(clusters):
        prefix = f"spare_{level}_c{number:02d}"
        tie = clusters[number].get(TIE_KIND, {}).get(0)
        tie_net = net_of_pin.get((tie.name, TIE_PIN)) if tie else None
        if tie is None:
            failures.add("tie cell", f"c{number:02d} has no {prefix}_{TIE_KIND}_0")
        elif tie_net is None:
            failures.add("tie cell", f"{tie.name} {TIE_PIN} is on no net")
        elif tie_net != f"{prefix}_tie":
            failures.add("tie cell", f"{tie.name} {TIE_PIN} drives {tie_net}, expected {prefix}_tie")
        tie_nets[number] = tie_net
    any_tie = {net for net in tie_nets.values() if net is not None}
    any_tie |= {f"spare_{level}_c{number:02d}_tie" for number in clusters} & set(pins_of_net)

    free_flops = []
    for number in sorted(clusters):
        prefix = f"spare_{level}_c{number:02d}"
        tie_net = tie_nets[number]
        for kind, found in sorted(clusters[number].items()):
            if kind == TIE_KIND:
                continue
            for component in found.values():
                tied = True
                for pin, direction in signal_pins(component, macros, failures).items():
                    if direction != "INPUT":
                        continue
                    net = net_of_pin.get((component.name, pin))
                    if net is None:
                        failures.add("floating input", f"{component.name} {pin}")
                        tied = False
                    elif component.name in used:
                        if pin in constants.get(component.name, ()):
                            if net != tie_net:
                                expected = tie_net or f"a net driven by {prefix}_{TIE_KIND}_0 {TIE_PIN}"
                                failures.add("constant off tie net", f"{component.name} {pin} is listed as a "
                                             f"constant and is on {net}, not {expected}")
                        elif net in any_tie:
                            failures.add("used spare on tie net", f"{component.name} {pin} is on {net}, "
                                         f"while its output drives {used[component.name]}")
                    elif net != tie_net:
                        expected = tie_net or f"a net driven by {prefix}_{TIE_KIND}_0 {TIE_PIN}"
                        failures.add("input off tie net", f"{component.name} {pin} is on {net}, not {expected}")
                        tied = False
                if kind == FLOP_KIND and tied and tie_net is not None and component.name not in used:
                    free_flops.append(component)

        # A used spare's input on a tie net is reported above, whatever its cluster
        tie = clusters[number].get(TIE_KIND, {}).get(0)
        for net in sorted({prefix + "_tie", tie_net} - {None}):
            for instance, pin in pins_of_net.get(net, []):
                if tie is not None and (instance, pin) == (tie.name, TIE_PIN):
                    continue
                if instance == "PIN":
                    failures.add("tie net load", f"{net} reaches port {pin}")
                    continue
                owner, component = owners.get(instance, (None, None))
                macro = macros.get(component.cell) if component is not None else None
                is_input = macro is not None and macro.directions.get(pin) == "INPUT"
                if is_input and instance in used:
                    continue
                if not is_input or owner != number:
                    failures.add("tie net load", f"{net} reaches {instance} {pin}")
    return free_flops


def register_reach(components, macros, units, free_flops, target, failures):
    """Largest and mean Manhattan distance from a register to the nearest free spare flop."""
    flops = [centre(flop, macros[flop.cell], units) for flop in free_flops]
    registers = [component for component in components.values()
                 if component.cell.startswith(REGISTER_PREFIXES) and not component.name.startswith("spare_")]
    if not registers:
        failures.add("distance", "no register found")
        return None
    if not flops:
        failures.add("distance", "no free spare flop")
        return None
    worst, worst_name, total = -1.0, None, 0.0
    for register in registers:
        x, y = centre(register, macros[register.cell], units)
        distance = min(abs(x - flop_x) + abs(y - flop_y) for flop_x, flop_y in flops)
        total += distance
        if distance > worst:
            worst, worst_name = distance, register.name
    if worst > target:
        failures.add("distance", f"{worst_name} is {worst:.2f} um from the nearest free spare flop, target {target:g} um")
    return worst, worst_name, total / len(registers), len(registers)


def write_list(path, def_path, level, clusters, macros, units, used, constants):
    digest = hashlib.sha256(Path(def_path).read_bytes()).hexdigest()[:16]
    lines = [f"# spare cells of {display(def_path)} (sha256 {digest}), written by {display(__file__)}",
             "name,cell,cluster,x_um,y_um,orientation,state,output_net,constant_inputs"]
    for number in sorted(clusters):
        found = [(kind, component) for kind, kinds in clusters[number].items() for component in kinds.values()]
        for kind, component in sorted(found, key=lambda item: item[1].name):
            x, y = centre(component, macros[component.cell], units)
            if kind == TIE_KIND:
                state = ""
            else:
                state = "used" if component.name in used else "free"
            constant_inputs = " ".join(sorted(constants.get(component.name, ())))
            lines.append(f"{component.name},{component.cell},c{number:02d},{x:.4f},{y:.4f},{component.orientation},"
                         f"{state},{used.get(component.name, '')},{constant_inputs}")
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines) + "\n")
    return len(lines) - 2


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--lef", action="append", required=True, help="cell, macro and partition LEFs")
    parser.add_argument("--target-um", type=float, required=True,
                        help="largest distance from a register to the nearest free spare flop")
    parser.add_argument("--list", help="CSV of the spare cells to write")
    plan = parser.add_mutually_exclusive_group(required=True)
    plan.add_argument("--used", type=int, help="spares that the release plans to use at this level")
    plan.add_argument("--used-list", help="the release's CSV of used spares and their constant inputs")
    args = parser.parse_args()
    label = f"spare-cells {args.level}"
    failures = Failures()

    def verdict():
        for reason, details in failures.reasons.items():
            for detail in details[:SHOWN_PER_REASON]:
                print(f"{label}  {reason}: {detail}  FAIL")
            if len(details) > SHOWN_PER_REASON:
                print(f"{label}  {reason}: {len(details) - SHOWN_PER_REASON} more  FAIL")
        print(f"{label}: FAIL ({failures.summary()})" if failures else f"{label}: PASS")
        sys.exit(1 if failures else 0)

    print(f"{label}  DEF {args.def_path}")
    macros = read_lefs(args.lef, failures)
    if not Path(args.def_path).is_file():
        failures.add("missing file", args.def_path)
        verdict()
    design = read_def(args.def_path, failures)
    if design is None:
        verdict()
    components = design["components"]
    units = design["units"]

    unsized = Counter(component.cell for component in components.values()
                      if component.cell not in macros or macros[component.cell].size is None)
    for cell, count in sorted(unsized.items()):
        failures.add("no LEF size", f"{cell}, {count} placed")
    unplaced = [component.name for component in components.values() if component.orientation is None]
    for name in unplaced:
        failures.add("unplaced", name)
    if unsized or unplaced or "unparsed DEF" in failures.reasons:
        verdict()

    clusters = find_spares(args.level, components, failures)
    if not clusters:
        failures.add("no spare", f"no component named spare_{args.level}_c<NN>_<kind>_<n>")
        verdict()
    check_composition(clusters, failures)
    used = spare_states(clusters, macros, design["pins_of_net"], design["net_of_pin"])
    constants = {}
    if args.used_list:
        listed = read_used_list(args.used_list, failures)
        if listed is None:
            verdict()
        check_used_list(listed, clusters, macros, used, failures)
        constants = {name: pins for name, pins in listed.items() if name in used}
    free_flops = check_connections(args.level, clusters, macros, design["pins_of_net"], design["net_of_pin"], used,
                                   constants, failures)

    spares = [component for kinds in clusters.values() for found in kinds.values() for component in found.values()]
    kinds = Counter({kind: 0 for kind in CLUSTER})
    for cluster in clusters.values():
        kinds.update({kind: len(found) for kind, found in cluster.items()})
    area = sum(macros[component.cell].size[0] * macros[component.cell].size[1] for component in spares)
    print(f"{label}  clusters {len(clusters)} (c{min(clusters):02d} to c{max(clusters):02d})")
    print(f"{label}  cells {', '.join(f'{kind} {kinds[kind]}' for kind in CLUSTER)} ({len(spares)} in all)")
    print(f"{label}  spare area {area:.3f} um2")

    used_kinds = defaultdict(list)
    for cluster in clusters.values():
        for kind, found in cluster.items():
            used_kinds[kind] += [component.name for component in found.values() if component.name in used]
    shown = ", ".join(f"{kind} {len(used_kinds[kind])}" for kind in CLUSTER if used_kinds[kind])
    if args.used_list:
        print(f"{label}  used list {args.used_list} ({len(listed)} spares, "
              f"{sum(len(pins) for pins in listed.values())} constant inputs)")
    print(f"{label}  used spares {len(used)} of {len(spares) - kinds[TIE_KIND]}" + (f" ({shown})" if shown else ""))
    for kind in CLUSTER:
        for name in sorted(used_kinds[kind]):
            print(f"{label}  used {kind} {name} drives {used[name]}")
            for pin in sorted(constants.get(name, ())):
                print(f"{label}  constant {TIE_VALUE} on {name} {pin} from {design['net_of_pin'].get((name, pin))}")
    planned = len(listed) if args.used_list else args.used
    if len(used) != planned:
        failures.add("used count", f"{len(used)} spares used, {planned} planned")

    reach = register_reach(components, macros, units, free_flops, args.target_um, failures)
    print(f"{label}  free spare flops {len(free_flops)} of {kinds[FLOP_KIND]}")
    if reach:
        worst, worst_name, mean, count = reach
        print(f"{label}  registers {count}")
        print(f"{label}  largest distance {worst:.2f} um at {worst_name} (target {args.target_um:g} um)")
        print(f"{label}  mean distance {mean:.2f} um")

    if args.list:
        rows = write_list(args.list, args.def_path, args.level, clusters, macros, units, used, constants)
        print(f"{label}  list {args.list} ({rows} cells)")
    verdict()


if __name__ == "__main__":
    main()
