#!/usr/bin/env python3
"""Port budgets of the partitions as a CSV table, read from their SDC files."""

import argparse
import csv
import re
import sys
from pathlib import Path

COLUMNS = ["level", "mode", "ports", "direction", "clock", "max_ps", "min_ps",
           "period_ps", "setup_uncertainty_ps", "partition_ps", "drive_cell", "load_ff"]


def commands(text):
    """Yield each command of an SDC file as a list of words."""
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield split_words(line)


def split_words(line):
    """Split a Tcl command into words, keeping bracketed and braced groups whole."""
    words = []
    word = ""
    depth = 0
    for char in line:
        if char in "[{":
            depth += 1
        elif char in "]}":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def unbrace(word):
    return word[1:-1] if word.startswith("{") and word.endswith("}") else word


def describe_ports(word, variables):
    """Name the ports that a word selects, in the table's terms."""
    word = variables.get(word.lstrip("$"), word) if word.startswith("$") else word
    call = split_words(word[1:-1]) if word.startswith("[") else [word]
    if call[0] == "all_inputs":
        return "all inputs" + (" but clocks" if "-no_clocks" in call else "")
    if call[0] == "all_outputs":
        return "all outputs"
    if call[0] == "get_ports":
        return " ".join(unbrace(word) for word in call[1:])
    return word


def reference_clock(words, variables):
    """Clock of a delay command, given by -clock or by the at_mean_arrival helper."""
    for index, word in enumerate(words):
        if word == "-clock":
            return unbrace(words[index + 1])
        if word.startswith("{*}$"):
            value = variables.get(word[4:], "")
            call = split_words(value[1:-1]) if value.startswith("[") else []
            if call and call[0] == "at_mean_arrival":
                return f"{call[1]} (mean arrival)"
    return ""


def budgets(path):
    """Rows of one partition SDC, with port groups in the order they are set."""
    name = Path(path).name
    level, mode = name.split(".")[:2]
    # A speed grade's files carry its name (rfu_bank_1100mhz)
    level = re.sub(r"_\d+mhz$", "", level)
    variables = {}
    period = uncertainty = ""
    drive_cell = load = ""
    rows = {}
    for words in commands(Path(path).read_text()):
        command = words[0]
        if command == "set" and len(words) == 3:
            variables[words[1]] = words[2]
        elif command == "create_clock":
            period = words[words.index("-period") + 1]
        elif command == "set_clock_uncertainty" and "-setup" in words:
            uncertainty = words[words.index("-setup") + 1]
        elif command == "set_driving_cell":
            drive_cell = words[words.index("-lib_cell") + 1]
        elif command == "set_load":
            load = words[1]
        elif command in ("set_input_delay", "set_output_delay"):
            direction = "input" if command == "set_input_delay" else "output"
            ports = describe_ports(words[-1], variables)
            row = rows.setdefault((direction, ports), {
                "level": level, "mode": mode, "ports": ports, "direction": direction,
                "clock": reference_clock(words, variables), "max_ps": "", "min_ps": ""})
            for flag in ("-max", "-min"):
                if flag in words:
                    row[flag[1:] + "_ps"] = words[words.index(flag) + 1]

    # A named group takes the values it leaves unset from its direction's whole group
    whole = {direction: row for (direction, ports), row in rows.items() if ports.startswith("all ")}
    for (direction, ports), row in rows.items():
        if direction in whole and whole[direction] is not row:
            for key in ("max_ps", "min_ps", "clock"):
                row[key] = row[key] or whole[direction][key]
    for direction, row in whole.items():
        if sum(1 for key in rows if key[0] == direction) > 1:
            row["ports"] = row["ports"].replace("all ", "all other ", 1)

    # The partition keeps what the clock period leaves after the outside's delay
    for row in rows.values():
        row["period_ps"] = period
        row["setup_uncertainty_ps"] = uncertainty
        if row["max_ps"]:
            row["partition_ps"] = f"{float(period) - float(uncertainty or 0) - float(row['max_ps']):g}"
        else:
            row["partition_ps"] = ""
        row["drive_cell"] = drive_cell if row["direction"] == "input" else ""
        row["load_ff"] = load if row["direction"] == "output" else ""
        yield row


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("sdc", nargs="+", help="partition SDC files, named LEVEL.MODE.sdc")
    args = parser.parse_args()

    writer = csv.DictWriter(sys.stdout, COLUMNS, lineterminator="\n")
    writer.writeheader()
    for path in args.sdc:
        rows = list(budgets(path))
        if not rows:
            sys.exit(f"port_budgets: no input or output delay in {path}")
        writer.writerows(rows)


if __name__ == "__main__":
    main()
