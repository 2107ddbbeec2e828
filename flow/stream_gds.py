# GDS of the final DEF, with the cells' layouts merged in (klayout -zz -rd def=DEF -rd gds=GDS -r)
import os
import re

import pya

# Reader set-up
# The platform's technology file gives the layer map. Its LEF path counts from the DEF's folder, so the
# LEFs are named here in full.
technology = pya.Technology()
technology.load(os.environ["KLAYOUT_TECH_FILE"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.environ["TECH_LEF"]] + os.environ["SC_LEFS"].split() + os.environ["MACRO_LEFS"].split()
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = os.environ["GDS_FILES"].split()
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# Cells without a layout
allowed = re.compile(os.environ["GDS_ALLOW_EMPTY"])
empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.bbox().empty())
refused = [name for name in empty if not allowed.fullmatch(name)]
print("empty cells:", " ".join(empty) or "none")
if refused:
    raise SystemExit("no layout for " + " ".join(refused))

# Vias, which a wrong LEF path drops with a warning only
for name in ["V2", "V3", "V4", "V5", "V6"]:
    index = layout.find_layer(pya.LayerInfo(name))
    count = pya.Region(top.begin_shapes_rec(index)).count() if index is not None else 0
    print(f"{name} cuts: {count}")
    if count == 0:
        raise SystemExit(f"no {name} cuts in {top.name}")

layout.write(globals()["gds"])
print(f"wrote {globals()['gds']}: {top.name}, {layout.cells()} cells")
