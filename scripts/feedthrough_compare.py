#!/usr/bin/env python3
"""Compare two sign-off timing runs of one layout, without and with the top's feedthrough wires.

Usage: feedthrough_compare.py WITHOUT_DIR WITH_DIR

Each folder is the --out of a sign-off run that holds timing/MODE/CORNER/ and parasitics/SS.spef. The report
gives, per mode, corner and clock, the worst setup and hold slack both ways and the number of ends that lose more
than 5 ps, and for the worst setup path of each clock at SS in the func mode the capacitance that the feedthroughs
add to each of its nets. Extraction grounds couplings under its threshold, so the added capacitance is read as the
change in each net's total, not from the coupling entries alone.
"""
import glob
import os
import re
import sys
from collections import defaultdict

LOSS_PS = 5.0
SCALE = 1000.0  # ns and pF in the files, ps and fF here


def fail(message):
    sys.exit(f"feedthrough_compare: {message}")


def read_table(path):
    """Slack per end and check, and the clock of each register's instance."""
    slacks = {}
    clocks = {}
    with open(path) as source:
        for line in source:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack":
                if len(fields) != 7:
                    fail(f"unexpected slack row in {path}: {line!r}")
                slacks[(fields[1], fields[5])] = float(fields[4]) * SCALE
            elif fields[0] == "sink":
                clocks[fields[2].rsplit("/", 1)[0]] = fields[1]
    if not slacks:
        fail(f"no slack rows in {path}")
    return slacks, clocks


def read_groups(path):
    """Worst slack and path of each path group, from a report of the worst paths."""
    groups = {}
    for block in open(path).read().split("Startpoint: ")[1:]:
        group = re.search(r"^Path Group: (.+)$", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (group and slack):
            fail(f"a path in {path} has no group or slack")
        name = group.group(1).strip()
        if name not in groups:
            start = block.split()[0]
            arrival = block[:block.index("data arrival time")]
            pins = re.findall(r"^\s+(?:-?[\d.]+\s+){3,5}[v^]\s+(\S+)\s+\(", arrival, re.M)
            first = next((index for index, pin in enumerate(pins) if pin == start or pin.startswith(start + "/")), None)
            if first is None:
                fail(f"the start {start} is not on its path in {path}")
            end = re.search(r"^Endpoint: (\S+)", block, re.M)
            groups[name] = (float(slack.group(1)) * SCALE, pins[first:], start, end.group(1) if end else "?")
    return groups


def read_parasitics(path):
    """Total capacitance of each net by name, and the net of each pin."""
    names = {}
    total = {}
    pin_net = {}
    net = None
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*D_NET"):
                _, key, value = line.split()
                net = names.get(key, key)
                total[net] = float(value)
                section = None
            elif line.startswith(("*CONN", "*CAP", "*RES", "*END")):
                section = line.strip()
            elif net is None:
                match = re.match(r"^(\*\d+) (\S+)$", line)
                if match:
                    names[match.group(1)] = match.group(2).replace("\\", "")
            elif section == "*CONN" and line.startswith(("*I ", "*P ")):
                node = line.split()[1]
                instance, _, terminal = node.rpartition(":")
                pin_net[f"{names.get(instance, instance)}/{terminal}" if instance else node] = net
    if not total:
        fail(f"no nets in {path}")
    return total, pin_net


without_dir, with_dir = (sys.argv[1:3] if len(sys.argv) == 3 else fail(__doc__))
tables = sorted(glob.glob(os.path.join(without_dir, "timing", "*", "*", "sta.tsv")))
if not tables:
    fail(f"no timing tables under {without_dir}")

print("Mode   Corner  Clock     Setup without  Setup with  Hold without  Hold with  Setup ends -5 ps  Hold ends -5 ps")
for table in tables:
    mode, corner = table.split(os.sep)[-3:-1]
    other = os.path.join(with_dir, "timing", mode, corner, "sta.tsv")
    if not os.path.exists(other):
        fail(f"{other} is missing")
    before, clocks = read_table(table)
    after, _ = read_table(other)
    losses = defaultdict(lambda: [0, 0])
    alone = len(set(before) ^ set(after))
    if alone:
        print(f"{mode:6} {corner:7} {alone} ends are timed in one run only")
    for (kind, end), slack in before.items():
        if (kind, end) not in after:
            continue
        if slack - after[(kind, end)] > LOSS_PS:
            clock = clocks.get(end.rsplit("/", 1)[0], "port or macro")
            losses[clock][0 if kind == "max" else 1] += 1
    groups = {}
    for side, name in (("setup", "setup.rpt"), ("hold", "hold.rpt")):
        for run, folder in (("without", without_dir), ("with", with_dir)):
            for group, (slack, *_) in read_groups(os.path.join(folder, "timing", mode, corner, name)).items():
                groups.setdefault(group, {})[f"{side} {run}"] = slack
    for group in sorted(groups):
        values = [groups[group].get(key) for key in ("setup without", "setup with", "hold without", "hold with")]
        text = ["%.1f" % value if value is not None else "-" for value in values]
        print(f"{mode:6} {corner:7} {group:9} {text[0]:>13}  {text[1]:>10}  {text[2]:>12}  {text[3]:>9}  "
              f"{losses[group][0]:16}  {losses[group][1]:15}")
    for clock in sorted(set(losses) - set(groups)):
        print(f"{mode:6} {corner:7} {clock:9} {'':>13}  {'':>10}  {'':>12}  {'':>9}  "
              f"{losses[clock][0]:16}  {losses[clock][1]:15}")

# The worst setup path of each clock, func mode at SS, with the wires
total_before, _ = read_parasitics(os.path.join(without_dir, "parasitics", "SS.spef"))
total_after, pin_net = read_parasitics(os.path.join(with_dir, "parasitics", "SS.spef"))
if not any(name.startswith("feedthrough_") for name in total_after):
    fail(f"no feedthrough nets in {with_dir}")
added = sum(total_after[net] - total_before[net] for net in total_before if net in total_after)
grown = sum(1 for net in total_before if total_after.get(net, 0) - total_before[net] > 1e-4)
print()
print(f"Capacitance added to our nets: {added:.2f} pF in all, over 0.1 fF on {grown} nets")
print()
print("Worst setup path at SS, func, with the wires: nets beside a reserved track")
for group, (slack, pins, start, end) in sorted(read_groups(os.path.join(with_dir, "timing", "func", "SS",
                                                                          "setup.rpt")).items()):
    print(f"{group}: slack {slack:.1f} ps, {start} to {end}")
    seen = set()
    for pin in pins:
        net = pin_net.get(pin)
        if net is None or net in seen:
            continue
        seen.add(net)
        grew = (total_after[net] - total_before.get(net, total_after[net])) * SCALE
        if grew > 0.01:
            print(f"  {net}: {total_before[net] * SCALE:.2f} to {total_after[net] * SCALE:.2f} fF (+{grew:.2f})")
