#!/usr/bin/env python3
"""Four-state run of a level's final netlist: no control output may be unknown once reset has acted."""

import argparse
import os
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import cell_models, read_netlists  # noqa: E402

# Minimum assertion and first cleared cycle, from Sharda-RFU interface, section Reset
RESET_CYCLES = 3
KNOWN_FROM = 3
CYCLES_BEFORE = 4
CYCLES_AFTER = 40
FIRST_ACCEPTED = 4
PERIOD_NS = 10

# The one transaction after reset needs no memory, which reset leaves unknown.
# The bank's reads the error index register (address 11), whose response must
# carry the value that reset gives it.
LEVELS = {
    "rfu_top": {"valid": "desc_valid", "outputs": ["result_valid"],
                "transaction": {"desc_data[299:298]": "2'd3"}},
    "rfu_frontend": {"valid": "desc_valid", "outputs": ["slot_valid", "meta_valid"],
                     "transaction": {"desc_data[299:298]": "2'd3"}},
    "rfu_bank": {"valid": "req_valid", "outputs": ["rsp_valid"],
                 "transaction": {"req_op": "4'd9", "req_index": "10'd11"},
                 "response": ("rsp_valid", "rsp_data", "32'd0")},
}


def fail(level, message):
    print(f"x-after-reset {level}: FAIL ({message})")
    sys.exit(1)


def testbench(module, level, path):
    setting = LEVELS[level]
    declarations, connections, randomize = [], [], []
    for port in module.ports:
        high, low = module.widths.get(port, (0, 0))
        size = abs(high - low) + 1
        declarations.append(f"  {'logic' if module.directions.get(port) == 'input' else 'wire'} "
                            f"[{size - 1}:0] {port};")
        connections.append(f".{port}({port})")
        if module.directions.get(port) == "input" and port not in ("clk", "rst_n", "scan_en", setting["valid"]):
            words = ", ".join(["$urandom"] * ((size + 31) // 32))
            randomize.append(f"    {port} = {{{words}}};")
    for name in setting["outputs"] + [setting["valid"], "clk", "rst_n", "scan_en"]:
        if name not in module.ports:
            fail(level, f"{level} has no port {name}")

    checks = []
    for name in setting["outputs"]:
        checks += [
            f"      if ($isunknown({name})) begin",
            f"        if (unknown < 5) $display(\"cycle %0d: {name} is %b\", cycle, {name});",
            "        unknown++;",
            "      end",
            f"      if (|{name}) high++;",
        ]
    response = setting.get("response")
    if response:
        strobe, data, value = response
        if data not in module.ports:
            fail(level, f"{level} has no port {data}")
        checks += [
            f"      if ({strobe} === 1'b1) begin",
            "        responses++;",
            f"        if ({data} !== {value}) begin",
            f"          $display(\"cycle %0d: {data} is %h, expected %h\", cycle, {data}, {value});",
            "          unknown++;",
            "        end",
            "      end",
        ]
    transaction = [f"    {field} = {value};" for field, value in setting["transaction"].items()]
    reset_start = CYCLES_BEFORE
    release = reset_start + RESET_CYCLES
    lines = [
        "`timescale 1ns/1ps",
        "module x_after_reset_tb;",
        *declarations,
        f"  {module.name} dut ({', '.join(connections)});",
        "",
        f"  always #{PERIOD_NS / 2} clk = ~clk;",
        "",
        "  int unknown;",
        "  int high;",
        "  int sampled;",
        "  int responses;",
        "",
        "  task automatic next_inputs();",
        *randomize,
        "  endtask",
        "",
        "  initial begin",
        "    void'($urandom(11));",
        "    clk = 0;",
        "    scan_en = 0;",
        "    rst_n = 1;",
        f"    {setting['valid']} = 0;",
        f"    for (int cycle = 0; cycle < {release + CYCLES_AFTER}; cycle++) begin",
        "      next_inputs();",
        f"      rst_n = !(cycle >= {reset_start} && cycle < {release});",
        f"      {setting['valid']} = cycle < {reset_start} ? 1'($urandom) : cycle == {release + FIRST_ACCEPTED};",
        f"      if (cycle == {release + FIRST_ACCEPTED}) begin",
        *["    " + line for line in transaction],
        "      end",
        f"      #{PERIOD_NS - 2};",
        f"      if (cycle >= {reset_start + KNOWN_FROM}) begin",
        "        sampled++;",
        *checks,
        "      end",
        "      @(posedge clk);",
        "      #1;",
        "    end",
        f"    $display(\"{', '.join(setting['outputs'])}: %0d cycles sampled from cycle f+{KNOWN_FROM}, "
        f"%0d unknown, %0d with a bit high\", sampled, unknown, high);",
        *([f"    $display(\"{response[1]}: %0d responses, each {response[2]}\", responses);"] if response else []),
        f"    if (unknown == 0 && sampled > 0{' && responses == 1' if response else ''})",
        f"      $display(\"x-after-reset {level}: PASS\");",
        "    else",
        f"      $error(\"x-after-reset {level}: FAIL (%0d unknown samples)\", unknown);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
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
    print(f"x-after-reset {args.level}: netlists {' '.join(args.netlist)}")
    try:
        modules = read_netlists(args.netlist[:1])
    except ValueError as error:
        fail(args.level, str(error))
    if args.level not in modules:
        fail(args.level, f"no module {args.level} in {args.netlist[0]}")

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    testbench(modules[args.level], args.level, work / "x_after_reset_tb.sv")
    try:
        cells = cell_models(args.cells, work / "cells_other_vt.v")
    except FileNotFoundError as error:
        fail(args.level, str(error))
    files = ["-v " + path for path in cells] + args.model + args.netlist + [str(work / "x_after_reset_tb.sv")]
    (work / "files.f").write_text("\n".join(files) + "\n")

    log = work / "x_after_reset.log"
    command = args.simulator.split() + ["-f", str(work / "files.f"), "--top", "x_after_reset_tb"]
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
        if line.startswith("cycle ") or "x-after-reset" in line or "sampled" in line:
            print(line)
    if result.returncode != 0 or f"x-after-reset {args.level}: PASS" not in text:
        fail(args.level, f"simulator exit {result.returncode}, see {log}")


if __name__ == "__main__":
    main()
