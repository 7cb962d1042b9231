#!/usr/bin/env python3
"""Scan chains of one level's final netlist, in shift order, as a CSV for chip integration."""

import argparse
import csv
import hashlib
import os
import re
import sys
from pathlib import Path

ROOT = Path(os.path.abspath(__file__)).parents[2]

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.:=#]|\S")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign"}
SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
TIE = re.compile(r"^TIE(LO|HI)")
SHOWN = 5


class NetlistError(Exception):
    pass


def net_name(token):
    """Escaped names keep their backslash unless they are plain identifiers."""
    if token.startswith("\\"):
        name = token[1:]
        return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else token
    return token


class Parser:
    def __init__(self, text):
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("the netlist ends inside a statement")
        if expected is not None and token != expected:
            context = " ".join(self.tokens[max(0, self.position - 6):self.position + 3])
            raise NetlistError(f"expected '{expected}', found '{token}' near: {context}")
        self.position += 1
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            raise NetlistError(f"expected a number, found '{token}'")
        return int(token)


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def expression(parser, module):
    """Bits of one connection or assign side, most significant first. Constants give None."""
    token = parser.take()
    if token == "{":
        bits = []
        while True:
            bits += expression(parser, module)
            separator = parser.take()
            if separator == "}":
                return bits
            if separator != ",":
                raise NetlistError(f"unexpected '{separator}' in a concatenation")
    if "'" in token:
        size = token.split("'")[0]
        return [None] * (int(size) if size else 1)
    if token.isdigit():
        return [None]
    if not re.match(r"^(\\|[A-Za-z_])", token):
        raise NetlistError(f"unexpected '{token}' in a connection")
    name = net_name(token)
    if parser.peek() != "[":
        return module.bits(name)
    parser.take("[")
    high = parser.number()
    if parser.peek() == ":":
        parser.take(":")
        low = parser.number()
        parser.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    parser.take("]")
    return [f"{name}[{high}]"]


def read_module(text):
    parser = Parser(text)
    modules = []
    while parser.peek() is not None:
        parser.take("module")
        module = Module(net_name(parser.take()))
        parser.take("(")
        while parser.take() != ")":
            pass
        parser.take(";")
        while parser.peek() != "endmodule":
            keyword = parser.peek()
            if keyword in ("input", "output", "inout", "wire"):
                parser.take()
                span = None
                if parser.peek() == "[":
                    parser.take("[")
                    high = parser.number()
                    parser.take(":")
                    span = (high, parser.number())
                    parser.take("]")
                while True:
                    name = net_name(parser.take())
                    if span is not None:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if parser.take() == ";":
                        break
            elif keyword == "assign":
                parser.take()
                left = expression(parser, module)
                parser.take("=")
                right = expression(parser, module)
                parser.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                module.assigns += zip(left, right)
            elif keyword is None or keyword in KEYWORDS:
                raise NetlistError(f"unexpected '{keyword}' in module {module.name}")
            else:
                cell = parser.take()
                name = net_name(parser.take())
                pins = {}
                parser.take("(")
                while parser.peek() != ")":
                    parser.take(".")
                    pin = net_name(parser.take())
                    parser.take("(")
                    pins[pin] = expression(parser, module) if parser.peek() != ")" else []
                    parser.take(")")
                    if parser.peek() == ",":
                        parser.take(",")
                parser.take(")")
                parser.take(";")
                module.instances.append((cell, name.removeprefix("\\"), pins))
        parser.take("endmodule")
        modules.append(module)
    if len(modules) != 1:
        raise NetlistError(f"{len(modules)} modules, where a final netlist holds one")
    return modules[0]


class Design:
    """Nets joined across assigns, with each net's pins and the port bits on it."""

    def __init__(self, module):
        self.module = module
        self.parent = {}
        self.constant = set()
        for left, right in module.assigns:
            if left is None:
                raise NetlistError("assign to a constant")
            if right is None:
                self.constant.add(left)
            else:
                self.join(left, right)
        self.constant = {self.find(net) for net in self.constant}
        self.pins = {}
        for index, (cell, name, pins) in enumerate(module.instances):
            for pin, bits in pins.items():
                for bit in bits:
                    if bit is not None:
                        self.pins.setdefault(self.find(bit), []).append((index, pin))
        self.ports = {}
        for port, direction in module.directions.items():
            for bit in module.bits(port):
                self.ports.setdefault(self.find(bit), []).append((direction, bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def pin_net(self, index, pin):
        """The net on a single-bit pin, or None when the pin is open."""
        cell, name, pins = self.module.instances[index]
        bits = pins.get(pin, [])
        if len(bits) > 1:
            raise NetlistError(f"{name} ({cell}) has {len(bits)} bits on pin {pin}")
        return self.find(bits[0]) if bits and bits[0] is not None else None

    def is_tied(self, net):
        if net in self.constant:
            return True
        return any(TIE.match(self.module.instances[index][0]) for index, _ in self.pins.get(net, []))


def next_stops(design, net):
    """Scan inputs and scan_out bits that a net reaches through buffers and inverters.

    Repair can put an inverter on a QN net that also carries the chain, so the
    walk goes through inverters as well as buffers.
    """
    stops, pending, seen = [], [net], set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for direction, bit in design.ports.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                stops.append(("port", bit))
        for index, pin in design.pins.get(net, []):
            cell = design.module.instances[index][0]
            if pin == "SI" and SCAN_FLOP.match(cell):
                stops.append(("flop", index))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = design.pin_net(index, "Y")
                if output is not None:
                    pending.append(output)
    return stops


def trace(design, bit, owner):
    """Flop indices of chain bit, from scan_in[bit] to scan_out[bit]."""
    instances = design.module.instances
    flops = []
    net = design.find(f"scan_in[{bit}]")
    where = f"scan_in[{bit}]"
    while True:
        stops = next_stops(design, net)
        if len(stops) != 1:
            found = ", ".join(value if kind == "port" else instances[value][1] for kind, value in stops[:SHOWN])
            raise NetlistError(f"chain {bit} cannot be followed past {where}: {len(stops)} scan inputs or "
                               f"scan outputs reached{' (' + found + ')' if found else ''}")
        kind, value = stops[0]
        if kind == "port":
            if value != f"scan_out[{bit}]":
                raise NetlistError(f"chain {bit} ends at {value}")
            return flops
        name = instances[value][1]
        if value in owner:
            raise NetlistError(f"{name} is on chain {owner[value]} and again on chain {bit}")
        owner[value] = bit
        flops.append(value)
        net = design.pin_net(value, "QN")
        where = name
        if net is None:
            raise NetlistError(f"chain {bit} cannot be followed past {name}, whose QN is open")


def is_spare(design, index, level):
    """A spare flop of release 1.2's clusters, with its SI on a tie."""
    name = design.module.instances[index][1]
    if not re.fullmatch(rf"spare_{level}_c\d\d_sdff_\d+", name):
        return False
    net = design.pin_net(index, "SI")
    return net is not None and design.is_tied(net)


def display(path):
    absolute = Path(os.path.abspath(path))
    return str(absolute.relative_to(ROOT)) if absolute.is_relative_to(ROOT) else str(absolute)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the level's final netlist")
    parser.add_argument("--level", required=True, help="rfu_bank, rfu_frontend or rfu_top")
    parser.add_argument("--chains", nargs="+", type=int,
                        help="the level's own chain bits, where other scan_in bits pass to the partitions")
    parser.add_argument("--out", required=True, help="CSV to write")
    args = parser.parse_args()
    label = f"scan-chains {args.level}"
    out = Path(args.out)
    out.unlink(missing_ok=True)

    # The hash is taken from the bytes that are parsed, since a layout run may rewrite the file
    try:
        content = Path(args.netlist).read_bytes()
        module = read_module(content.decode())
        scan_in = module.ranges.get("scan_in")
        scan_out = module.ranges.get("scan_out")
        if scan_in is None or scan_in != scan_out or module.directions.get("scan_in") != "input" \
                or module.directions.get("scan_out") != "output":
            raise NetlistError("scan_in and scan_out are not an input and an output bus of one width")
        bits = sorted(int(re.search(r"\[(\d+)\]", bit).group(1)) for bit in module.bits("scan_in"))
        chains = sorted(set(args.chains)) if args.chains else bits
        unknown = [bit for bit in chains if bit not in bits]
        if unknown:
            raise NetlistError(f"scan_in has no bit {', '.join(map(str, unknown))}")

        # Chains from scan_in to scan_out
        design = Design(module)
        owner = {}
        order = {bit: trace(design, bit, owner) for bit in chains}
        empty = [bit for bit in chains if not order[bit]]
        if empty:
            raise NetlistError(f"chain {empty[0]} holds no flop")

        # Every other scan flop must be a tied spare
        short = args.level.removeprefix("rfu_")
        flops = [index for index, (cell, _, _) in enumerate(module.instances) if SCAN_FLOP.match(cell)]
        off_chain = [index for index in flops if index not in owner]
        spares = [index for index in off_chain if is_spare(design, index, short)]
        stray = [module.instances[index][1] for index in off_chain if index not in spares]
        if stray:
            raise NetlistError(f"{len(stray)} scan flops on no chain and not tied spares, such as "
                               f"{', '.join(stray[:SHOWN])}")
    except (OSError, UnicodeDecodeError, NetlistError) as error:
        print(f"{label}: FAIL ({error})")
        sys.exit(1)

    # Written under a temporary name, so that a failed run leaves no list behind
    partial = out.with_name(out.name + ".partial")
    with open(partial, "w") as file:
        file.write(f"# scan chains of {display(args.netlist)} (sha256 {hashlib.sha256(content).hexdigest()}), "
                   f"written by {display(__file__)}\n")
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["chain", "position", "flop", "chain_length", "first_flop", "last_flop"])
        for bit in chains:
            names = [module.instances[index][1] for index in order[bit]]
            for position, name in enumerate(names, start=1):
                writer.writerow([bit, position, name, len(names), names[0], names[-1]])
    partial.replace(out)

    for bit in chains:
        names = [module.instances[index][1] for index in order[bit]]
        print(f"{label}: chain {bit} holds {len(names)} flops, from {names[0]} to {names[-1]}")
    print(f"{label}: {len(owner)} of {len(flops)} scan flops on {len(chains)} chains, "
          f"{len(spares)} tied spare flops off them: PASS")


if __name__ == "__main__":
    main()
