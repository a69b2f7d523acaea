#!/usr/bin/env python3
"""Compare two files of runs/reports/clock_sink_arrivals.tcl sink by sink."""
import re
import statistics
import sys
import tkinter

tcl = tkinter.Tcl()


def read(path):
    sinks = {}
    with open(path) as handle:
        for line in handle:
            pin, arrival, chain = tcl.splitlist(line)
            sinks[pin] = (float(arrival), tcl.splitlist(chain))
    return sinks


def spread(values):
    return max(values) - min(values)


before_path, after_path = sys.argv[1], sys.argv[2]
before = read(before_path)
after = read(after_path)
common = sorted(set(before) & set(after))
if not common:
    sys.exit("FAIL no sink in both files")
print(f"sinks: {len(before)} in {before_path}, {len(after)} in {after_path}, {len(common)} in both")
delta = [after[pin][0] - before[pin][0] for pin in common]
print(f"late arrival, first file:  {min(before[p][0] for p in common):.1f} to {max(before[p][0] for p in common):.1f} ps")
print(f"late arrival, second file: {min(after[p][0] for p in common):.1f} to {max(after[p][0] for p in common):.1f} ps")
print(f"change per sink: {min(delta):.1f} to {max(delta):.1f} ps, mean {statistics.mean(delta):.1f}")

# by clock tree, named after the leaf buffer (clkbuf_leaf_N_TREE or
# clkbuf_L_N_M_TREE), with the indices of gated clocks folded together
def tree(chain):
    for name in chain:
        found = re.match(r"clkbuf_(?:leaf_\d+|\d+_\d+_(?:\d+|_f))_(.*)$", name)
        if found:
            return re.sub(r"\[\d+\]", "[*]", found.group(1))
    return "no clock buffer"


groups = {}
for pin in common:
    groups.setdefault(tree(after[pin][1]), []).append(pin)
print("by clock tree: sinks, first file min/max, second file min/max, change min/mean/max (ps)")
for name, pins in sorted(groups.items(), key=lambda item: -len(item[1])):
    first = [before[p][0] for p in pins]
    second = [after[p][0] for p in pins]
    change = [b - a for a, b in zip(first, second)]
    print(f"  {name:52s} {len(pins):6d}  {min(first):6.1f} {max(first):6.1f}  {min(second):6.1f} {max(second):6.1f}"
          f"  {min(change):+6.1f} {statistics.mean(change):+6.1f} {max(change):+6.1f}")

leaves = {}
for pin in common:
    chain = after[pin][1]
    leaves.setdefault(chain[0] if chain else "none", []).append(pin)
inside_before = [spread([before[p][0] for p in pins]) for pins in leaves.values() if len(pins) > 1]
inside_after = [spread([after[p][0] for p in pins]) for pins in leaves.values() if len(pins) > 1]
means_before = [statistics.mean(before[p][0] for p in pins) for pins in leaves.values()]
means_after = [statistics.mean(after[p][0] for p in pins) for pins in leaves.values()]
print(f"leaf drivers: {len(leaves)}")
print(f"  spread inside one leaf, median and worst: first {statistics.median(inside_before):.1f} / {max(inside_before):.1f} ps,"
      f" second {statistics.median(inside_after):.1f} / {max(inside_after):.1f} ps")
print(f"  leaf means: first {min(means_before):.1f} to {max(means_before):.1f} ps, second {min(means_after):.1f} to {max(means_after):.1f} ps")
