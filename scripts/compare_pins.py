#!/usr/bin/env python3
"""Check that a layout revision keeps the west, east and south pins of its base and the order of its north pins."""
import sys

from pin_order import PinError, along, edges, read_layout, relative


def describe(shapes, units):
    return ", ".join(f"{layer} ({' '.join(f'{value / units:.3f}' for value in rect)})" for layer, rect in shapes)


if len(sys.argv) != 3:
    sys.exit("usage: compare_pins.py BASE REVISION (each a DEF or an abstract LEF)")
base_path, revision_path = sys.argv[1:]

try:
    base_die, units, base_pins = read_layout(base_path)
    revision_die, revision_units, revision_pins = read_layout(revision_path)
    if revision_units != units:
        raise PinError(f"{revision_path} has {revision_units} database units per um, {base_path} has {units}")
    base_edges = edges(base_path, base_die, base_pins)
    revision_edges = edges(revision_path, revision_die, revision_pins)
except (PinError, OSError) as error:
    print(f"PIN CHECK FAIL: {error}")
    sys.exit(1)

problems = []
base_width, revision_width = base_die[2] - base_die[0], revision_die[2] - revision_die[0]
if base_width != revision_width:
    problems.append(f"die width {base_width / units:.3f} um in the base, "
                    f"{revision_width / units:.3f} um in the revision")
# Two DEFs share one coordinate system, so their dies must also start at the same corner.
if base_path.endswith(".def") and revision_path.endswith(".def") and base_die[:2] != revision_die[:2]:
    problems.append(f"die lower-left ({base_die[0] / units:.3f} {base_die[1] / units:.3f}) in the base, "
                    f"({revision_die[0] / units:.3f} {revision_die[1] / units:.3f}) in the revision")

# Names and edges
for name in sorted(base_pins.keys() - revision_pins.keys()):
    problems.append(f"{name}: {base_edges[name]} pin of the base missing from the revision")
for name in sorted(revision_pins.keys() - base_pins.keys()):
    problems.append(f"{name}: {revision_edges[name]} pin of the revision not in the base")
common = base_pins.keys() & revision_pins.keys()
for name in sorted(common):
    if base_edges[name] != revision_edges[name]:
        problems.append(f"{name}: moved from the {base_edges[name]} edge to the {revision_edges[name]} edge")

# West, east and south shapes
# Shapes are compared from each die's lower-left corner, so a DEF can be compared with an abstract LEF.
base_shapes, revision_shapes = relative(base_die, base_pins), relative(revision_die, revision_pins)
side_count = sum(edge != "north" for edge in base_edges.values())
identical = 0
for name in sorted(name for name in common if base_edges[name] == revision_edges[name] != "north"):
    if base_shapes[name] == revision_shapes[name]:
        identical += 1
    else:
        problems.append(f"{name}: {base_edges[name]} pin at {describe(base_pins[name], units)} in the base, "
                        f"{describe(revision_pins[name], units)} in the revision")

# North order
north = [name for name in common if base_edges[name] == revision_edges[name] == "north"]
base_order = sorted(north, key=lambda name: (along("north", base_pins[name]), name))
revision_order = sorted(north, key=lambda name: (along("north", revision_pins[name]), name))
for position, (base_name, revision_name) in enumerate(zip(base_order, revision_order), 1):
    if base_name != revision_name:
        problems.append(f"north pin {position} from the west is {base_name} in the base, "
                        f"{revision_name} in the revision")

for problem in problems:
    print(problem)
if problems:
    plural = "s" if len(problems) > 1 else ""
    print(f"PIN CHECK FAIL: {len(problems)} problem{plural} between {base_path} and {revision_path}, "
          f"{identical} of {side_count} west, east and south pins identical")
    sys.exit(1)
print(f"PIN CHECK PASS: {identical} west, east and south pins identical, {len(north)} north pins in order")
