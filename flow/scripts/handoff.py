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
from pathlib import Path

LEVELS = ["rfu_bank", "rfu_frontend", "rfu_top"]
PARTITIONS = ["rfu_bank", "rfu_frontend"]
MODES = ["func", "shift"]
FLAT_SESSIONS = [(mode, corner) for mode in MODES for corner in ("slow", "fast")]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def signoff_state(root, level):
    """Whether the level's whole sign-off run extracted the layout that is here now."""
    run = root / "build" / "signoff" / level
    for name in ("layout/final.v", "parasitics/SS.spef", "parasitics/FF.spef", "report.json"):
        if not (run / name).is_file():
            return False, f"{run / name} is missing", ""
    report = json.loads((run / "report.json").read_text())
    layout = {name: digest for name, digest in report.get("inputs", {}).items() if name.startswith(f"build/{level}/pnr/")}
    if not layout:
        return False, "the sign-off report names no layout", report.get("verdict", "")
    for name, digest in layout.items():
        path = root / name
        if not path.is_file():
            return False, f"{name}, read by the sign-off run, is missing", report.get("verdict", "")
        if sha256(path) != digest:
            return False, f"{name} changed after the sign-off run", report.get("verdict", "")
    return True, "", report.get("verdict", "")


def parasitics_source(root):
    """Sign-off's extraction when it is current for every level, else the layout flow's."""
    verdicts = {}
    for level in LEVELS:
        current, reason, verdicts[level] = signoff_state(root, level)
        if not current:
            print(f"handoff: parasitics of the layout flow, since for {level} {reason}", file=sys.stderr)
            return "flow", {}
    print("handoff: parasitics of the sign-off runs", file=sys.stderr)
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


def collect(args):
    root = Path(os.path.abspath(args.root))
    build = root / "build"
    out = Path(args.out)
    flat = Path(args.flat)
    results = {level: build / level / "pnr" / "results" / "asap7" / level / "base" for level in LEVELS}
    views = {level: build / level / "views" for level in LEVELS}
    files = []

    def add(name, level, run, source):
        files.append((name, level, run, Path(source)))

    # Layout
    add("gds/rfu_top.gds", "rfu_top", "layout flow with the partitions merged", results["rfu_top"] / "6_final.gds")
    for level in LEVELS:
        add(f"netlist/{level}.v", level, "layout flow", results[level] / "6_final.v")

    # Abstracts and timing views
    for level in LEVELS:
        add(f"lef/{level}.lef", level, "layout views", views[level] / f"{level}.lef")
        for corner in ("slow", "fast"):
            add(f"lib/{level}_{corner}.lib", level, "layout views", views[level] / f"{level}_{corner}.lib")
    for level in PARTITIONS:
        typical = views["rfu_top"] / f"{level}_typical.lib"
        if typical.is_file():
            add(f"lib/{level}_typical.lib", level, "typical views written for the top", typical)

    # Parasitics
    source, verdicts = parasitics_source(root)
    spef = {}
    for level in LEVELS:
        if source == "signoff":
            for path in sorted((build / "signoff" / level / "parasitics").glob("*.spef")):
                add(f"spef/{level}.{path.stem}.spef", level, f"sign-off extraction ({verdicts[level]})", path)
            spef[level] = {corner: build / "signoff" / level / "parasitics" / f"{tag}.spef"
                           for corner, tag in (("slow", "SS"), ("fast", "FF"))}
        else:
            add(f"spef/{level}.spef", level, "layout flow extraction", results[level] / "6_final.spef")
            spef[level] = {corner: results[level] / "6_final.spef" for corner in ("slow", "fast")}

    # Constraints and port budgets
    for level in LEVELS:
        for mode in MODES:
            add(f"sdc/{level}.{mode}.sdc", level, "constraints", root / "constraints" / f"{level}.{mode}.sdc")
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
        slacks = re.search(r"setup slack (\S+) ps, worst hold slack (\S+) ps: (PASS|FAIL)", lines[-1] if lines else "")
        if slacks:
            run = "flat timing {2} (setup {0} ps and hold {1} ps)".format(*slacks.groups())
        else:
            run = "flat timing without a verdict"
        add(f"timing/flat.{mode}.{corner}.rpt", "rfu_top", run, flat / f"{mode}.{corner}.rpt")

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
    for name, level, run, source in files:
        target = out / name
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy2(source, target)
        rows.append({"file": name, "level": level, "run": run, "source": relative(root, source),
                     "built": stamp(source), "commit": commit, "tree": tree, "sha256": sha256(target)})

    # Verdict lines of the flat timing; each report names the files it read
    verdicts_file = out / "timing" / "flat_timing.txt"
    verdicts_file.write_text("".join(line + "\n" for line in summary))
    rows.append({"file": "timing/flat_timing.txt", "level": "rfu_top", "run": "flat timing verdicts",
                 "source": relative(root, flat), "built": stamp(verdicts_file), "commit": commit, "tree": tree,
                 "sha256": sha256(verdicts_file)})

    with open(out / "manifest.csv", "w", newline="") as file:
        writer = csv.DictWriter(file, ["file", "level", "run", "source", "built", "commit", "tree", "sha256"],
                                lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"handoff: {len(rows)} files in {out}, commit {commit[:12]}, tree {tree}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    source = commands.add_parser("parasitics", help="print signoff or flow, the parasitics that the hand-off takes")
    source.add_argument("--root", required=True)
    gather = commands.add_parser("collect", help="copy the views and write the manifest")
    gather.add_argument("--root", required=True)
    gather.add_argument("--out", required=True)
    gather.add_argument("--flat", required=True, help="folder of the flat timing logs and reports")
    gather.add_argument("--budgets", required=True, help="port budget table")
    gather.add_argument("--workload", required=True, help="folder of the workload logs")
    args = parser.parse_args()

    if args.command == "parasitics":
        print(parasitics_source(Path(os.path.abspath(args.root)))[0])
    else:
        collect(args)


if __name__ == "__main__":
    main()
