#!/usr/bin/env python3
"""Routed length of every clock net (clknet_*) in a DEF, summed by clock tree and by leaf or upper net."""
import re
import statistics
import sys

coordinate = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
lengths = {}
units = None
in_nets = False
name = None
with open(sys.argv[1]) as handle:
    for line in handle:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("NETS "):
            in_nets = True
            continue
        if not in_nets:
            continue
        if line.startswith("END NETS"):
            break
        text = line.strip()
        if text.startswith("- "):
            net = text.split()[1]
            name = net if net.startswith("clknet") else None
            routed = False
            last = None
            if name:
                lengths[name] = 0
            continue
        if name is None:
            continue
        if "ROUTED" in text:
            routed = True
        if not routed:
            continue
        if "ROUTED" in text or text.startswith("NEW"):
            last = None
        for found in coordinate.finditer(text):
            x, y = found.groups()
            x = last[0] if x == "*" else int(x)
            y = last[1] if y == "*" else int(y)
            if last is not None:
                lengths[name] += abs(x - last[0]) + abs(y - last[1])
            last = (x, y)
if units is None or not lengths:
    sys.exit("FAIL no units or no clock net in the DEF")


def tree(net):
    for key in ("row_clock", "history_clock", "pair_clock", "entry_clock", "high_clock", "low_clock", "clk_regs"):
        if key in net:
            return key
    return "other"


groups = {}
for net, length in lengths.items():
    groups.setdefault((tree(net), "leaf" if "_leaf_" in net else "upper"), []).append(length / units)
print("clock tree       nets   kind    mean um   max um   total um")
for (key, kind), values in sorted(groups.items()):
    print(f"{key:14s} {len(values):6d}   {kind:5s} {statistics.mean(values):8.1f} {max(values):8.1f} {sum(values):10.0f}")
print("longest nets:")
for length, net in sorted(((length / units, net) for net, length in lengths.items()), reverse=True)[:10]:
    print(f"  {length:7.1f} {net}")
