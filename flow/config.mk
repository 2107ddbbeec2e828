# Apure-DSC flow settings

export DESIGN_NAME = apure_dsc
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export NUM_CORES = 8

# Libraries
# LVT and RVT carry the logic. SLVT is allowed for the core clock's longest paths and must stay at or below
# 28% of the cells.
export ASAP7_USE_VT = LVT RVT SLVT
VT_TAGS = $(patsubst %VT,%,$(ASAP7_USE_VT))
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SLOW_LIB_FILES = $(foreach vt,$(VT_TAGS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
export FAST_LIB_FILES = $(foreach vt,$(VT_TAGS),$(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_FF_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_FF_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_FF_nldm_211120.lib.gz)

# Macros
export MACRO_NAMES = fakeregfile_128x64 fakeram_256x64 fakeram7_256x256
export MACRO_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export MACRO_LIBS = $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

# Synthesis
# DFFHQx4 has no scan twin, and scan flops come only from the scan step. Synthesis infers clock gates of one
# kind (ICGx1 RVT, as the clock_gate wrapper uses), so every other ICG stays barred.
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL \
	ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
export SDC_FILE = constraints/apure_dsc.func.sdc
export SHIFT_SDC_FILE = constraints/apure_dsc.shift.sdc

# Floorplan
# The outline is fixed from the first full pass: 24,037 um2 of routed cells (taps included, fill and decap
# left out) and 20,129 um2 of macros take a core of 88,330 um2 at 50%, which is 376 x 235 um at 1.6:1.
export CORE_WIDTH = 376
export CORE_HEIGHT = 235
export CORE_MARGIN = 2
export MACRO_HALO = 2
export PIN_Y_LIMIT = 160
export UTILIZATION_MAX = 50
export ASPECT_RANGE = 1.5 1.75
export TAP_DISTANCE = 25
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export RESERVED_TRACK_LAYER = M7
export RESERVED_TRACK_STEP = 3

# Shortened revision
# REVISION=short builds the outline that tapes out. The north neighbor takes a strip that raises utilization to
# 56%: the routed base holds 23,990.3 um2 of cells and 20,128.8 um2 of macros, so the core needs 78,784 um2,
# which at the base's width of 376 um is 776 rows (209.52 um). The revision starts from the base's netlist and
# scan order, and reads its pins from the base's DEF, so the west, east and south pins keep their exact places.
REVISION ?= base
BASE_BUILD = build/$(DESIGN_NAME)
ifeq ($(REVISION),short)
export CORE_HEIGHT = 209.52
export UTILIZATION_MAX = 56
export ASPECT_RANGE = 1.78 1.81
export PIN_SOURCE = $(BASE_BUILD)/6_final.def
export SCAN_ORDER = $(BASE_BUILD)/scan_chains.txt
SYNTH_DIR = $(BASE_BUILD)/synth
else ifeq ($(REVISION),base)
export PIN_SOURCE =
export SCAN_ORDER =
else
$(error REVISION is base or short, not $(REVISION))
endif

# Power grid
export STRAP_WIDTH = 3.2
export STRAP_PITCH = 9.984

# Scan
export SCAN_CHAINS = core_clk:12 lnk_clk:3 hclk:1
export SCAN_MAX_LENGTH = 2500

# Placement
export PLACE_DENSITY = 0.60
export SETUP_SLACK_MARGIN = 0

# Clock trees
# Skew is bounded for the port registers, which must stay within 30 ps of the mean arrival. The block keeps
# 10 ps of hold for flat timing at the top, which read hold inside a block 4 to 6 ps worse than alone.
export CLOCK_WIRE_LAYER = M5
export CTS_MAX_SKEW = 30
export HOLD_SLACK_MARGIN = 10

# Global route
# Clock trunks keep to M5 and M6, the layers that the tree was priced on. The lower layers carry the pin
# access, so they give up more of their capacity.
export CLOCK_ROUTING_LAYERS = M5-M6
export ROUTING_ADJUSTMENTS = M2 0.4 M3 0.25 M4 0.2 M5 0.15 M6 0.15 M7 0.1

# Detailed route
# The time limit ends a stuck route with its violations listed rather than running on. The register file's
# pins take no via from above, so the router enters them on M4.
export ROUTE_TIME_LIMIT = 7200
export VIA_BARRED_MACROS = fakeregfile_128x64

# Hold on the routed layout
# Detailed routing takes a few ps of hold from many ends that repair left at its margin (8.4 ps at worst on
# the base of release 1.0). Each end that extraction reads under the aim, in ps, gets a buffer on its own pin,
# unless its setup slack at SS is under the guard. A margin of 16 ps in repair instead cost 4,650 more cells
# and still left 4.0 ps after routing the shortened revision.
export ROUTED_HOLD_AIM = 13
export ROUTED_SETUP_GUARD = 60
export ROUTED_HOLD_BUFFER = BUFx2_ASAP7_75t_R

# Fill and GDS
# Decap cells go first, and plain fillers close the gaps. With fillers alone the block took 1.8 million of
# them. Macro views with no layout stream as empty cells, which only the names in GDS_ALLOW_EMPTY may be.
FILL_SIZES = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
export FILL_CELLS = $(foreach vt,$(VT_TAGS),$(foreach size,$(FILL_SIZES),$(size)_ASAP7_75t_$(vt)))
export GDS_FILES = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
export GDS_ALLOW_EMPTY = fake.*
export KLAYOUT_TECH_FILE = $(PLATFORM_DIR)/KLayout/asap7.lyt
