#!/usr/bin/env python3
"""Gather the hand-off views of every level into one folder, with a manifest."""

import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

LEVELS = ["rfu_bank", "rfu_frontend", "rfu_top"]
PARTITIONS = ["rfu_bank", "rfu_frontend"]
MODES = ["func", "shift"]
FLAT_SESSIONS = [(mode, corner) for mode in MODES for corner in ("slow", "fast")]

# Release 1.1 is release 1.0 with the bank changed by ECO error_index. The top
# keeps its 1.0 netlist, wiring and SPEF, and only its merged GDS is new.
# Release 1.2 adds spare cells to every level, and hands off their lists.
# Release 1.3 wires some of the bank's spares in metal only, and its lists say
# which spares are used. Release 1.4 is the 1.1 GHz grade, every level laid
# out again in a folder of its own, with free spares and its own constraints.
ECO = "build/eco/error_index"
SPARE = "build/eco/spare_cells"
SOURCE = "build/eco/error_source"
GRADE = "build/grade_1100mhz"
RELEASES = {
    "1.0": {
        "runs": {"rfu_bank": "rfu_bank", "rfu_frontend": "rfu_frontend", "rfu_top": "rfu_top"},
        "variants": {"rfu_bank": "base", "rfu_frontend": "base", "rfu_top": "base"},
        "gds": "build/rfu_top/pnr/results/asap7/rfu_top/base/6_final.gds",
        "views": {"rfu_bank": "build/rfu_bank/views", "rfu_frontend": "build/rfu_frontend/views",
                  "rfu_top": "build/rfu_top/views"},
        "typical": {"rfu_bank": "build/rfu_top/views/rfu_bank_typical.lib",
                    "rfu_frontend": "build/rfu_top/views/rfu_frontend_typical.lib"},
    },
    "1.1": {
        "runs": {"rfu_bank": "rfu_bank_error_index", "rfu_frontend": "rfu_frontend", "rfu_top": "rfu_top_error_index"},
        "variants": {"rfu_bank": "error_index", "rfu_frontend": "base", "rfu_top": "base"},
        "gds": f"{ECO}/rfu_top/6_final.gds",
        "views": {"rfu_bank": f"{ECO}/rfu_bank/views", "rfu_frontend": "build/rfu_frontend/views",
                  "rfu_top": f"{ECO}/rfu_top/views"},
        "typical": {"rfu_bank": f"{ECO}/rfu_top/views/rfu_bank_typical.lib",
                    "rfu_frontend": "build/rfu_top/views/rfu_frontend_typical.lib"},
    },
    "1.2": {
        "runs": {"rfu_bank": "rfu_bank_spare_cells", "rfu_frontend": "rfu_frontend_spare_cells",
                 "rfu_top": "rfu_top_spare_cells"},
        "variants": {"rfu_bank": "spare_cells", "rfu_frontend": "spare_cells", "rfu_top": "spare_cells"},
        "gds": "build/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.gds",
        "views": {"rfu_bank": f"{SPARE}/rfu_bank/views", "rfu_frontend": f"{SPARE}/rfu_frontend/views",
                  "rfu_top": f"{SPARE}/rfu_top/views"},
        "typical": {"rfu_bank": f"{SPARE}/rfu_bank/views/rfu_bank_typical.lib",
                    "rfu_frontend": f"{SPARE}/rfu_frontend/views/rfu_frontend_typical.lib"},
        "spares": True,
    },
    "1.3": {
        "runs": {"rfu_bank": "rfu_bank_error_source", "rfu_frontend": "rfu_frontend_spare_cells",
                 "rfu_top": "rfu_top_error_source"},
        "variants": {"rfu_bank": "error_source", "rfu_frontend": "spare_cells", "rfu_top": "error_source"},
        "gds": "build/rfu_top/pnr/results/asap7/rfu_top/error_source/6_final.gds",
        "views": {"rfu_bank": f"{SOURCE}/rfu_bank/views", "rfu_frontend": f"{SPARE}/rfu_frontend/views",
                  "rfu_top": f"{SOURCE}/rfu_top/views"},
        "typical": {"rfu_bank": f"{SOURCE}/rfu_bank/views/rfu_bank_typical.lib",
                    "rfu_frontend": f"{SPARE}/rfu_frontend/views/rfu_frontend_typical.lib"},
        "spares": True,
    },
    "1.4": {
        "runs": {"rfu_bank": "rfu_bank_1100mhz", "rfu_frontend": "rfu_frontend_1100mhz", "rfu_top": "rfu_top_1100mhz"},
        "variants": {"rfu_bank": "spare_cells", "rfu_frontend": "spare_cells", "rfu_top": "spare_cells"},
        "layouts": GRADE,
        "gds": f"{GRADE}/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.gds",
        "views": {"rfu_bank": f"{GRADE}/eco/spare_cells/rfu_bank/views",
                  "rfu_frontend": f"{GRADE}/eco/spare_cells/rfu_frontend/views",
                  "rfu_top": f"{GRADE}/eco/spare_cells/rfu_top/views"},
        "typical": {"rfu_bank": f"{GRADE}/eco/spare_cells/rfu_bank/views/rfu_bank_typical.lib",
                    "rfu_frontend": f"{GRADE}/eco/spare_cells/rfu_frontend/views/rfu_frontend_typical.lib"},
        "spares": True,
        "sdc_suffix": "_1100mhz",
    },
}

# Releases 1.5 and 1.6 have two parts each, laid out again from the SRAM
# gating copy in folders of their own: the 1.0 GHz part (1.5, 1.6) and the
# 1.1 GHz grade (1.5-1100mhz, 1.6-1100mhz). The grade's part of 1.5 keeps the
# grade's constraints, and both parts of 1.6 have their own. From release 1.6
# on, the scan chains are ordered after the clock tree, so the hand-off also
# lists each level's chains.
PARTS = (
    ("1.5", "sram_gating", "_sram_gating", False),
    ("1.5-1100mhz", "1100mhz_sram_gating", "_1100mhz", False),
    ("1.6", "hold_recovery", "_hold_recovery", True),
    ("1.6-1100mhz", "1100mhz_hold_recovery", "_1100mhz_hold_recovery", True),
)
for name, part, suffix, scan in PARTS:
    home = f"build/part_{part}"
    RELEASES[name] = {
        "runs": {level: f"{level}_{part}" for level in LEVELS},
        "variants": {level: "spare_cells" for level in LEVELS},
        "layouts": home,
        "gds": f"{home}/rfu_top/pnr/results/asap7/rfu_top/spare_cells/6_final.gds",
        "views": {level: f"{home}/eco/spare_cells/{level}/views" for level in LEVELS},
        "typical": {level: f"{home}/eco/spare_cells/{level}/views/{level}_typical.lib" for level in PARTITIONS},
        "spares": True,
        "sdc_suffix": suffix,
        "scan": scan,
    }


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_state(root, run, level, layouts="build"):
    """Whether the level's whole sign-off run extracted the layout that is here now.

    The run's report must name the DEF and GDS of its configuration, and they
    and every other input in the level's layout folder (such as the database
    that an ECO starts from) must be unchanged.
    """
    folder = root / "build" / "signoff" / run
    for name in ("layout/final.v", "parasitics/SS.spef", "parasitics/FF.spef", "report.json"):
        if not (folder / name).is_file():
            return False, f"{folder / name} is missing", ""
    report = json.loads((folder / "report.json").read_text())
    verdict = report.get("verdict", "")
    files = tomllib.loads((root / "signoff" / f"{run}.toml").read_text()).get("files", {})
    inputs = report.get("inputs", {})
    for key in ("def", "gds"):
        if files.get(key) not in inputs:
            return False, f"the report of {run} does not name its {key.upper()} ({files.get(key)})", verdict
    layout = {name: digest for name, digest in inputs.items()
              if name in (files["def"], files["gds"]) or name.startswith(f"{layouts}/{level}/pnr/")}
    for name, digest in layout.items():
        path = root / name
        if not path.is_file():
            return False, f"{name}, read by sign-off run {run}, is missing", verdict
        if sha256(path) != digest:
            return False, f"{name} changed after sign-off run {run}", verdict
    return True, "", verdict


def parasitics_source(root, release):
    """Sign-off's extraction when it is current for every level, else the layout flow's."""
    verdicts = {}
    for level in LEVELS:
        run = RELEASES[release]["runs"][level]
        current, reason, verdicts[level] = signoff_state(root, run, level, RELEASES[release].get("layouts", "build"))
        if not current:
            print(f"handoff: release {release} takes the parasitics of the layout flow, since for {level} {reason}",
                  file=sys.stderr)
            return "flow", {}
    print(f"handoff: release {release} takes the parasitics of its sign-off runs", file=sys.stderr)
    return "signoff", verdicts


def relative(root, path):
    path = Path(os.path.abspath(path))
    return str(path.relative_to(root)) if path.is_relative_to(root) else str(path)


def stamp(path):
    built = datetime.datetime.fromtimestamp(Path(path).stat().st_mtime, datetime.timezone.utc)
    return built.strftime("%Y-%m-%d %H:%M:%S UTC")


def git(*args):
    checkout = Path(__file__).resolve().parents[2]
    return subprocess.run(["git", "-C", str(checkout), *args], check=True, capture_output=True, text=True).stdout


def flat_lines(flat, mode, corner):
    log = flat / f"{mode}.{corner}.log"
    prefix = f"flat-timing {mode} {corner}: "
    return [line for line in log.read_text().splitlines() if line.startswith(prefix)] if log.is_file() else []


def flat_parasitics(report):
    """SPEF files named in the head of a flat timing report."""
    if not report.is_file():
        return set()
    with open(report) as file:
        head = [next(file, "") for _ in range(8)]
    return {Path(line.split()[1]).resolve() for line in head if line.startswith("FLAT_") and "_SPEF " in line}


def scan_chains(folder, level, netlist):
    """Chain lengths of a level's scan list, which must have passed and been written from the netlist shipped."""
    log = folder / f"{level}.log"
    lines = log.read_text().splitlines() if log.is_file() else []
    if not lines or not lines[-1].endswith(": PASS"):
        sys.exit(f"handoff: the scan chains of {level} were not traced ({log})")
    table = folder / f"scan_chains_{level}.csv"
    if not table.is_file():
        sys.exit(f"handoff: {table} is missing")
    with open(table, newline="") as file:
        head = file.readline()
        rows = list(csv.DictReader(file))
    digest = re.search(r"\(sha256 ([0-9a-f]{64})\)", head)
    if digest is None or digest.group(1) != sha256(netlist):
        sys.exit(f"handoff: {table} was not written from {netlist}")
    lengths, stated = {}, {}
    for row in rows:
        chain = int(row["chain"])
        lengths[chain] = lengths.get(chain, 0) + 1
        stated[chain] = int(row["chain_length"])
        if int(row["position"]) != lengths[chain]:
            sys.exit(f"handoff: {table} lists chain {chain} out of order at {row['flop']}")
    if not lengths or lengths != stated:
        sys.exit(f"handoff: {table} lists no chain, or chain lengths that its rows do not hold")
    return table, lengths, lines


def collect(args):
    root = Path(os.path.abspath(args.root))
    build = root / "build"
    out = Path(args.out)
    flat = Path(args.flat)
    release = RELEASES[args.release]
    runs = release["runs"]
    layouts = root / release.get("layouts", "build")
    results = {level: layouts / level / "pnr" / "results" / "asap7" / level / release["variants"][level]
               for level in LEVELS}
    views = {level: root / release["views"][level] for level in LEVELS}
    files = []

    def add(name, level, run, source):
        files.append((name, level, run, Path(source)))

    # Layout
    add("gds/rfu_top.gds", "rfu_top", "layout flow with the partitions merged", root / release["gds"])
    for level in LEVELS:
        add(f"netlist/{level}.v", level, f"layout flow, variant {release['variants'][level]}",
            results[level] / "6_final.v")

    # Abstracts and timing views
    for level in LEVELS:
        add(f"lef/{level}.lef", level, "layout views", views[level] / f"{level}.lef")
        for corner in ("slow", "fast"):
            add(f"lib/{level}_{corner}.lib", level, "layout views", views[level] / f"{level}_{corner}.lib")
    for level in PARTITIONS:
        typical = root / release["typical"][level]
        if typical.is_file():
            add(f"lib/{level}_typical.lib", level, "typical views written for the top", typical)

    # Parasitics
    source, verdicts = parasitics_source(root, args.release)
    spef = {}
    for level in LEVELS:
        if source == "signoff":
            extraction = build / "signoff" / runs[level] / "parasitics"
            for path in sorted(extraction.glob("*.spef")):
                add(f"spef/{level}.{path.stem}.spef", level, f"sign-off extraction ({verdicts[level]})", path)
            spef[level] = {corner: extraction / f"{tag}.spef" for corner, tag in (("slow", "SS"), ("fast", "FF"))}
        else:
            add(f"spef/{level}.spef", level, "layout flow extraction", results[level] / "6_final.spef")
            spef[level] = {corner: results[level] / "6_final.spef" for corner in ("slow", "fast")}

    # Constraints and port budgets
    for level in LEVELS:
        for mode in MODES:
            suffix = release.get("sdc_suffix", "")
            add(f"sdc/{level}.{mode}.sdc", level, "constraints", root / "constraints" / f"{level}{suffix}.{mode}.sdc")
    add("sdc/port_budgets.csv", "rfu_bank rfu_frontend", "port budgets from the SDC", args.budgets)

    # Flat timing, which must have read the parasitics handed off
    summary = []
    for mode, corner in FLAT_SESSIONS:
        lines = flat_lines(flat, mode, corner)
        summary += lines
        read = flat_parasitics(flat / f"{mode}.{corner}.rpt")
        for level in LEVELS:
            if spef[level][corner].resolve() not in read:
                sys.exit(f"handoff: flat timing {mode} {corner} did not read {spef[level][corner]}")
        slacks = re.search(r"setup slack (\S+) ps, worst hold slack (\S+) ps.*: (PASS|FAIL)$", lines[-1] if lines else "")
        if slacks:
            run = "flat timing {2} (setup {0} ps and hold {1} ps)".format(*slacks.groups())
        else:
            run = "flat timing without a verdict"
        add(f"timing/flat.{mode}.{corner}.rpt", "rfu_top", run, flat / f"{mode}.{corner}.rpt")

    # Spare cell lists, only from a passing spare-cell check
    if release.get("spares"):
        for level in LEVELS:
            log = Path(args.spares) / f"{level}.log"
            lines = log.read_text().splitlines() if log.is_file() else []
            if not lines or not lines[-1].endswith(": PASS"):
                sys.exit(f"handoff: the spare-cell check of {level} did not pass ({log})")
            add(f"spares/spare_cells_{level}.csv", level, "spare-cell check (PASS)",
                Path(args.spares) / f"spare_cells_{level}.csv")

    # Scan chains in shift order, from the netlists above
    chain_lines = []
    if release.get("scan"):
        if not args.scan:
            sys.exit(f"handoff: release {args.release} needs the folder of its scan chain lists (--scan)")
        for level in LEVELS:
            table, lengths, lines = scan_chains(Path(args.scan), level, results[level] / "6_final.v")
            chain_lines += lines
            counts = ", ".join(f"chain {chain} {length}" for chain, length in sorted(lengths.items()))
            add(f"scan/scan_chains_{level}.csv", level, f"scan chains of the final netlist ({counts} flops)", table)

    # Workload
    workload = sorted(Path(args.workload).glob("*.log"))
    if not workload:
        sys.exit(f"handoff: no workload log in {args.workload}")
    for log in workload:
        add(f"workload/{log.name}", "rfu_top", "workload simulation", log)

    missing = [str(source) for _, _, _, source in files if not source.is_file()]
    if missing:
        sys.exit("handoff: missing\n  " + "\n  ".join(missing))

    commit = git("rev-parse", "HEAD").strip()
    tree = "clean" if not git("status", "--porcelain").strip() else "modified"
    if out.exists():
        shutil.rmtree(out)
    rows = []

    def signoff_runs(level):
        return " ".join(runs[name] for name in level.split())

    for name, level, run, source in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
        rows.append({"file": name, "release": args.release, "level": level, "signoff_run": signoff_runs(level),
                     "run": run, "source": relative(root, source), "built": stamp(source), "commit": commit,
                     "tree": tree, "sha256": sha256(target)})

    # Verdict lines of the flat timing; each report names the files it read
    verdicts_file = out / "timing" / "flat_timing.txt"
    verdicts_file.write_text("".join(line + "\n" for line in summary))
    rows.append({"file": "timing/flat_timing.txt", "release": args.release, "level": "rfu_top",
                 "signoff_run": signoff_runs("rfu_top"), "run": "flat timing verdicts",
                 "source": relative(root, flat), "built": stamp(verdicts_file), "commit": commit, "tree": tree,
                 "sha256": sha256(verdicts_file)})

    # Chain lengths and ends of every level
    if chain_lines:
        chains_file = out / "scan" / "scan_chains.txt"
        chains_file.write_text("".join(line + "\n" for line in chain_lines))
        rows.append({"file": "scan/scan_chains.txt", "release": args.release, "level": " ".join(LEVELS),
                     "signoff_run": signoff_runs(" ".join(LEVELS)), "run": "scan chain lengths and ends",
                     "source": relative(root, args.scan), "built": stamp(chains_file), "commit": commit,
                     "tree": tree, "sha256": sha256(chains_file)})

    with open(out / "manifest.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, ["file", "release", "level", "signoff_run", "run", "source", "built", "commit",
                                       "tree", "sha256"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff: release {args.release}, {len(rows)} files in {out}, commit {commit[:12]}, tree {tree}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    source = commands.add_parser("parasitics", help="print signoff or flow, the parasitics that the hand-off takes")
    source.add_argument("--root", required=True)
    source.add_argument("--release", required=True, choices=sorted(RELEASES))
    gather = commands.add_parser("collect", help="copy the views and write the manifest")
    gather.add_argument("--root", required=True)
    gather.add_argument("--release", required=True, choices=sorted(RELEASES))
    gather.add_argument("--out", required=True)
    gather.add_argument("--flat", required=True, help="folder of the flat timing logs and reports")
    gather.add_argument("--budgets", required=True, help="port budget table")
    gather.add_argument("--workload", required=True, help="folder of the workload logs")
    gather.add_argument("--spares", help="folder of the spare-cell check's lists and logs")
    gather.add_argument("--scan", help="folder of the scan chain lists and logs, from release 1.6 on")
    args = parser.parse_args()

    if args.command == "parasitics":
        print(parasitics_source(Path(os.path.abspath(args.root)), args.release)[0])
    else:
        collect(args)


if __name__ == "__main__":
    main()
