#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a level's final netlist, traced from the netlist."""

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Flat, cell_models, read_netlists  # noqa: E402

EXTRA_BITS = 128
PERIOD_NS = 10


def fail(level, message):
    print(f"scan-shift {level}: FAIL ({message})")
    sys.exit(1)


def is_buffer(cell):
    return re.match(r"^(BUF|HB\d)", cell) is not None


def is_inverter(cell):
    return cell.startswith("INV")


def is_scan_flop(cell):
    return cell.startswith("SDFH")


SPARE_FLOP = re.compile(r"(?:^|/)spare_(bank|frontend|top)_c(\d\d)_sdff_\d+$")


def tied_spare(flat, index):
    """A spare flop stays off the chains only with D, SI, SE and CLK on its own cluster's tie net."""
    _, name, pins = flat.cells[index]
    match = SPARE_FLOP.search(name)
    if not match:
        return False
    nets = {flat.find(pins[pin]) for pin in ("D", "SI", "SE", "CLK") if pin in pins}
    if len(nets) != 1 or not all(pin in pins for pin in ("D", "SI", "SE", "CLK")):
        return False
    prefix = name[: len(name) - len(match.group(0).lstrip("/"))]
    tie = f"{prefix}spare_{match.group(1)}_c{match.group(2)}_tielo_0"
    ties = getattr(flat, "spare_ties", None)
    if ties is None:
        ties = {other: other_pins for cell, other, other_pins in flat.cells if cell.startswith("TIELO")}
        flat.spare_ties = ties
    return tie in ties and "L" in ties[tie] and flat.find(ties[tie]["L"]) in nets


def next_stops(flat, loads, outputs, net, taken):
    """Scan inputs and scan_out bits reached from a net through buffers and inverters, with their inversion."""
    stops, pending, seen = [], [(flat.find(net), 0)], set()
    while pending:
        root, inversion = pending.pop()
        if root in seen:
            continue
        seen.add(root)
        for bit in outputs.get(root, []):
            stops.append((bit, inversion))
        for index, pin in loads.get(root, []):
            cell, _, pins = flat.cells[index]
            if is_scan_flop(cell) and pin == "SI" and index not in taken:
                stops.append((index, inversion))
            elif (is_buffer(cell) or is_inverter(cell)) and pin == "A" and "Y" in pins:
                pending.append((flat.find(pins["Y"]), inversion ^ is_inverter(cell)))
    return stops


def trace(flat, level):
    top = flat.top
    scan_in = top.bits("scan_in")
    scan_out = top.bits("scan_out")
    if scan_in == ["scan_in"] or len(scan_in) != len(scan_out):
        fail(level, "scan_in and scan_out are not buses of one width")
    outputs = {}
    for bit in scan_out:
        outputs.setdefault(flat.find(bit), []).append(bit)
    loads = flat.loads()
    taken = set()
    chains = []
    broken = []
    for bit in sorted(scan_in, key=lambda name: int(re.search(r"\[(\d+)\]", name).group(1))):
        number = int(re.search(r"\[(\d+)\]", bit).group(1))
        net, length, inversion, end = bit, 0, 0, None
        while net is not None:
            stops = next_stops(flat, loads, outputs, net, taken)
            if len(stops) != 1:
                end = f"{len(stops)} next stops after {length} flops"
                break
            stop, inverted = stops[0]
            inversion ^= inverted
            if isinstance(stop, str):
                end = stop
                break
            taken.add(stop)
            length += 1
            inversion ^= 1
            net = flat.cells[stop][2].get("QN")
            if net is None:
                end = f"scan flop {flat.cells[stop][1]} with no QN net"
        print(f"scan-shift {level}: chain {number} traced from {bit} to {end}, {length} flops, "
              f"{'inverting' if inversion else 'not inverting'}")
        if end != f"scan_out[{number}]":
            broken.append(number)
        chains.append((number, length, inversion))
    if broken:
        fail(level, f"chains {', '.join(map(str, broken))} do not run from scan_in to their own scan_out")
    flops = [index for index, (cell, _, _) in enumerate(flat.cells) if is_scan_flop(cell)]
    off_chain = [index for index in flops if index not in taken]
    spares = [index for index in off_chain if tied_spare(flat, index)]
    missing = [flat.cells[index][1] for index in off_chain if index not in spares]
    if spares:
        print(f"scan-shift {level}: {len(spares)} spare flops off the chains, each tied to its cluster's tie cell")
    if missing:
        fail(level, f"{len(missing)} of {len(flops)} scan flops on no chain, such as {missing[0]}")
    plain = [name for cell, name, _ in flat.cells if re.match(r"^(DFF|DHL|DLL|SDFL|ASYNC)", cell)]
    if plain:
        fail(level, f"{len(plain)} registers are not scan flops, such as {plain[0]}")
    return chains


def testbench(flat, level, chains, path):
    top = flat.top
    width = len(top.bits("scan_in"))
    cycles = max(length for _, length, _ in chains) + EXTRA_BITS
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clk = 0;",
        "  logic scan_en = 1;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
    ]
    connections = [".clk(clk)", ".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for port in top.ports:
        if port in ("clk", "scan_en", "scan_in", "scan_out"):
            continue
        high, low = top.widths.get(port, (0, 0))
        size = abs(high - low) + 1
        if top.directions.get(port) == "input":
            # Functional inputs are held still, since scan_en selects SI in every flop
            value = "1'b1" if port == "rst_n" else f"{size}'d0"
            connections.append(f".{port}({value})")
        else:
            lines.append(f"  wire [{size - 1}:0] unused_{port};")
            connections.append(f".{port}(unused_{port})")
    lines += [
        f"  {top.name} dut ({', '.join(connections)});",
        "",
        f"  always #{PERIOD_NS / 2} clk = ~clk;",
        "",
        f"  localparam int CYCLES = {cycles};",
        f"  int length [{width}];",
        f"  bit inverted [{width}];",
        f"  bit pattern [{width}][CYCLES];",
        f"  int mismatches [{width}];",
        f"  int compared [{width}];",
        "  int failed;",
        "",
        "  initial begin",
    ]
    for number, length, inversion in chains:
        lines.append(f"    length[{number}] = {length}; inverted[{number}] = {inversion};")
    lines += [
        "    void'($urandom(7));",
        f"    for (int chain = 0; chain < {width}; chain++)",
        "      for (int cycle = 0; cycle < CYCLES; cycle++)",
        "        pattern[chain][cycle] = $urandom_range(1);",
        "",
        "    for (int cycle = 0; cycle < CYCLES; cycle++) begin",
        f"      for (int chain = 0; chain < {width}; chain++)",
        "        scan_in[chain] = pattern[chain][cycle];",
        f"      #{PERIOD_NS / 2 - 1};",
        f"      for (int chain = 0; chain < {width}; chain++) begin",
        "        if (cycle >= length[chain]) begin",
        "          compared[chain]++;",
        "          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ inverted[chain])) begin",
        "            if (mismatches[chain] < 3)",
        "              $display(\"chain %0d cycle %0d: scan_out %b, expected %b\", chain, cycle, scan_out[chain],",
        "                       pattern[chain][cycle - length[chain]] ^ inverted[chain]);",
        "            mismatches[chain]++;",
        "          end",
        "        end",
        "      end",
        "      @(posedge clk);",
        "      #1;",
        "    end",
        "",
        f"    for (int chain = 0; chain < {width}; chain++) begin",
        "      $display(\"chain %0d: %0d flops, %s, %0d bits compared, %0d wrong\", chain, length[chain],",
        "               inverted[chain] ? \"inverting\" : \"not inverting\", compared[chain], mismatches[chain]);",
        "      if (mismatches[chain] != 0 || compared[chain] == 0) failed++;",
        "    end",
        f"    if (failed == 0) $display(\"scan-shift {level}: PASS\");",
        f"    else $error(\"scan-shift {level}: FAIL (%0d chains)\", failed);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="final netlist, the level's own first")
    parser.add_argument("--model", action="append", default=[], help="simulation model of a macro")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--work", required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs a file list")
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in args.netlist + args.model:
        if not Path(path).is_file():
            fail(args.level, f"missing {path}")
    print(f"scan-shift {args.level}: netlists {' '.join(args.netlist)}")
    try:
        modules = read_netlists(args.netlist)
    except ValueError as error:
        fail(args.level, str(error))
    if args.level not in modules:
        fail(args.level, f"no module {args.level} in the netlists")
    flat = Flat(modules, args.level)
    chains = trace(flat, args.level)

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    testbench(flat, args.level, chains, work / "scan_shift_tb.sv")
    try:
        cells = cell_models(args.cells, work / "cells_other_vt.v")
    except FileNotFoundError as error:
        fail(args.level, str(error))
    files = ["-v " + path for path in cells] + args.model + args.netlist + [str(work / "scan_shift_tb.sv")]
    (work / "files.f").write_text("\n".join(files) + "\n")

    log = work / "scan_shift.log"
    command = args.simulator.split() + ["-f", str(work / "files.f"), "--top", "scan_shift_tb"]
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=args.timeout,
                                    env=dict(os.environ))
    except subprocess.TimeoutExpired:
        fail(args.level, f"simulation timed out after {args.timeout} s, see {log}")
    except OSError as error:
        fail(args.level, f"simulator did not start: {error}")
    text = log.read_text()
    for line in text.splitlines():
        if line.startswith("chain ") or "scan-shift" in line:
            print(line)
    if result.returncode != 0 or f"scan-shift {args.level}: PASS" not in text:
        fail(args.level, f"simulator exit {result.returncode}, see {log}")


if __name__ == "__main__":
    main()
