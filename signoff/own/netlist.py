"""Structural netlists and cell models shared by the own checks."""

import re
from pathlib import Path

VT_SUFFIXES = ("R", "L", "SL")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a declared bus, most significant first, or the name itself."""
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(word):
    word = word.strip()
    return word[1:].strip() if word.startswith("\\") else word


def split_top(text, separator=","):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


def expand(module, expression):
    """Bits of a connection, most significant first. Constants become None."""
    expression = expression.strip()
    if not expression:
        return []
    if expression.startswith("{"):
        bits = []
        for part in split_top(expression.strip()[1:-1]):
            bits.extend(expand(module, part))
        return bits
    if re.match(r"^\d*'[bhdoBHDO]", expression) or re.match(r"^\d+$", expression):
        width = re.match(r"^(\d*)'", expression)
        count = int(width.group(1)) if width and width.group(1) else 1
        return [None] * count
    if expression.startswith("\\"):
        return [identifier(expression)]
    match = re.match(r"^([\w$]+)\s*\[(\d+)\]$", expression)
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    match = re.match(r"^([\w$]+)\s*\[(\d+):(\d+)\]$", expression)
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{index}]" for index in range(high, low + step, step)]
    return module.bits(expression)


def connections(text):
    """Named pin connections of an instance, as (pin, expression)."""
    pins = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return pins
        match = re.match(r"\.\s*(\\\S+|[\w$]+)\s*\(", text[start:])
        if not match:
            raise ValueError(f"cannot read the connection at: {text[start:start + 60]}")
        depth, cursor = 1, start + match.end()
        while depth:
            if cursor >= len(text):
                raise ValueError(f"unbalanced connection of pin {match.group(1)}")
            depth += {"(": 1, ")": -1}.get(text[cursor], 0)
            cursor += 1
        pins.append((identifier(match.group(1)), text[start + match.end():cursor - 1]))
        position = cursor


def read_netlists(paths):
    modules = {}
    for path in paths:
        text = strip_comments(Path(path).read_text())
        for body in re.findall(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S):
            header, _, rest = body.partition(";")
            name = identifier(re.match(r"\s*(\\\S+|[\w$]+)", header).group(1))
            module = Module(name)
            port_list = re.search(r"\((.*)\)", header, flags=re.S)
            if port_list:
                module.ports = [identifier(port) for port in port_list.group(1).split(",") if port.strip()]
            for statement in rest.split(";"):
                statement = statement.strip()
                if not statement:
                    continue
                keyword = statement.split()[0]
                if keyword in ("input", "output", "inout", "wire"):
                    match = re.match(r"(\w+)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
                    for net in match.group(4).split(","):
                        net = identifier(net)
                        if match.group(2) is not None:
                            module.widths[net] = (int(match.group(2)), int(match.group(3)))
                        if keyword != "wire":
                            module.directions[net] = keyword
                elif keyword == "assign":
                    left, right = statement[len("assign"):].split("=", 1)
                    module.assigns.append((expand(module, left), expand(module, right)))
                else:
                    match = re.match(r"(\\\S+|[\w$]+)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[\w$]+)\s*\((.*)\)\s*$",
                                     statement, flags=re.S)
                    if not match:
                        raise ValueError(f"{path}: cannot read the statement: {statement[:80]}")
                    cell, instance = identifier(match.group(1)), identifier(match.group(2))
                    pins = {pin: expand(module, expression) for pin, expression in connections(match.group(3))}
                    module.instances.append((cell, instance, pins))
            modules[name] = module
    return modules


class Flat:
    """A hierarchy flattened to leaf cells on nets joined across ports and assigns."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.elaborate(self.top, "", {})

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

    def elaborate(self, module, prefix, outside):
        def net(bit):
            return f"{prefix}{bit}"
        for bit, upper in outside.items():
            if upper is not None:
                self.join(upper, net(bit))
        for left, right in module.assigns:
            for target, source in zip(left, right):
                if target is not None and source is not None:
                    self.join(net(target), net(source))
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                mapping = {}
                for pin, bits in pins.items():
                    inner = child.bits(pin)
                    if len(inner) != len(bits):
                        raise ValueError(f"{prefix}{instance}.{pin}: {len(bits)} bits for {len(inner)}")
                    for inner_bit, bit in zip(inner, bits):
                        mapping[inner_bit] = None if bit is None else net(bit)
                self.elaborate(child, f"{prefix}{instance}/", mapping)
            else:
                flat_pins = {}
                for pin, bits in pins.items():
                    if len(bits) == 1 and bits[0] is not None:
                        flat_pins[pin] = net(bits[0])
                self.cells.append((cell, f"{prefix}{instance}", flat_pins))

    def loads(self):
        """Cells' pins on each net root, as (cell index, pin)."""
        table = {}
        for index, (_, _, pins) in enumerate(self.cells):
            for pin, bit in pins.items():
                table.setdefault(self.find(bit), []).append((index, pin))
        return table


def cell_models(model_folder, output):
    """The kit's RVT models, with copies renamed for the LVT and SLVT cells that the netlists use."""
    sources = sorted(Path(model_folder).glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources:
        raise FileNotFoundError(f"no cell models in {model_folder}")
    copies = []
    for source in sources:
        text = source.read_text()
        modules = re.findall(r"(?:`timescale[^\n]*\n)?(?:`celldefine\s*\n)?module\s+\w+_ASAP7_75t_R\b.*?endmodule"
                             r"(?:\s*`endcelldefine)?", text, flags=re.S)
        for suffix in VT_SUFFIXES[1:]:
            copies.extend(re.sub(r"(\w+)_ASAP7_75t_R\b", rf"\1_ASAP7_75t_{suffix}", module) for module in modules)
    Path(output).write_text("\n\n".join(copies) + "\n")
    return [str(source) for source in sources] + [str(output)]
