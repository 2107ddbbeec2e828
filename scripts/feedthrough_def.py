#!/usr/bin/env python3
"""Copy of a routed DEF with one wire of the top's feedthroughs on every reserved track.

Each wire is a net of its own with an input pin at its north end, where it leaves the block, as it comes from
the receiver PHY. Extraction then counts its coupling to our wires as it does between signal nets. A net without
a pin, or a special net, served neither: the first left a parasitics file that the timer could not read, and
the second was no neighbour to our wires in extraction.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_in")
parser.add_argument("def_out")
parser.add_argument("tech_lef")
parser.add_argument("--layer", default="M7")
parser.add_argument("--step", type=int, default=3, help="every this many tracks is reserved")
args = parser.parse_args()

with open(args.def_in) as source:
    text = source.read()
with open(args.tech_lef) as source:
    lef = source.read()

die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
tracks = re.search(rf"^TRACKS X (-?\d+) DO (\d+) STEP (\d+) LAYER {args.layer} ;", text, re.M)
nets = re.search(r"^NETS (\d+) ;", text, re.M)
pins = re.search(r"^PINS (\d+) ;", text, re.M)
end_nets = text.find("\nEND NETS")
end_pins = text.find("\nEND PINS")
layer = re.search(rf"^LAYER {args.layer}\b(.*?)^END {args.layer}\b", lef, re.M | re.S)
width = layer and re.search(r"^\s*WIDTH ([\d.]+) ;", layer.group(1), re.M)
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
if not (die and tracks and nets and pins and width and units) or min(end_nets, end_pins) < 0 or "feedthrough_" in text:
    sys.exit("feedthrough_def: DIEAREA, UNITS, PINS, NETS, or the layer's TRACKS X or width not found, "
             "or feedthroughs already there")

# Minimum-width wires over the die's height, each with a pin one track pitch long at the top end
y_low, y_high = int(die.group(2)), int(die.group(4))
first, count, step = (int(value) for value in tracks.groups())
half_width = round(float(width.group(1)) * int(units.group(1)) / 2)
net_lines = []
pin_lines = []
for index in range(0, count, args.step):
    x = first + index * step
    name = f"feedthrough_{len(net_lines)}"
    net_lines.append(f"- {name} ( PIN {name} )\n  + ROUTED {args.layer} ( {x} {y_low + half_width} ) "
                     f"( * {y_high - half_width} )\n  + USE SIGNAL ;\n")
    pin_lines.append(f"    - {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n      + PORT\n"
                     f"        + LAYER {args.layer} ( {-half_width} {-step} ) ( {half_width} 0 )\n"
                     f"        + FIXED ( {x} {y_high} ) N ;\n")

edits = sorted([(pins.start(), pins.end(), f"PINS {int(pins.group(1)) + len(pin_lines)} ;"),
                (end_pins + 1, end_pins + 1, "".join(pin_lines)),
                (nets.start(), nets.end(), f"NETS {int(nets.group(1)) + len(net_lines)} ;"),
                (end_nets + 1, end_nets + 1, "".join(net_lines))])
with open(args.def_out, "w") as target:
    done = 0
    for begin, finish, insert in edits:
        target.write(text[done:begin])
        target.write(insert)
        done = finish
    target.write(text[done:])
print(f"{len(net_lines)} feedthrough wires on {args.layer}, x from {first} to "
      f"{first + (count - 1) // args.step * args.step * step}, y {y_low + half_width} to {y_high - half_width}")
