#!/usr/bin/env python3
"""Bad copy of a level's netlist for the clock-transition check: the clock
leaf buffer with the most loads becomes a BUFx2, so its loads' slew rises
well over the limit while the parasitics still fit the netlist."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("out")
args = parser.parse_args()

text = open(args.netlist).read()

# Leaf buffers of the tree and the nets that they drive
instance = re.compile(r"^\s*(BUFx\w+_ASAP7_75t_\w+)\s+(clkbuf_leaf_\S+)\s*\((.*?)\);", re.M | re.S)
leaves = []
for match in instance.finditer(text):
    output = re.search(r"\.Y\(([^)]+)\)", match.group(3))
    if output:
        leaves.append((match.group(1), match.group(2), output.group(1).strip(), match.start(1)))
if not leaves:
    sys.exit("clock-transition-bad: no clock leaf buffer in " + args.netlist)


def loads(net):
    return len(re.findall(r"\.\w+\(" + re.escape(net) + r"\)", text)) - 1


master, name, net, start = max(leaves, key=lambda leaf: loads(leaf[2]))
weak = "BUFx2_ASAP7_75t_R"
open(args.out, "w").write(text[:start] + weak + text[start + len(master):])
print(f"clock-transition-bad: {name} ({master}, {loads(net)} loads on {net}) becomes {weak}")
