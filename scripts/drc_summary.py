#!/usr/bin/env python3
"""Router violations by kind, layer and net class, with where the signal ones lie."""
import collections
import re
import sys

text = open(sys.argv[1]).read()
markers = re.findall(r"violation type: (.*?)\n\tsrcs: (.*?)\n(?:\tcomment:.*?\n)?"
                     r"\tbbox = \(\s*([\d.]+), ([\d.]+)\s*\) - \(\s*([\d.]+), ([\d.]+)\s*\) on Layer (\S+)", text)

counts = collections.Counter()
columns = collections.Counter()
for kind, sources, x_low, y_low, x_high, y_high, layer in markers:
    nets = set(re.findall(r"net:(\S+)", sources))
    supplies = nets & {"VDD", "VSS"}
    if nets and nets == supplies:
        group = "VDD with VSS" if len(supplies) == 2 else "one supply"
    else:
        group = "signal and supply" if supplies else "signal"
        columns[int(float(x_low) // 10) * 10] += 1
    counts[(group, kind, layer)] += 1

print(f"{'markers':>8}  {'nets':<18} {'kind':<18} layer")
for (group, kind, layer), count in sorted(counts.items(), key=lambda item: -item[1]):
    print(f"{count:>8}  {group:<18} {kind:<18} {layer}")
print(f"{len(markers):>8}  in all")
print("signal markers by x (um): " + ", ".join(f"{x}-{x + 10}: {n}" for x, n in sorted(columns.items())))
