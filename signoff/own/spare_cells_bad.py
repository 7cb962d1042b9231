#!/usr/bin/env python3
"""Copies of a DEF with spare cells that the spare cell check must fail, each for its own reason, or pass."""

import argparse
import csv
import os
import re
import subprocess
import sys
from collections import namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(os.path.abspath(__file__)).parent))
from spare_cells import (CLUSTER, FLOP_KIND, LEVELS, REGISTER_PREFIXES, TIE_KIND, TIE_PIN, TIE_VALUE,  # noqa: E402
                         Failures, centre, clock_pins, find_spares, read_def, read_lefs, read_used_list)

CHECK = Path(os.path.abspath(__file__)).parent / "spare_cells.py"

# A case without a reason must pass, and the check must then report exactly its spare as newly used, as (kind,
# name, output net), followed by the pin and tie net of a constant that it keeps. Listed spares are added to the
# plan, and a case with needs_list runs on a used list even when the given DEF is judged by a count.
Case = namedtuple("Case", "label reason change description spare listed needs_list", defaults=((), False))


class Copy:
    """Edits of the DEF's COMPONENTS and NETS sections, made in one pass over each when applied."""

    def __init__(self):
        self.components = set()
        self.connections = set()
        self.additions = []
        self.nets = []

    def remove_component(self, name):
        self.components.add(name)

    def remove_connection(self, instance, pin):
        self.connections.add((instance, pin))

    def add_connection(self, net, instance, pin):
        self.additions.append((net, instance, pin))

    def add_net(self, net, pins):
        self.nets.append((net, pins))

    def move_connection(self, net, instance, pin, net_of_pin):
        if (instance, pin) in net_of_pin:
            self.remove_connection(instance, pin)
        self.add_connection(net, instance, pin)

    def remove_cell(self, component, net_of_pin):
        self.remove_component(component.name)
        for instance, pin in net_of_pin:
            if instance == component.name:
                self.remove_connection(instance, pin)

    def apply(self, text):
        text = self.section(text, "COMPONENTS", -len(self.components), [(
            r"^[ \t]*- (?:" + "|".join(re.escape(name) for name in self.components) + r")\s[^;]*\s;[ \t]*\n",
            "", len(self.components))] if self.components else [])
        edits = []
        if self.connections:
            edits.append((r"\(\s+(?:" + "|".join(rf"{re.escape(instance)}\s+{re.escape(pin)}"
                                                for instance, pin in self.connections) + r")\s+\)[ \t]*",
                          "", len(self.connections)))
        for net, instance, pin in self.additions:
            edits.append((rf"^([ \t]*- {re.escape(net)})(\s)", rf"\1 ( {instance} {pin} )\2", 1))
        added = "".join(f"    - {net} " + " ".join(f"( {instance} {pin} )" for instance, pin in pins)
                        + " + USE SIGNAL ;\n" for net, pins in self.nets)
        return self.section(text, "NETS", len(self.nets), edits, added)

    @staticmethod
    def section(text, keyword, change, edits, added=""):
        header = re.search(rf"^\s*{keyword}\s+(\d+)\s*;", text, flags=re.M)
        end = re.compile(rf"^\s*END\s+{keyword}\b", flags=re.M).search(text, header.end())
        body = text[header.end():end.start()]
        for pattern, replacement, expected in edits:
            body, count = re.subn(pattern, replacement, body, count=expected, flags=re.M)
            if count != expected:
                raise ValueError(f"{count} of {expected} edits made in {keyword}")
        declared = int(header.group(1)) + change
        return (text[:header.start(1)] + str(declared) + text[header.end(1):header.end()] + body + added
                + text[end.start():])


def cases(level, design, macros):
    clusters = find_spares(level, design["components"], Failures())
    if not clusters:
        raise ValueError(f"the DEF has no spare cells of level {level}")
    net_of_pin = design["net_of_pin"]
    pins_of_net = design["pins_of_net"]
    first = clusters[min(clusters)]
    prefix = f"spare_{level}_c{min(clusters):02d}"
    tie = first[TIE_KIND][0]
    tie_net = net_of_pin[(tie.name, TIE_PIN)]

    tied = sorted((component.name, pin) for kind, found in first.items() if kind != TIE_KIND
                  for component in found.values() for pin, direction in macros[component.cell].directions.items()
                  if direction == "INPUT" and net_of_pin.get((component.name, pin)) == tie_net)
    if not tied:
        raise ValueError(f"no spare input is on {tie_net}")

    inverter = first["inv"][0]
    output = next(pin for pin, direction in macros[inverter.cell].directions.items() if direction == "OUTPUT")
    registers = sorted(component.name for component in design["components"].values()
                       if component.cell.startswith(REGISTER_PREFIXES) and not component.name.startswith("spare_"))
    target = next(name for name in registers if (name, "D") in net_of_pin)
    functional = net_of_pin[(target, "D")]
    other = next(net_of_pin[(name, "D")] for name in registers
                 if net_of_pin.get((name, "D")) not in (None, functional))

    def pins(component, wanted):
        return sorted(pin for pin, direction in macros[component.cell].directions.items() if direction == wanted)

    def join_output(copy):
        if (inverter.name, output) in net_of_pin:
            copy.remove_connection(inverter.name, output)
        copy.add_connection(functional, inverter.name, output)

    def drop_tie(copy):
        copy.remove_component(tie.name)
        copy.remove_connection(tie.name, TIE_PIN)

    middle = (design["die"][0] + design["die"][2]) / 2 / design["units"]
    west_flops = [component for found in clusters.values() for component in found.get(FLOP_KIND, {}).values()
                  if centre(component, macros[component.cell], design["units"])[0] < middle]
    if not west_flops or len(west_flops) == sum(len(found.get(FLOP_KIND, {})) for found in clusters.values()):
        raise ValueError("the spare flops do not lie in both halves of the die")

    def drop_west_flops(copy):
        for component in west_flops:
            copy.remove_cell(component, net_of_pin)

    kind, (_, count) = next((kind, entry) for kind, entry in CLUSTER.items() if kind not in (TIE_KIND, FLOP_KIND))
    missing = first[kind][count - 1]

    # A spare put in front of the register's D pin, on a net of its own
    def insert(copy, component, sources, new_net, inputs=None):
        for pin, net in zip(inputs or pins(component, "INPUT"), sources):
            copy.move_connection(net, component.name, pin, net_of_pin)
        copy.remove_connection(target, "D")
        copy.add_net(new_net, [(component.name, pins(component, "OUTPUT")[0]), (target, "D")])

    gate = first["aoi21"][0]
    gate_inputs = pins(gate, "INPUT")
    gate_net = f"{gate.name}_{pins(gate, 'OUTPUT')[0]}"
    buffer = first["buf"][0]
    buffer_net = f"{buffer.name}_{pins(buffer, 'OUTPUT')[0]}"

    # A NOR2 with B held low is an inverter
    nor = first["nor2"][0]
    nor_inputs = pins(nor, "INPUT")
    nor_net = f"{nor.name}_{pins(nor, 'OUTPUT')[0]}"
    if {gate_net, buffer_net, nor_net} & set(pins_of_net):
        raise ValueError(f"the DEF already has a net {gate_net}, {buffer_net} or {nor_net}")

    def insert_nor(copy):
        insert(copy, nor, [functional], nor_net)

    nor_description = (f"{nor.name} drives {target} D on {nor_net}, {nor_inputs[0]} moved to {functional}, "
                       f"{nor_inputs[-1]} left on {tie_net}")

    # A spare flop whose clock stays on the tie net, listed as a constant with the other held inputs
    flop = first[FLOP_KIND][0]
    flop_clocks = sorted(clock_pins(macros[flop.cell]))
    flop_held = sorted(pin for pin in pins(flop, "INPUT") if pin != "D")
    flop_net = f"{flop.name}_{pins(flop, 'OUTPUT')[0]}"
    if not flop_clocks or "D" not in pins(flop, "INPUT"):
        raise ValueError(f"{flop.cell} has no clock pin or no D pin")
    if flop_net in pins_of_net:
        raise ValueError(f"the DEF already has a net {flop_net}")

    return [
        Case("(a) input off its tie net", "floating input", lambda copy: copy.remove_connection(*tied[0]),
             f"{tied[0][0]} {tied[0][1]} taken off {tie_net}", None),
        Case("(b) output on a functional net", "used spare on tie net", join_output,
             f"{inverter.name} {output} joined to {functional}, its input left on {tie_net}", None),
        Case("(c) tie cell removed", "tie cell", drop_tie, f"{tie.name} removed", None),
        Case("(d) spare flops of the west half removed", "distance", drop_west_flops,
             f"{len(west_flops)} spare flops west of x = {middle:.2f} um removed", None),
        Case("(e) cluster short of one cell", "composition", lambda copy: copy.remove_cell(missing, net_of_pin),
             f"{missing.name} removed from {prefix}", None),
        Case("(f) used spare with one input tied", "used spare on tie net",
             lambda copy: insert(copy, gate, ([functional, other] * len(gate_inputs))[:len(gate_inputs) - 1],
                                 gate_net),
             f"{gate.name} drives {target} D on {gate_net}, {' and '.join(gate_inputs[:-1])} moved to {functional} "
             f"and {other}, {gate_inputs[-1]} left on {tie_net}", None),
        Case("(g) spare buffer used", None, lambda copy: insert(copy, buffer, [functional], buffer_net),
             f"{buffer.name} put in front of {target} D, from {functional} to {buffer_net}",
             ("buf", buffer.name, buffer_net), [(buffer.name, [])]),
        Case("(i) tied input not listed as a constant", "used spare on tie net", insert_nor,
             f"{nor_description}, listed with no constant", None, [(nor.name, [])], True),
        Case("(j) tied input listed as a constant", None, insert_nor,
             f"{nor_description}, listed with {nor_inputs[-1]} constant",
             ("nor2", nor.name, nor_net, nor_inputs[-1], tie_net), [(nor.name, [nor_inputs[-1]])], True),
        Case("(k) used flop with its clock listed as a constant", "constant clock pin",
             lambda copy: insert(copy, flop, [functional], flop_net, ["D"]),
             f"{flop.name} drives {target} D on {flop_net}, D moved to {functional}, {' '.join(flop_held)} "
             f"left on {tie_net} and listed as constants", None, [(flop.name, flop_held)], True),
    ]


def write_used_list(path, rows):
    lines = ["# used spares of a copy made by spare_cells_bad.py", "spare,constant_inputs"]
    lines += [f"{name},{' '.join(pins)}" for name, pins in rows]
    path.write_text("\n".join(lines) + "\n")
    return ["--used-list", str(path)]


def run_check(path, args, plan, listing=None):
    command = [sys.executable, str(CHECK), str(path), "--level", args.level, "--target-um", str(args.target_um)]
    command += plan
    for lef in args.lef:
        command += ["--lef", lef]
    if listing:
        command += ["--list", str(listing)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    verdict = lines[-1] if lines else f"no output, exit {result.returncode}: {result.stderr.strip()[-200:]}"
    return result.returncode, verdict, lines


def in_list(listing, state):
    """(name, output net) of each row that the list marks with the given state."""
    if not listing.is_file():
        return None
    rows = csv.DictReader(line for line in listing.read_text().splitlines() if not line.startswith("#"))
    return [(row["name"], row["output_net"]) for row in rows if row.get("state") == state]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF", help="a DEF that the spare cell check passes")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target-um", type=float, required=True)
    planned = parser.add_mutually_exclusive_group(required=True)
    planned.add_argument("--used", type=int, help="spares used in the given DEF")
    planned.add_argument("--used-list", help="the release's list of the spares used in the given DEF")
    parser.add_argument("--work", required=True, help="folder for the copies")
    args = parser.parse_args()
    label = f"spare-cells-bad {args.level}"
    failed = []

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    given = work / "given.csv"
    given.unlink(missing_ok=True)
    given_plan = ["--used-list", args.used_list] if args.used_list else ["--used", str(args.used)]
    code, verdict, _ = run_check(args.def_path, args, given_plan, given)
    good = code == 0 and verdict.endswith(": PASS")
    before = set(in_list(given, "used") or [])
    print(f"{label}  good DEF {args.def_path}")
    print(f"{label}    {verdict}  {'PASS' if good else 'FAIL'}")
    if not good:
        failed.append("good DEF")

    # Used spares of the given DEF, which the copies' lists start from
    if args.used_list:
        listed = read_used_list(args.used_list, Failures()) or {}
        base = [(name, sorted(pins)) for name, pins in listed.items()]
    else:
        base = [(name, []) for name, _ in sorted(before)]

    def plan_for(path, case):
        if args.used_list or case.needs_list:
            return write_used_list(path.with_suffix(".used.csv"), base + list(case.listed))
        return ["--used", str(args.used + len(case.listed))]

    # The same DEF against a plan that uses one more spare
    if args.used_list:
        free = next(iter(in_list(given, "free") or []), (None, None))[0]
        reason = "listed spare free"
        description = f"the given DEF against its list with {free} added"
        plan = write_used_list(work / "given_h.used.csv", base + [(free, [])]) if free else None
    else:
        reason = "used count"
        description = f"the given DEF against {args.used + 1} planned spares"
        plan = ["--used", str(args.used + 1)]
    print(f"{label}  (h) {description}")
    if plan is None:
        verdict = f"no free spare in {given}"
        caught = False
    else:
        code, verdict, _ = run_check(args.def_path, args, plan)
        caught = code == 1 and re.search(rf": FAIL \(.*\b{re.escape(reason)} \d+", verdict) is not None
    print(f"{label}    {verdict}  {'PASS' if caught else 'FAIL'} (expected FAIL for {reason})")
    if not caught:
        failed.append("(h)")

    try:
        failures = Failures()
        macros = read_lefs(args.lef, failures)
        design = read_def(args.def_path, failures)
        if failures or design is None:
            raise ValueError(f"cannot read the inputs ({failures.summary()})")
        plans = cases(args.level, design, macros)
        text = Path(args.def_path).read_text()
    except (ValueError, KeyError, StopIteration) as error:
        print(f"{label}: FAIL (no bad copies made: {error!r})")
        sys.exit(1)

    for case in plans:
        name = case.label
        copy = Copy()
        path = work / f"{Path(args.def_path).stem}_{'bad' if case.reason else 'good'}_{name[1]}.def"
        try:
            case.change(copy)
            path.write_text(copy.apply(text))
        except ValueError as error:
            print(f"{label}  {name}: cannot make the copy ({error})  FAIL")
            failed.append(name[:3])
            continue
        print(f"{label}  {name}: {case.description}")
        if case.reason:
            code, verdict, _ = run_check(path, args, plan_for(path, case))
            caught = code == 1 and re.search(rf": FAIL \(.*\b{re.escape(case.reason)} \d+", verdict) is not None
            print(f"{label}    {verdict}  {'PASS' if caught else 'FAIL'} (expected FAIL for {case.reason})")
            if not caught:
                failed.append(name[:3])
            continue

        # A good copy must pass with its spare reported and listed as used, and its constant reported
        kind, spare_name, output_net, *constant = case.spare
        listing = path.with_suffix(".csv")
        listing.unlink(missing_ok=True)
        code, verdict, lines = run_check(path, args, plan_for(path, case), listing)
        reported = any(line.endswith(f"  used {kind} {spare_name} drives {output_net}") for line in lines)
        if constant:
            pin, tie_net = constant
            reported &= any(line.endswith(f"  constant {TIE_VALUE} on {spare_name} {pin} from {tie_net}")
                            for line in lines)
        listed = [row for row in in_list(listing, "used") or [] if row not in before] == [(spare_name, output_net)]
        accepted = code == 0 and verdict.endswith(": PASS") and reported and listed
        print(f"{label}    {verdict}  {'PASS' if accepted else 'FAIL'} (expected PASS with {spare_name} used"
              + ("" if reported else ", not reported") + ("" if listed else ", not listed") + ")")
        if not accepted:
            failed.append(name[:3])

    print(f"{label}: FAIL ({', '.join(failed)})" if failed else f"{label}: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
