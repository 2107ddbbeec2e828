#!/usr/bin/env python3
"""Flow gate: the layout logs and reports through placement, for what CI refuses."""
import pathlib
import re
import sys

logs = pathlib.Path(sys.argv[1])
build = logs.parent
stages = ["2_floorplan", "3_1_scan", "3_2_global", "3_3_repair", "3_4_place"]
text = {stage: (logs / f"{stage}.log").read_text(errors="replace") for stage in stages}

checks = []

# A constraint that matches nothing
unmatched = [line for stage in stages for line in text[stage].splitlines()
             if re.search(r"STA-\d+\].*(not found|matches nothing|no objects)", line)]
checks.append(("constraints match", not unmatched, unmatched[:3]))

# Unconstrained endpoints, from check_setup after placement
setup = (build / "reports" / "3_4_place.check_setup.rpt").read_text(errors="replace")
unconstrained = [line for line in setup.splitlines() if line.strip()]
checks.append(("endpoints constrained", not unconstrained, unconstrained[:3]))

# Illegal macros and placement
illegal = [line for line in text["3_4_place"].splitlines()
           if re.search(r"(DPL-\d+\].*(overlap|outside|not legal|violation))|illegal macro", line, re.I)]
checks.append(("macros and cells legal", not illegal, illegal[:3]))

# Unconnected supply pins and shapes
unconnected = [line for line in text["3_4_place"].splitlines() if re.search(r"PSM-00(38|39|69)\]", line)]
connected = all(f"All shapes on net {net} are connected" in text["3_4_place"] for net in ("VDD", "VSS"))
checks.append(("supplies connected", connected and not unconnected, unconnected[:3]))

failed = 0
for name, ok, lines in checks:
    print(f"{'PASS' if ok else 'FAIL'} {name}")
    for line in lines:
        print(f"     {line.strip()[:160]}")
    failed += not ok
print(f"{len(checks) - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
