#!/usr/bin/env python3
"""Signal pins of a layout by die edge, in order along each edge."""
import argparse
import csv
import re
import sys
from decimal import Decimal, InvalidOperation

EDGES = ("west", "east", "south", "north")
DEF_LAYER = re.compile(r"LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)? "
                       r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
DEF_PLACEMENT = re.compile(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
LEF_HEADER = ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE")


class PinError(Exception):
    pass


def rectangle(x_a, y_a, x_b, y_b):
    return (min(x_a, x_b), min(y_a, y_b), max(x_a, x_b), max(y_a, y_b))


# DEF
def read_def(path):
    units = die = declared = None
    lines = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                points = re.findall(r"\( (-?\d+) (-?\d+) \)", line)
                if len(points) != 2:
                    raise PinError(f"{path}: DIEAREA is not a rectangle: {line.strip()}")
                die = rectangle(*(int(value) for point in points for value in point))
            elif line.startswith("PINS "):
                declared = int(line.split()[1])
                for line in stream:
                    if line.startswith("END PINS"):
                        break
                    lines.append(line)
                else:
                    raise PinError(f"{path}: PINS section has no END PINS")
                break
    for value, what in ((units, "UNITS DISTANCE MICRONS"), (die, "DIEAREA"), (declared, "PINS section")):
        if value is None:
            raise PinError(f"{path}: no {what}")

    entries = "".join(lines).split(";")
    if entries.pop().strip():
        raise PinError(f"{path}: PINS section ends without ';'")
    if len(entries) != declared:
        raise PinError(f"{path}: PINS {declared} declared, {len(entries)} entries found")

    pins = {}
    for entry in entries:
        name, special, ports = def_pin(path, entry)
        if name in pins:
            raise PinError(f"{path}: pin {name} appears twice")
        if special:
            pins[name] = None
            continue
        shapes = []
        for port_shapes, placement in ports:
            if placement is None:
                raise PinError(f"{path}: pin {name} has a port that is not placed")
            x, y, orientation = placement
            if orientation != "N":
                raise PinError(f"{path}: pin {name} has orientation {orientation}, only N is read")
            shapes += [(layer, (x + x_low, y + y_low, x + x_high, y + y_high))
                       for layer, (x_low, y_low, x_high, y_high) in port_shapes]
        if not shapes:
            raise PinError(f"{path}: pin {name} has no shape")
        pins[name] = sorted(shapes)
    return die, units, {name: shapes for name, shapes in pins.items() if shapes is not None}


def def_pin(path, entry):
    tokens = entry.split()
    if len(tokens) < 2 or tokens[0] != "-":
        raise PinError(f"{path}: cannot read pin entry: {' '.join(tokens)}")
    name = tokens[1]

    groups = []
    for token in tokens[2:]:
        if token == "+":
            groups.append([])
        elif not groups:
            raise PinError(f"{path}: cannot read pin {name}: {' '.join(tokens)}")
        else:
            groups[-1].append(token)

    special = False
    ports = []
    for group in groups:
        statement = " ".join(group)
        layer = DEF_LAYER.fullmatch(statement)
        placement = DEF_PLACEMENT.fullmatch(statement)
        if len(group) == 2 and group[0] in ("NET", "DIRECTION", "USE"):
            continue
        if statement == "SPECIAL":
            special = True
        elif statement == "PORT":
            ports.append([[], None])
        elif layer:
            # Pins written without PORT have one implicit port
            if not ports:
                ports.append([[], None])
            ports[-1][0].append((layer.group(1), rectangle(*(int(value) for value in layer.groups()[1:]))))
        elif placement and ports and ports[-1][1] is None:
            ports[-1][1] = (int(placement.group(2)), int(placement.group(3)), placement.group(4))
        else:
            raise PinError(f"{path}: cannot read '+ {statement}' in pin {name}")
    return name, special, ports


# Abstract LEF
def read_lef(path):
    with open(path) as stream:
        tokens = re.sub(r"#[^\n]*", "", stream.read()).replace(";", " ; ").split()
    units = size = macro = pin = layer = None
    raw_pins, supplies, obstructions = {}, set(), []
    blocks = []
    index = 0

    def statement():
        nonlocal index
        try:
            end = tokens.index(";", index)
        except ValueError:
            raise PinError(f"{path}: no ';' after {' '.join(tokens[index:index + 4])}") from None
        words = tokens[index:end]
        index = end + 1
        return words

    while index < len(tokens):
        word = tokens[index]
        block = blocks[-1] if blocks else None
        following = tokens[index + 1] if index + 1 < len(tokens) else None

        if word == "END":
            if block in ("PORT", "OBS"):
                blocks.pop()
                index += 1
            elif block is None and following == "LIBRARY":
                break
            elif block and following == {"UNITS": "UNITS", "MACRO": macro, "PIN": pin}[block]:
                blocks.pop()
                index += 2
            else:
                raise PinError(f"{path}: unexpected END {following} inside {block or 'the library'}")
        elif block is None and word in ("UNITS", "MACRO"):
            if word == "MACRO":
                if macro:
                    raise PinError(f"{path}: more than one MACRO ({macro}, {following})")
                macro = following
                index += 1
            blocks.append(word)
            index += 1
        elif block is None and word in LEF_HEADER:
            statement()
        elif block == "UNITS":
            words = statement()
            if words[:2] == ["DATABASE", "MICRONS"]:
                units = int(words[2])
        elif block == "MACRO" and word == "PIN":
            pin = following
            raw_pins[pin] = []
            blocks.append("PIN")
            index += 2
        elif (block, word) in (("MACRO", "OBS"), ("PIN", "PORT")):
            blocks.append(word)
            layer = None
            index += 1
        elif block == "MACRO":
            words = statement()
            if word == "SIZE":
                if len(words) != 4 or words[2] != "BY":
                    raise PinError(f"{path}: cannot read {' '.join(words)}")
                size = words[1], words[3]
            elif word == "ORIGIN" and words[1:] != ["0", "0"]:
                raise PinError(f"{path}: ORIGIN {' '.join(words[1:])} is not read, only ORIGIN 0 0")
        elif block == "PIN":
            words = statement()
            if words[0] == "USE" and words[1:] in (["POWER"], ["GROUND"]):
                supplies.add(pin)
        elif block in ("PORT", "OBS") and word in ("LAYER", "RECT", "CLASS"):
            words = statement()
            if word == "LAYER":
                layer = words[1]
            elif word == "RECT":
                if words[1] == "MASK":
                    words = words[2:]
                if len(words) != 5 or layer is None:
                    raise PinError(f"{path}: cannot read RECT {' '.join(words[1:])}")
                if block == "PORT":
                    raw_pins[pin].append((layer, words[1:]))
                else:
                    obstructions.append(words[1:])
        else:
            raise PinError(f"{path}: cannot read '{word}' inside {block or 'the library'}")

    if blocks:
        raise PinError(f"{path}: file ends inside {blocks[-1]}")
    for value, what in ((units, "DATABASE MICRONS"), (macro, "MACRO"), (size, "SIZE")):
        if value is None:
            raise PinError(f"{path}: no {what}")

    def database(value):
        try:
            scaled = Decimal(value) * units
        except InvalidOperation:
            raise PinError(f"{path}: {value} is not a number") from None
        if scaled != scaled.to_integral_value():
            raise PinError(f"{path}: {value} is not a whole number of database units")
        return int(scaled)

    # OpenROAD abstracts keep the DEF coordinates and write the die's upper-right corner as SIZE. The OBS cover
    # the whole die, so the lower-left corner is taken from them, and from the origin when there are none.
    corners = [[database(value) for value in rect] for rect in obstructions]
    x_low = min((min(rect[0], rect[2]) for rect in corners), default=0)
    y_low = min((min(rect[1], rect[3]) for rect in corners), default=0)
    die = (x_low, y_low, database(size[0]), database(size[1]))

    pins = {}
    for name, shapes in raw_pins.items():
        if name in supplies:
            continue
        if not shapes:
            raise PinError(f"{path}: pin {name} has no shape")
        pins[name] = sorted((layer, rectangle(*(database(value) for value in rect))) for layer, rect in shapes)
    return die, units, pins


def read_layout(path):
    if path.endswith(".def"):
        return read_def(path)
    if path.endswith(".lef"):
        return read_lef(path)
    raise PinError(f"{path}: neither a .def nor a .lef file")


def edges(path, die, pins):
    found = {}
    for name, shapes in pins.items():
        touched = set()
        for layer, (x_low, y_low, x_high, y_high) in shapes:
            hits = (x_low == die[0], x_high == die[2], y_low == die[1], y_high == die[3])
            touched |= {edge for edge, hit in zip(EDGES, hits) if hit}
        if len(touched) != 1:
            raise PinError(f"{path}: pin {name} touches {' and '.join(sorted(touched)) or 'no'} edge of the die")
        found[name] = touched.pop()
    return found


def centre(shapes):
    return ((min(rect[0] for layer, rect in shapes) + max(rect[2] for layer, rect in shapes)) / 2,
            (min(rect[1] for layer, rect in shapes) + max(rect[3] for layer, rect in shapes)) / 2)


def along(edge, shapes):
    x, y = centre(shapes)
    return y if edge in ("west", "east") else x


def relative(die, pins):
    return {name: sorted((layer, (x_low - die[0], y_low - die[1], x_high - die[0], y_high - die[1]))
                         for layer, (x_low, y_low, x_high, y_high) in shapes)
            for name, shapes in pins.items()}


def main():
    parser = argparse.ArgumentParser(description="Write the signal pins of a layout by edge and order as CSV.")
    parser.add_argument("layout", metavar="DEF")
    parser.add_argument("--lef", help="abstract LEF of the same layout, whose pins must match the DEF")
    args = parser.parse_args()

    try:
        die, units, pins = read_layout(args.layout)
        pin_edges = edges(args.layout, die, pins)
        source = args.layout
        if args.lef:
            view_die, view_units, view_pins = read_layout(args.lef)
            if view_units != units:
                raise PinError(f"{args.lef} has {view_units} database units per um, {args.layout} has {units}")
            if (view_die[2] - view_die[0], view_die[3] - view_die[1]) != (die[2] - die[0], die[3] - die[1]):
                raise PinError(f"the die of {args.lef} is not the size of the die of {args.layout}")
            expected, found = relative(die, pins), relative(view_die, view_pins)
            differing = sorted(name for name in expected.keys() | found.keys() if expected.get(name) != found.get(name))
            if differing:
                raise PinError(f"{len(differing)} pins of {args.lef} differ from {args.layout}: "
                               + ", ".join(differing[:5]) + (", ..." if len(differing) > 5 else ""))
            source += f" with the pins of {args.lef}"
    except (PinError, OSError) as error:
        sys.exit(f"pin_order.py: {error}")

    width, height = (die[2] - die[0]) / units, (die[3] - die[1]) / units
    print(f"# Generated by scripts/pin_order.py from {source} (die {width:.3f} x {height:.3f} um, lower-left at "
          f"{die[0] / units:.3f} {die[1] / units:.3f}, centres in absolute layout coordinates); do not edit")
    writer = csv.writer(sys.stdout, lineterminator="\n")
    writer.writerow(["pin", "edge", "order", "layer", "x_um", "y_um"])
    for edge in EDGES:
        names = sorted((name for name in pins if pin_edges[name] == edge),
                       key=lambda name: (along(edge, pins[name]), name))
        for order, name in enumerate(names, 1):
            x, y = centre(pins[name])
            layers = "/".join(sorted({layer for layer, rect in pins[name]}))
            writer.writerow([name, edge, order, layers, f"{x / units:.3f}", f"{y / units:.3f}"])


if __name__ == "__main__":
    main()
