#!/usr/bin/env python3
"""Simulation modules for the LVT and SLVT cells, each a wrapper of the kit's RVT model of the same cell.

The kit ships Verilog models for RVT only. The threshold does not change a cell's function, so the wrappers let a
netlist that mixes thresholds run on those models unchanged.
"""
import re
import sys

HEADER = re.compile(r"^module\s+(\w+)_ASAP7_75t_R\s*(?:\(([^)]*)\))?\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.M)


def wrappers(text):
    for header in HEADER.finditer(text):
        cell, ports = header.group(1), header.group(2) or ""
        ports = [port.strip() for port in ports.split(",") if port.strip()]
        body = text[header.end():text.index("endmodule", header.end())]
        declarations = [f"  {kind} {names.strip()};" for kind, names in DECLARATION.findall(body)]
        connections = ", ".join(f".{port}({port})" for port in ports)
        for vt in ("L", "SL"):
            lines = [f"module {cell}_ASAP7_75t_{vt} ({', '.join(ports)});"] if ports else [f"module {cell}_ASAP7_75t_{vt};"]
            lines += declarations
            if ports:
                lines.append(f"  {cell}_ASAP7_75t_R rvt ({connections});")
            lines.append("endmodule\n")
            yield "\n".join(lines)


def main():
    print("`timescale 1ns/10ps\n")
    for path in sys.argv[1:]:
        with open(path) as source:
            for module in wrappers(source.read()):
                print(module)


if __name__ == "__main__":
    main()
