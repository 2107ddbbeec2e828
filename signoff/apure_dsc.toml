# Apure-DSC base revision
include = "signoff/apure_dsc.limits.toml"
design = "design.json"

[files]
synth = "build/apure_dsc/synth/apure_dsc.v"
def = "build/apure_dsc/6_final.def"
gds = "build/apure_dsc/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/apure_dsc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/apure_dsc.shift.sdc"]

# Memories, with our own behavioural models
[[macro]]
name = "fakeram7_256x256"
model = ["tb/macros/fakeram7_256x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first placement"

# Asynchronous reset pins, each into its own reset_sync
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "lnk_rst_n"]
modes = ["func"]
reason = "asynchronous at the pin, first sampled by the domain's reset synchronizer"
