"""Summary of the top's clock paths (generator of runs/reports/clock_tree_fifth_eco2.txt).

Reads the file that runs/reports/clock_tree_paths.tcl writes (one Tcl list per
clock pin: pin, master, arrival, x, y and the chain of drivers back to clk)
and prints, for the top's own sinks (registers and SRAM clock pins, not the
engines' pins): the arrival spread at the leaf drivers' inputs and outputs,
the drivers at each depth from clk with their output arrivals, the sinks by
kind of branch (gated or free, and how many of the clock stage's balance
buffers lie on the path), and the chains of the earliest and latest sinks.
Usage: $PYTHON_EXE runs/reports/clock_tree_paths.py PATHS_FILE
Not a check.
"""
import sys
import tkinter
from collections import Counter, defaultdict

tcl = tkinter.Tcl()
sinks = []
for line in open(sys.argv[1]):
    name, ref, arrival, x, y, chain = tcl.splitlist(line.strip())
    drivers = [tcl.splitlist(c) for c in tcl.splitlist(chain)]
    sinks.append((name, ref, float(arrival), float(x), float(y), drivers))
if not sinks:
    sys.exit("no clock pins read")
top = [s for s in sinks if not s[1].startswith("dru_engine")]


def stats(values):
    v = sorted(values)
    n = len(v)
    return "n %5d min %.1f p10 %.1f med %.1f p90 %.1f max %.1f" % (
        n, v[0], v[n // 10], v[n // 2], v[n * 9 // 10], v[-1])


print("top sinks (registers and SRAM clock pins)   ", stats(s[2] for s in top))
print("leaf driver input arrival                   ", stats(float(s[5][0][2]) for s in top))
print("leaf driver output arrival                  ", stats(float(s[5][0][3]) for s in top))
print("leaf driver output to pin (wire)            ", stats(s[2] - float(s[5][0][3]) for s in top))
print()
print("drivers at each depth from clk (top sinks' paths): count, output arrival range, masters")
depth = max(len(s[5]) for s in top)
for level in range(1, depth + 1):
    seen = {}
    for s in top:
        chain = list(reversed(s[5]))
        if len(chain) >= level:
            d = chain[level - 1]
            seen[d[0]] = (float(d[3]), d[1])
    if not seen:
        continue
    arrivals = [a for a, _ in seen.values()]
    masters = Counter(m.replace("_ASAP7_75t", "") for _, m in seen.values())
    print("  depth %2d  %4d drivers  %.1f to %.1f ps  %s" % (
        level, len(seen), min(arrivals), max(arrivals),
        ", ".join("%s %d" % kv for kv in masters.most_common(4))))
print()
print("top sinks by branch: gated (a clock gate on the path) or free, balance buffers on the path")
groups = defaultdict(list)
for s in top:
    names = [d[0] for d in s[5]]
    masters = [d[1] for d in s[5]]
    gated = "gated" if any(m.startswith("ICG") for m in masters) else "free"
    balance = sum(1 for n in names if "clock_balance_buffer" in n)
    groups[(gated, balance)].append(s[2])
for key in sorted(groups):
    print("  %-5s %d balance buffers  %s" % (key[0], key[1], stats(groups[key])))
print()
top.sort(key=lambda s: s[2])
for title, part in (("earliest", top[:3]), ("latest", top[-3:])):
    print(title + " sinks, drivers from clk (name master output arrival):")
    for s in part:
        print("  %.1f %s %s at (%.0f, %.0f)" % (s[2], s[0], s[1].replace("_ASAP7_75t", ""), s[3], s[4]))
        for d in reversed(s[5]):
            print("      %-32s %-10s %.1f" % (d[0][-32:], d[1].replace("_ASAP7_75t", ""), float(d[3])))
