#!/usr/bin/env python3
"""Copy a flat gate netlist with each SRAM clock pin taken back to its gate's clock, for equivalence with the ungated RTL."""
import re
import sys

# Clock pin of each macro and the enable pin that its gate must equal
GATED_PINS = {
    "fakeregfile_128x64": {"rclk": "ren_in", "wclk": "wen_in"},
    "fakeregfile_64x64": {"rclk": "ren_in", "wclk": "wen_in"},
    "fakeram_256x64": {"clk": "ce_in"},
    "fakeram_256x128": {"clk": "ce_in"},
}

INSTANCE = re.compile(r"^(\s*)(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


def connections(body):
    return {pin: net.strip() for pin, net in CONNECTION.findall(body)}


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ungate_macros.py NETLIST COPY")
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()

    # Gates by output net
    gates = {}
    for match in INSTANCE.finditer(text):
        if re.match(r"ICGx\d+\w*_ASAP7_75t_\w+$", match.group(2)):
            pins = connections(match.group(4))
            gates[pins["GCLK"]] = (match.group(3), pins["CLK"], pins["ENA"])

    # Each SRAM clock pin goes back to its gate's clock. The gate must open on
    # the very net of the SRAM's enable pin, which the proof then compares with
    # the enable of the ungated SRAM.
    edits = []
    moved = 0
    for match in INSTANCE.finditer(text):
        pairs = GATED_PINS.get(match.group(2))
        if not pairs:
            continue
        pins = connections(match.group(4))
        body = match.group(4)
        for clock_pin, enable_pin in pairs.items():
            net = pins.get(clock_pin)
            if net not in gates:
                sys.exit(f"{source}: {match.group(3)} {clock_pin} is on {net}, which no clock gate drives")
            gate, clock, enable = gates[net]
            if pins.get(enable_pin) != enable:
                sys.exit(f"{source}: {match.group(3)} {enable_pin} is on {pins.get(enable_pin)}, but its gate "
                         f"{gate} opens on {enable}; the proof would not compare that pin")
            body = CONNECTION.sub(lambda m: f".{m.group(1)}({clock})" if m.group(1) == clock_pin else m.group(0), body)
            moved += 1
            print(f"{match.group(3)} {clock_pin} from {gate}: clock {clock}, {enable_pin} {enable}")
        edits.append((match.start(4), match.end(4), body))
    if moved == 0:
        sys.exit(f"{source}: no gated SRAM clock pin")

    for start, end, body in reversed(edits):
        text = text[:start] + body + text[end:]
    open(target, "w").write(text)
    print(f"ungate_macros: {moved} SRAM clock pins taken back to their gates' clocks")


if __name__ == "__main__":
    main()
