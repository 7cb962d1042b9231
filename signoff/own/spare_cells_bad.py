#!/usr/bin/env python3
"""Bad copies of a DEF with spare cells, each of which the spare cell check must fail for its own reason."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(os.path.abspath(__file__)).parent))
from spare_cells import (CLUSTER, FLOP_KIND, LEVELS, REGISTER_PREFIXES, TIE_KIND, TIE_PIN,  # noqa: E402
                         Failures, centre, find_spares, read_def, read_lefs)

CHECK = Path(os.path.abspath(__file__)).parent / "spare_cells.py"


class Copy:
    """Edits of the DEF's COMPONENTS and NETS sections, made in one pass over each when applied."""

    def __init__(self):
        self.components = set()
        self.connections = set()
        self.additions = []

    def remove_component(self, name):
        self.components.add(name)

    def remove_connection(self, instance, pin):
        self.connections.add((instance, pin))

    def add_connection(self, net, instance, pin):
        self.additions.append((net, instance, pin))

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
        return self.section(text, "NETS", 0, edits)

    @staticmethod
    def section(text, keyword, change, edits):
        header = re.search(rf"^\s*{keyword}\s+(\d+)\s*;", text, flags=re.M)
        end = re.compile(rf"^\s*END\s+{keyword}\b", flags=re.M).search(text, header.end())
        body = text[header.end():end.start()]
        for pattern, replacement, expected in edits:
            body, count = re.subn(pattern, replacement, body, count=expected, flags=re.M)
            if count != expected:
                raise ValueError(f"{count} of {expected} edits made in {keyword}")
        declared = int(header.group(1)) + change
        return text[:header.start(1)] + str(declared) + text[header.end(1):header.end()] + body + text[end.start():]


def cases(level, design, macros):
    """Each case as (label, expected reason, edit of a Copy, description)."""
    clusters = find_spares(level, design["components"], Failures())
    if not clusters:
        raise ValueError(f"the DEF has no spare cells of level {level}")
    net_of_pin = design["net_of_pin"]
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
    functional = next(net_of_pin[(name, "D")] for name in registers if (name, "D") in net_of_pin)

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

    return [
        ("(a) input off its tie net", "floating input", lambda copy: copy.remove_connection(*tied[0]),
         f"{tied[0][0]} {tied[0][1]} taken off {tie_net}"),
        ("(b) output on a functional net", "driving output", join_output,
         f"{inverter.name} {output} joined to {functional}"),
        ("(c) tie cell removed", "tie cell", drop_tie, f"{tie.name} removed"),
        ("(d) spare flops of the west half removed", "distance", drop_west_flops,
         f"{len(west_flops)} spare flops west of x = {middle:.2f} um removed"),
        ("(e) cluster short of one cell", "composition", lambda copy: copy.remove_cell(missing, net_of_pin),
         f"{missing.name} removed from {prefix}"),
    ]


def run_check(path, args):
    command = [sys.executable, str(CHECK), str(path), "--level", args.level, "--target-um", str(args.target_um)]
    for lef in args.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    return result.returncode, lines[-1] if lines else f"no output, exit {result.returncode}: {result.stderr.strip()[-200:]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_path", metavar="DEF", help="a DEF that the spare cell check passes")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--target-um", type=float, required=True)
    parser.add_argument("--work", required=True, help="folder for the bad copies")
    args = parser.parse_args()
    label = f"spare-cells-bad {args.level}"
    failed = []

    code, verdict = run_check(args.def_path, args)
    good = code == 0 and verdict.endswith(": PASS")
    print(f"{label}  good DEF {args.def_path}")
    print(f"{label}    {verdict}  {'PASS' if good else 'FAIL'}")
    if not good:
        failed.append("good DEF")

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

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for name, reason, change, description in plans:
        copy = Copy()
        path = work / f"{Path(args.def_path).stem}_bad_{name[1]}.def"
        try:
            change(copy)
            path.write_text(copy.apply(text))
        except ValueError as error:
            print(f"{label}  {name}: cannot make the copy ({error})  FAIL")
            failed.append(name[:3])
            continue
        code, verdict = run_check(path, args)
        caught = code == 1 and re.search(rf": FAIL \(.*\b{re.escape(reason)} \d+", verdict) is not None
        print(f"{label}  {name}: {description}")
        print(f"{label}    {verdict}  {'PASS' if caught else 'FAIL'} (expected FAIL for {reason})")
        if not caught:
            failed.append(name[:3])

    print(f"{label}: FAIL ({', '.join(failed)})" if failed else f"{label}: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
