#!/usr/bin/env python3
"""Static IR drop of the top plus the worst partition, per rail, from each level's sign-off report."""

import argparse
import json
import re
import sys
from pathlib import Path

LIMIT_PCT = 3.0


def fail(message):
    print(f"ir-share: FAIL ({message})")
    sys.exit(1)


def drops(path):
    """The level's worst drop (figure ir_drop_pct) and the drop of each rail that the ir check lists."""
    if not Path(path).is_file():
        fail(f"missing {path}")
    try:
        report = json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"cannot read {path}: {error}")
    worst = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(worst, (int, float)):
        fail(f"{path} has no figure ir_drop_pct")
    rails = {}
    checks = report.get("checks", [])
    for name, check in (checks.items() if isinstance(checks, dict) else checks):
        if name != "ir":
            continue
        for item in check.get("items", []):
            match = re.match(r"drop/(\S+)$", item.get("name", ""))
            if match:
                value = re.match(r"\s*([-+0-9.eE]+)\s*%", item.get("text", ""))
                if value is None:
                    fail(f"{path}: cannot read the drop of {match.group(1)} from '{item.get('text')}'")
                rails[match.group(1)] = float(value.group(1))
    return worst, rails


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="the top's report.json")
    parser.add_argument("--partition", action="append", required=True, help="a partition's report.json")
    args = parser.parse_args()

    top_worst, top_rails = drops(args.top)
    partitions = [(path, *drops(path)) for path in args.partition]
    print(f"ir-share: top {top_worst:.3f}% worst rail ({args.top})")
    for path, worst, _ in partitions:
        print(f"ir-share: partition {worst:.3f}% worst rail ({path})")

    # A rail that a report does not list is taken at that level's worst drop
    names = sorted(set(top_rails).union(*(rails for _, _, rails in partitions))) or ["worst rail"]
    failed = 0
    for rail in names:
        top = top_rails.get(rail, top_worst)
        partition = max(rails.get(rail, worst) for _, worst, rails in partitions)
        total = top + partition
        verdict = "PASS" if total <= LIMIT_PCT else "FAIL"
        failed += verdict == "FAIL"
        print(f"ir-share: {rail}: top {top:.3f}% + partition {partition:.3f}% = {total:.3f}% "
              f"(at most {LIMIT_PCT:.1f}%) {verdict}")
    print(f"ir-share: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
