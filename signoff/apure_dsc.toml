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

# Supply feed
# The top feeds each rail from its bump array, 50 um apart in both directions, VSS offset from VDD by 25 um
# in x and y. Each bump is one source point on the M9 strap of its net under the bump centre.
[power]
sources.VDD = [
    ["M9", 24.932, 25.0], ["M9", 74.852, 25.0], ["M9", 124.772, 25.0], ["M9", 174.692, 25.0], ["M9", 224.612, 25.0], ["M9", 274.532, 25.0], ["M9", 324.452, 25.0], ["M9", 374.372, 25.0],
    ["M9", 24.932, 75.0], ["M9", 74.852, 75.0], ["M9", 124.772, 75.0], ["M9", 174.692, 75.0], ["M9", 224.612, 75.0], ["M9", 274.532, 75.0], ["M9", 324.452, 75.0], ["M9", 374.372, 75.0],
    ["M9", 24.932, 125.0], ["M9", 74.852, 125.0], ["M9", 124.772, 125.0], ["M9", 174.692, 125.0], ["M9", 224.612, 125.0], ["M9", 274.532, 125.0], ["M9", 324.452, 125.0], ["M9", 374.372, 125.0],
    ["M9", 24.932, 175.0], ["M9", 74.852, 175.0], ["M9", 124.772, 175.0], ["M9", 174.692, 175.0], ["M9", 224.612, 175.0], ["M9", 274.532, 175.0], ["M9", 324.452, 175.0], ["M9", 374.372, 175.0],
    ["M9", 24.932, 225.0], ["M9", 74.852, 225.0], ["M9", 124.772, 225.0], ["M9", 174.692, 225.0], ["M9", 224.612, 225.0], ["M9", 274.532, 225.0], ["M9", 324.452, 225.0], ["M9", 374.372, 225.0],
]
sources.VSS = [
    ["M9", 49.892, 50.0], ["M9", 99.812, 50.0], ["M9", 149.732, 50.0], ["M9", 199.652, 50.0], ["M9", 249.572, 50.0], ["M9", 299.492, 50.0], ["M9", 349.412, 50.0], ["M9", 399.332, 50.0],
    ["M9", 49.892, 100.0], ["M9", 99.812, 100.0], ["M9", 149.732, 100.0], ["M9", 199.652, 100.0], ["M9", 249.572, 100.0], ["M9", 299.492, 100.0], ["M9", 349.412, 100.0], ["M9", 399.332, 100.0],
    ["M9", 49.892, 150.0], ["M9", 99.812, 150.0], ["M9", 149.732, 150.0], ["M9", 199.652, 150.0], ["M9", 249.572, 150.0], ["M9", 299.492, 150.0], ["M9", 349.412, 150.0], ["M9", 399.332, 150.0],
    ["M9", 49.892, 200.0], ["M9", 99.812, 200.0], ["M9", 149.732, 200.0], ["M9", 199.652, 200.0], ["M9", 249.572, 200.0], ["M9", 299.492, 200.0], ["M9", 349.412, 200.0], ["M9", 399.332, 200.0],
    ["M9", 49.892, 250.0], ["M9", 99.812, 250.0], ["M9", 149.732, 250.0], ["M9", 199.652, 250.0], ["M9", 249.572, 250.0], ["M9", 299.492, 250.0], ["M9", 349.412, 250.0], ["M9", 399.332, 250.0],
]
