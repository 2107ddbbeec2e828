#!/usr/bin/env python3
"""Copy of a layout netlist for eqcheck: scan outputs become inner wires, and cells without pins go."""
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"\boutput\s+\[15:0\]\s+scan_out\s*;", "wire [15:0] scan_out;", text)
header_end = text.index(";")
header = re.sub(r",\s*scan_out\b", "", text[:header_end])
header = re.sub(r"\bscan_out\s*,", "", header)
text = header + text[header_end:]
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
sys.stdout.write(text)
