#!/usr/bin/env python3
"""A copy of a level's parasitics in which the leaf clock net with the most registers carries a hundred
times its capacitance, so that its registers are clocked late and the clock check must fail on skew.

    tests/cases/heavy_clock_net.py IN.spef OUT.spef      (make clock-tree-fault)
"""
import re
import sys

FACTOR = 100.0

source, target = sys.argv[1], sys.argv[2]
with open(source) as handle:
    lines = handle.read().split("\n")

# net names behind the name map, and the register clock pins of each leaf clock net
names = {}
clock_loads = {}
net = None
in_map = False
for line in lines:
    words = line.split()
    if words[:1] == ["*NAME_MAP"] or (in_map and words[:1] and not words[0][1:].isdigit()):
        in_map = words[0] == "*NAME_MAP"
    elif in_map and len(words) == 2:
        names[words[0]] = words[1]
    elif words[:1] == ["*D_NET"]:
        net = words[1]
    elif net and words[:1] == ["*I"] and words[1].endswith(":CLK") and words[2] == "I":
        clock_loads[net] = clock_loads.get(net, 0) + 1
leaves = [key for key in clock_loads if re.match(r"clknet_leaf_", names.get(key, key))]
if not leaves:
    sys.exit("heavy clock net: no leaf clock net found in " + source)
heavy = max(leaves, key=lambda key: (clock_loads[key], key))

# scale the net's total and every capacitance of its section
section = None
inside = False
for index, line in enumerate(lines):
    words = line.split()
    if words[:1] == ["*D_NET"]:
        inside = words[1] == heavy
        if inside:
            lines[index] = "*D_NET %s %g" % (heavy, float(words[2]) * FACTOR)
        section = None
    elif inside and words[:1] and words[0].startswith("*") and not words[0][1:].isdigit():
        section = words[0]
        if section == "*END":
            inside = False
    elif inside and section == "*CAP" and len(words) in (3, 4):
        words[-1] = "%g" % (float(words[-1]) * FACTOR)
        lines[index] = " ".join(words)

with open(target, "w") as handle:
    handle.write("\n".join(lines))
print("heavy clock net: %s (%d registers) at %g times its capacitance"
      % (names.get(heavy, heavy), clock_loads[heavy], FACTOR))
