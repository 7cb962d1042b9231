#!/usr/bin/env python3
"""Copies of a gated netlist that the SRAM clock gate check must fail, each for its own reason."""

import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import namedtuple
from pathlib import Path

sys.path.insert(0, str(Path(os.path.abspath(__file__)).parent))
from netlist import Flat, read_netlists  # noqa: E402
from sram_gates import GATE_CELL, LEVELS, TIE_CELL, Netlist, split_buses, sram_clock_pins, top_module  # noqa: E402

CHECK = Path(os.path.abspath(__file__)).parent / "sram_gates.py"
BUFFER = "INVx2_ASAP7_75t_R"
BUFFER_NAME = "sram_gates_bad_inverter"
BUFFER_NET = "sram_gates_bad_inverted"

Case = namedtuple("Case", "label reason description edits")


def skip_to(text, position, closing):
    """Position just past the bracket that closes at depth zero, passing over escaped names."""
    depth = 1
    while position < len(text):
        char = text[position]
        if char == "\\":
            while position < len(text) and not text[position].isspace():
                position += 1
            continue
        if char == "(":
            depth += 1
        elif char == closing:
            depth -= 1
            if depth == 0:
                return position + 1
        position += 1
    raise ValueError("unbalanced parentheses")


def instance_span(text, cell, name):
    """Start and end of the text between an instance's outer parentheses."""
    escaped = re.escape(name)
    match = re.search(rf"^[ \t]*{re.escape(cell)}\s+(?:\\{escaped}\s|{escaped}\s*(?=\())\s*\(", text, flags=re.M)
    if match is None:
        raise ValueError(f"no instance {cell} {name} in the text")
    return match.end(), skip_to(text, match.end(), ")") - 1


def connection_span(text, cell, name, pin):
    start, end = instance_span(text, cell, name)
    match = re.compile(rf"\.\s*{re.escape(pin)}\s*\(").search(text, start, end)
    if match is None:
        raise ValueError(f"{name} has no connection of pin {pin}")
    return match.end(), skip_to(text, match.end(), ")") - 1


def expression(text, cell, name, pin):
    """A connection's text, trimmed. An escaped name keeps the space that ends it."""
    start, end = connection_span(text, cell, name, pin)
    trimmed = text[start:end].strip()
    return trimmed + " " if trimmed.startswith("\\") else trimmed


def connect(text, cell, name, pin, new):
    start, end = connection_span(text, cell, name, pin)
    return text[:start] + new + text[end:]


def add_buffer(text, top, source):
    """An inverter from source to a new net, the net declared right after the module header."""
    header = re.search(rf"\bmodule\s+{re.escape(top)}\b[^;]*;", text)
    ending = text.index("endmodule", header.end())
    body = f"  {BUFFER} {BUFFER_NAME} (\n    .A({source}),\n    .Y({BUFFER_NET})\n  );\n"
    text = text[:ending] + body + text[ending:]
    return text[:header.end()] + f"\n  wire {BUFFER_NET};" + text[header.end():]


def cases(path, level):
    """The bad copies, each as a list of edits of the netlist text."""
    modules = read_netlists([path])
    top = top_module(modules, level)
    if top is None:
        raise ValueError("no top module")
    split_buses(modules)
    netlist = Netlist(Flat(modules, top))
    cells = netlist.cells
    if BUFFER_NAME in {instance for _, instance, _ in cells} or BUFFER_NET in netlist.pins:
        raise ValueError(f"the netlist already has {BUFFER_NAME} or {BUFFER_NET}")

    # SRAM clock pins with a gate of their own, directly or through clock buffers
    pairs = []
    for index, (cell, instance, _) in enumerate(cells):
        for pin in sram_clock_pins(cell) or ():
            net = netlist.net(index, pin)
            if net is None:
                continue
            source = netlist.source(net)
            gates = [driver for driver in source.drivers if driver[0] is not None
                     and GATE_CELL.match(cells[driver[0]][0]) and driver[1] == "GCLK"]
            if len(gates) == 1 and not source.inverted and not netlist.ports.get(net):
                pairs.append((cells[gates[0][0]][:2], (cell, instance), pin))
    pairs.sort(key=lambda pair: (pair[1][1], pair[2]))
    if len(pairs) < 2:
        raise ValueError(f"{len(pairs)} SRAM clock pins with a gate of their own, two needed")
    if any("/" in pair[0][1] or "/" in pair[1][1] for pair in pairs[:2]):
        raise ValueError("the gates lie inside the hierarchy, and only a flat netlist is edited")
    (gate_cell, gate), (sram_cell, sram), pin = pairs[0]
    (_, other_gate), (other_cell, other_sram), other_pin = pairs[1]
    text = Path(path).read_text()
    clock = expression(text, gate_cell, gate, "CLK")
    gated = expression(text, sram_cell, sram, pin)

    # A tie-high cell's net keeps the gate open, else a tie-low net or a constant
    ties = sorted((not cell.startswith("TIEHI"), instance, cell) for cell, instance, _ in cells
                  if TIE_CELL.match(cell) and "/" not in instance)
    if ties:
        _, tie, tie_cell = ties[0]
        constant = expression(text, tie_cell, tie, "H" if tie_cell.startswith("TIEHI") else "L")
        constant_name = f"the net of {tie}"
    else:
        constant = constant_name = "1'b1"

    return text, [
        Case("(a) SRAM clock pin ungated", "ungated", f"{sram} {pin} moved onto {clock.strip()}, the CLK net of {gate}",
             [lambda text: connect(text, sram_cell, sram, pin, clock)]),
        Case("(b) gated clock on two SRAM clock pins", "other pin on gated net",
             f"{other_sram} {other_pin} moved from {other_gate} onto {gated.strip()}, the gated clock of {sram} {pin}",
             [lambda text: connect(text, other_cell, other_sram, other_pin, gated)]),
        Case("(c) inverter behind the gate", "inverted gate",
             f"{BUFFER_NAME} ({BUFFER}) put between the gated clock of {gate} and {sram} {pin}",
             [lambda text: connect(text, sram_cell, sram, pin, BUFFER_NET),
              lambda text: add_buffer(text, top, gated)]),
        Case("(d) enable tied", "enable constant", f"{gate} ENA moved onto {constant_name} ({constant.strip()})",
             [lambda text: connect(text, gate_cell, gate, "ENA", constant)]),
    ]


def run_check(path, args):
    command = [sys.executable, str(CHECK), str(path), "--level", args.level, "--expect", str(args.expect),
               "--max-distance-um", str(args.max_distance_um)]
    if args.def_path:
        command += ["--def", args.def_path]
    for lef in args.lef:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.strip().splitlines()
    verdict = lines[-1] if lines else f"no output, exit {result.returncode}: {result.stderr.strip()[-200:]}"
    return result.returncode, verdict


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", metavar="NETLIST", help="a netlist that the SRAM clock gate check passes")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--expect", type=int, required=True)
    parser.add_argument("--def", dest="def_path", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--max-distance-um", type=float, default=10.0)
    parser.add_argument("--work", required=True, help="folder for the copies")
    args = parser.parse_args()
    label = f"sram-gates-bad {args.level}"
    failed = []

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    stem = Path(args.netlist).stem

    # Unchanged copy
    control = work / f"{stem}_control.v"
    try:
        shutil.copyfile(args.netlist, control)
        code, verdict = run_check(control, args)
    except OSError as error:
        code, verdict = 1, f"cannot copy the netlist ({error})"
    good = code == 0 and verdict.endswith(": PASS")
    print(f"{label}  control: unchanged copy of {args.netlist}")
    print(f"{label}    {verdict}  {'PASS' if good else 'FAIL'} (expected PASS)")
    if not good:
        failed.append("control")

    try:
        text, plans = cases(args.netlist, args.level)
    except (OSError, UnicodeDecodeError, ValueError, KeyError) as error:
        print(f"sram-gates-bad: FAIL ({', '.join(failed + [f'no bad copies made: {error}'])})")
        sys.exit(1)

    for case in plans:
        path = work / f"{stem}_bad_{case.label[1]}.v"
        try:
            copy = text
            for edit in case.edits:
                copy = edit(copy)
            path.write_text(copy)
        except ValueError as error:
            print(f"{label}  {case.label}: cannot make the copy ({error})  FAIL")
            failed.append(case.label[:3])
            continue
        print(f"{label}  {case.label}: {case.description}")
        code, verdict = run_check(path, args)
        caught = code == 1 and re.search(rf": FAIL \(.*\b{re.escape(case.reason)} \d+", verdict) is not None
        print(f"{label}    {verdict}  {'PASS' if caught else 'FAIL'} (expected FAIL for {case.reason})")
        if not caught:
            failed.append(case.label[:3])

    print(f"sram-gates-bad: FAIL ({', '.join(failed)})" if failed else "sram-gates-bad: PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
