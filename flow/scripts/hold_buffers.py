#!/usr/bin/env python3
"""Hold buffers of one level's final netlist, by the pins that their chains end on."""

import argparse
import csv
import re
import sys
from collections import Counter, defaultdict

CLASSES = ("descriptor D", "port D", "SI", "SRAM", "partition descriptor pin",
           "partition pin", "other D", "other")
CELL_OUTPUTS = {"Y", "Q", "QN", "CON", "SN", "GCLK", "H", "L"}
MACRO_OUTPUTS = {"rd_out", "rdata_out"}
PARTITIONS = {"rfu_bank", "rfu_frontend"}
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|([()\[\]{},.;:=#])", re.S)


def fail(message):
    sys.exit(f"hold-buffers: FAIL ({message})")


def tokens(text):
    line = 1
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            fail(f"line {line}: cannot parse {text[position:position + 40]!r}")
        if match.lastindex:
            value = match.group(match.lastindex)
            if match.lastindex == 1:
                value = value[1:]
            found.append((match.lastindex, value, line))
        line += text.count("\n", position, match.end())
        position = match.end()
    return found


class Module:
    """Bit-level connectivity of one flat module."""

    def __init__(self, path, name):
        self.buses = {}
        self.ports = {}
        self.cells = {}
        self.pins = defaultdict(dict)
        self.alias = {}
        self.parse(tokens(open(path).read()), name, path)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def parse(self, stream, name, path):
        inside = False
        statement = []
        for index, (kind, value, line) in enumerate(stream):
            if not inside:
                inside = kind == 2 and value == "module" and index + 1 < len(stream) \
                    and stream[index + 1][1] == name
                statement = [(kind, value, line)] if inside else []
                continue
            if kind == 2 and value == "endmodule":
                if statement:
                    fail(f"{path}:{line}: statement without its semicolon before endmodule")
                return
            statement.append((kind, value, line))
            if kind == 5 and value == ";":
                self.statement(statement, path)
                statement = []
        fail(f"no complete module {name} in {path}")

    def statement(self, items, path):
        words = [value for _, value, _ in items]
        line = items[0][2]
        head = words[0]
        where = f"{path}:{line}"
        if head == "module":
            pass
        elif head in ("input", "output", "inout", "wire"):
            rest = words[1:-1]
            msb = lsb = None
            if rest and rest[0] == "[":
                if len(rest) < 5 or rest[2] != ":" or rest[4] != "]":
                    fail(f"{where}: cannot parse the range of {' '.join(words)}")
                msb, lsb = int(rest[1]), int(rest[3])
                rest = rest[5:]
            for net in rest:
                if net == ",":
                    continue
                if not re.match(r"^[^,;()]+$", net):
                    fail(f"{where}: cannot parse declaration {' '.join(words)}")
                if msb is not None:
                    self.buses[net] = (msb, lsb)
                if head != "wire":
                    self.ports[net] = head
        elif head == "assign":
            equal = words.index("=") if "=" in words else -1
            if equal < 0:
                fail(f"{where}: cannot parse {' '.join(words)}")
            left = self.expression(items[1:equal], where)
            right = self.expression(items[equal + 1:-1], where)
            if len(left) != len(right):
                fail(f"{where}: widths differ in {' '.join(words)}")
            for target, source in zip(left, right):
                if target != source:
                    self.alias[self.root(target)] = self.root(source)
        elif len(words) >= 4 and items[0][0] in (1, 2) and items[1][0] in (1, 2) and words[2] == "(":
            self.instance(items, where)
        else:
            fail(f"{where}: cannot parse {' '.join(words[:8])}")

    def expression(self, items, where):
        """Bits of a connection, most significant first."""
        bits = []
        position = 0
        while position < len(items):
            kind, value, _ = items[position]
            if value in ("{", "}", ","):
                position += 1
                continue
            if kind == 3:
                width = int(value.split("'")[0] or 1)
                bits.extend([f"const:{value}"] * width)
                position += 1
                continue
            if kind not in (1, 2):
                fail(f"{where}: cannot parse connection at {value!r}")
            following = [v for _, v, _ in items[position + 1:position + 6]]
            if following[:1] == ["["] and following[2:3] == ["]"]:
                bits.append(f"{value}[{following[1]}]")
                position += 4
            elif following[:1] == ["["] and following[2:3] == [":"] and following[4:5] == ["]"]:
                msb, lsb = int(following[1]), int(following[3])
                step = -1 if msb >= lsb else 1
                bits.extend(f"{value}[{i}]" for i in range(msb, lsb + step, step))
                position += 6
            elif value in self.buses and kind == 2:
                msb, lsb = self.buses[value]
                step = -1 if msb >= lsb else 1
                bits.extend(f"{value}[{i}]" for i in range(msb, lsb + step, step))
                position += 1
            else:
                bits.append(value)
                position += 1
        return bits

    def instance(self, items, where):
        cell, name = items[0][1], items[1][1]
        if name in self.cells:
            fail(f"{where}: instance {name} twice")
        self.cells[name] = cell
        body = items[3:-2]
        if items[-2][1] != ")":
            fail(f"{where}: cannot parse instance {name}")
        position = 0
        while position < len(body):
            if body[position][1] == ",":
                position += 1
                continue
            if body[position][1] != "." or body[position + 2][1] != "(":
                fail(f"{where}: cannot parse the pins of {name}")
            pin = body[position + 1][1]
            depth = 0
            end = position + 2
            while True:
                value = body[end][1]
                depth += value == "("
                depth -= value == ")"
                if depth == 0:
                    break
                end += 1
                if end >= len(body):
                    fail(f"{where}: unbalanced pin {pin} of {name}")
            bits = self.expression(body[position + 3:end], where)
            if len(bits) == 1:
                self.pins[name][pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    self.pins[name][f"{pin}[{len(bits) - 1 - index}]"] = bit
            position = end + 1


def base_cell(cell):
    return re.sub(r"_ASAP7_75t_(R|L|SL)$", "", cell)


def is_buffer(cell):
    return base_cell(cell).startswith(("BUFx", "HB"))


def is_inverter(cell):
    return base_cell(cell).startswith(("INVx", "CKINV"))


def is_register(cell):
    return base_cell(cell).startswith(("SDFH", "SDFL", "DFFH", "DFFL"))


def is_macro(cell):
    return cell.startswith("fake")


def register_base(name):
    return re.split(r"[\[$]", name.split(".")[-1], maxsplit=1)[0]


class Design:
    def __init__(self, module):
        self.module = module
        self.cells = module.cells
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.net_of = {}
        for name, cell in self.cells.items():
            partition = cell in PARTITIONS
            if not (partition or is_macro(cell) or re.search(r"_ASAP7_75t_(R|L|SL)$", cell)):
                fail(f"unknown cell {cell} of {name}")
            for pin, bit in module.pins[name].items():
                net = module.root(bit)
                self.net_of[(name, pin)] = net
                bare = pin.split("[")[0]
                if partition:
                    self.loads[net].append((name, pin))
                elif bare in CELL_OUTPUTS or bare in MACRO_OUTPUTS:
                    self.drivers[net].append((name, pin))
                else:
                    self.loads[net].append((name, pin))
        for port, direction in module.ports.items():
            bits = module.expression([(2, port, 0)], port) if port in module.buses else [port]
            for bit in bits:
                net = module.root(bit)
                if direction == "input":
                    self.drivers[net].append(("port", bit))
                else:
                    self.loads[net].append(("port", bit))
        # A partition pin drives its net where no cell or port does
        for net, loads in self.loads.items():
            if not self.drivers.get(net):
                partition_pins = [load for load in loads if self.cells.get(load[0]) in PARTITIONS]
                if partition_pins:
                    self.drivers[net] = partition_pins
                    self.loads[net] = [load for load in loads if load not in partition_pins]
        for net, drivers in self.drivers.items():
            if len(drivers) > 1 and not all(self.cells.get(d[0]) in PARTITIONS for d in drivers):
                fail(f"net {net} has {len(drivers)} drivers: {drivers[:3]}")

    def driver(self, name, pin):
        drivers = self.drivers.get(self.net_of[(name, pin)], [])
        return drivers[0] if drivers else None

    def fanout(self, name, pin):
        return self.loads.get(self.net_of[(name, pin)], [])

    def source(self, name, pin, seen_hold=None, inverters=False):
        """What drives a pin through buffers only: ('port', bit), (instance, pin) or None."""
        while True:
            driver = self.driver(name, pin)
            if driver is None or driver[0] == "port":
                return driver
            cell = self.cells.get(driver[0])
            if cell and (is_buffer(cell) or inverters and is_inverter(cell)) and driver[1] == "Y":
                if seen_hold is not None and re.fullmatch(r"hold\d+", driver[0]):
                    seen_hold.append(driver[0])
                name, pin = driver[0], "A"
                continue
            return driver


def classify(design, name, pin):
    if name == "port":
        return "other"
    cell = design.cells[name]
    if cell in PARTITIONS:
        return "partition descriptor pin" if pin.startswith("desc_") else "partition pin"
    if is_macro(cell):
        return "SRAM"
    if is_register(cell):
        if pin == "SI":
            return "SI"
        if pin == "D":
            start = design.source(name, pin)
            if start and start[0] == "port":
                return "descriptor D" if start[1].startswith("desc_") else "port D"
            return "other D"
    return "other"


def histogram(lengths):
    counts = Counter(lengths)
    return " ".join(f"{length}:{counts[length]}" for length in sorted(counts))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True, choices=("bank", "frontend", "top"))
    parser.add_argument("--csv", help="one row for each hold buffer")
    parser.add_argument("--pairs", help="scan pairs: launch flop, capture flop, clock nets, hold buffers")
    args = parser.parse_args()

    module = Module(args.netlist, f"rfu_{args.level}")
    design = Design(module)
    cells = design.cells

    # Hold buffers
    holds = sorted((name for name in cells if re.fullmatch(r"hold\d+", name)), key=lambda n: int(n[4:]))
    if not holds:
        fail(f"no instance named hold<N> in {args.netlist}, where every level of release 1.5 has them")
    odd = [name for name in holds if not is_buffer(cells[name])]
    if odd:
        fail(f"{len(odd)} hold instances are no buffers, such as {odd[0]} ({cells[odd[0]]})")
    hold_set = set(holds)

    # Chains: a hold buffer with no hold buffer upstream through buffers starts one
    starts = []
    parent = {}
    for name in holds:
        upstream = []
        design.source(name, "A", upstream)
        parent[name] = upstream[0] if upstream else None
        if not upstream:
            starts.append(name)
    passed_buffers = Counter()
    end_class = {}
    ends_of = defaultdict(list)
    chain_of = {}
    for start in starts:
        stack = [(start, 1)]
        while stack:
            name, depth = stack.pop()
            if name in chain_of:
                fail(f"hold buffer {name} is reached twice, chain {start} cannot be followed")
            chain_of[name] = start
            frontier = list(design.fanout(name, "Y"))
            while frontier:
                load = frontier.pop()
                cell = cells.get(load[0])
                if cell and is_buffer(cell) and load[1] == "A":
                    if load[0] in hold_set:
                        stack.append((load[0], depth + 1))
                    else:
                        passed_buffers[start] += 1
                        frontier.extend(design.fanout(load[0], "Y"))
                    continue
                kind = classify(design, *load)
                end_class[load] = kind
                ends_of[start].append((load, depth, kind))
            if not design.fanout(name, "Y"):
                fail(f"hold buffer {name} drives nothing")
    missing = hold_set - set(chain_of)
    if missing:
        fail(f"{len(missing)} hold buffers on no chain, such as {sorted(missing)[0]}")

    # Classes of each buffer: every class that its downstream ends have
    below = defaultdict(set)
    for start, ends in ends_of.items():
        for (load, depth, kind) in ends:
            # walk the load back to its chain start, marking each hold buffer passed
            path = []
            design.source(*load, path)
            for name in path:
                if name in hold_set:
                    below[name].add(kind)
    unmarked = [name for name in holds if not below[name]]
    if unmarked:
        fail(f"{len(unmarked)} hold buffers reach no end pin, such as {unmarked[0]}")
    rank = {kind: index for index, kind in enumerate(CLASSES)}
    buffer_class = {name: min(below[name], key=rank.get) for name in holds}
    chain_class = {start: min((kind for _, _, kind in ends_of[start]), key=rank.get) for start in starts}

    # Placed cells, counted as the cell count script does on the DEF
    placed = sum(1 for cell in cells.values() if cell not in PARTITIONS and not cell.startswith(PHYSICAL))
    macros = sum(1 for cell in cells.values() if is_macro(cell))
    standard = placed - macros

    print(f"hold-buffers {args.level}: {args.netlist}")
    print(f"hold-buffers {args.level}: {len(holds)} hold buffers in {len(starts)} chains, "
          f"{len(end_class)} end pins; {placed:,} placed cells without taps and fill "
          f"({standard:,} standard cells and {macros} SRAMs), hold buffers "
          f"{100.0 * len(holds) / standard:.1f}% of the standard cells")
    if sum(passed_buffers.values()):
        print(f"hold-buffers {args.level}: {sum(passed_buffers.values())} other buffers sit inside "
              f"{len(passed_buffers)} chains and are passed through, not counted")
    print(f"hold-buffers {args.level}: a buffer that serves several classes counts once, in the first "
          f"class of this order: {', '.join(CLASSES)}; end pins count in their own class")
    print(f"{'class':<26} {'chains':>7} {'buffers':>8} {'end pins':>9}  lengths at the end pins "
          f"(buffers:count)")
    for kind in CLASSES:
        lengths = [depth for ends in ends_of.values() for (_, depth, k) in ends if k == kind]
        print(f"{kind:<26} {sum(1 for s in starts if chain_class[s] == kind):>7} "
              f"{sum(1 for n in holds if buffer_class[n] == kind):>8} {len(lengths):>9}  "
              f"{histogram(lengths)}")
    print(f"{'all':<26} {len(starts):>7} {len(holds):>8} {len(end_class):>9}")

    # Where the other D pins get their data
    sources = Counter()
    for (name, pin), kind in end_class.items():
        if kind == "other D":
            start = design.source(name, pin)
            owner = cells.get(start[0]) if start else None
            if owner in PARTITIONS:
                sources["a partition pin"] += 1
            elif owner and is_register(owner):
                sources["a register"] += 1
            else:
                sources["logic"] += 1
    if sources:
        print(f"hold-buffers {args.level}: other D pins reached through buffers only from "
              + ", ".join(f"{where} {count}" for where, count in sorted(sources.items())))

    # Descriptor registers by name
    descriptor = defaultdict(lambda: {"registers": set(), "buffers": 0, "lengths": []})
    for start, ends in ends_of.items():
        for (load, depth, kind) in ends:
            if kind == "descriptor D":
                entry = descriptor[register_base(load[0])]
                entry["registers"].add(load[0])
                entry["lengths"].append(depth)
    for name in holds:
        if buffer_class[name] == "descriptor D":
            first = min(load[0] for (load, _, kind) in ends_of[chain_of[name]] if kind == "descriptor D")
            descriptor[register_base(first)]["buffers"] += 1
    if descriptor:
        print(f"{'descriptor register':<26} {'ends':>7} {'buffers':>8} {'mean':>9}  lengths")
        for base in sorted(descriptor):
            entry = descriptor[base]
            lengths = entry["lengths"]
            print(f"{base:<26} {len(lengths):>7} {entry['buffers']:>8} "
                  f"{sum(lengths) / len(lengths):>9.2f}  {histogram(lengths)}")

    # Scan chains: QN of one flop to SI of the next through buffers
    # Repair splits some QN nets with an inverter, so the walk passes inverters too.
    flops = sorted(name for name, cell in cells.items() if base_cell(cell).startswith("SDFH"))
    next_of = defaultdict(list)
    previous = {}
    heads = []
    tied = []
    for flop in flops:
        upstream = []
        source = design.source(flop, "SI", upstream, inverters=True)
        if source is None:
            fail(f"scan input of {flop} is undriven")
        owner = source[0]
        if owner != "port" and owner in cells and base_cell(cells[owner]).startswith("SDFH") and source[1] == "QN":
            previous[flop] = (owner, upstream)
            next_of[owner].append(flop)
        elif owner == "port" or cells.get(owner) in PARTITIONS:
            heads.append(flop)
        elif base_cell(cells.get(owner, "")).startswith("TIE"):
            tied.append(flop)
        else:
            fail(f"scan input of {flop} comes from {owner}/{source[1]} ({cells.get(owner)}), "
                 f"not from a flop, port or partition")
    walked = set()
    lengths = []
    for head in heads:
        length = 0
        flop = head
        while True:
            if flop in walked:
                fail(f"scan chain from {head} meets {flop} twice")
            walked.add(flop)
            length += 1
            following = next_of.get(flop, [])
            if len(following) > 1:
                fail(f"scan chain forks at {flop} into {following[:3]}")
            if not following:
                break
            flop = following[0]
        lengths.append(length)
    if len(walked) + len(tied) != len(flops):
        fail(f"{len(flops) - len(walked) - len(tied)} scan flops on no chain that starts at a port")
    clock = {flop: design.net_of.get((flop, "CLK")) for flop in flops}
    pairs = [(launch, flop, upstream) for flop, (launch, upstream) in previous.items()]
    different = [pair for pair in pairs if clock[pair[0]] != clock[pair[1]]]
    hold_on = defaultdict(set)
    for launch, capture, upstream in pairs:
        side = "different" if clock[launch] != clock[capture] else "same"
        for name in upstream:
            if name in hold_set:
                hold_on[name].add(side)
    both = sum(1 for sides in hold_on.values() if len(sides) == 2)
    only_different = sum(1 for sides in hold_on.values() if sides == {"different"})
    only_same = sum(1 for sides in hold_on.values() if sides == {"same"})
    with_buffers = Counter("different" if clock[l] != clock[c] else "same"
                           for l, c, up in pairs if any(n in hold_set for n in up))
    print(f"hold-buffers {args.level}: {len(heads)} scan chains of {', '.join(map(str, sorted(lengths)))} "
          f"flops, {len(flops)} flops ({len(tied)} with a tied scan input), {len(pairs)} consecutive pairs")
    leaves = len({clock[flop] for flop in walked})
    print(f"hold-buffers {args.level}: the chains' flops hang on {leaves} clock nets")
    print(f"hold-buffers {args.level}: {len(different)} pairs on different clock nets "
          f"({100.0 * len(different) / max(1, len(pairs)):.1f}%), {len(pairs) - len(different)} on the same net")
    print(f"hold-buffers {args.level}: pairs with hold buffers: {with_buffers['different']} of "
          f"{len(different)} on different nets, {with_buffers['same']} of {len(pairs) - len(different)} "
          f"on the same net")
    print(f"hold-buffers {args.level}: hold buffers between scan pairs: {only_different} on pairs with "
          f"different clock nets, {only_same} on pairs with the same net, {both} on both")

    if args.csv:
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["buffer", "cell", "chain_start", "depth", "class", "end_pins", "first_end_pin"])
            for name in holds:
                depth = 1
                upper = parent[name]
                while upper:
                    depth += 1
                    upper = parent[upper]
                ends = sorted(f"{load[0]}/{load[1]}" for (load, _, _) in ends_of[chain_of[name]])
                writer.writerow([name, cells[name], chain_of[name], depth, buffer_class[name],
                                 len(ends), ends[0] if ends else ""])
    if args.pairs:
        with open(args.pairs, "w") as handle:
            for launch, capture, upstream in pairs:
                count = sum(1 for name in upstream if name in hold_set)
                side = "different" if clock[launch] != clock[capture] else "same"
                handle.write(f"{launch} {capture} {side} {count}\n")


main()
