# Apure-DSC build

include flow/config.mk

ifeq ($(REVISION),short)
BUILD ?= build/$(DESIGN_NAME)_short
else
BUILD ?= build/$(DESIGN_NAME)
endif
LOGS := $(BUILD)/logs
SYNTH_DIR ?= $(BUILD)/synth
export SYNTH_NETLIST = $(SYNTH_DIR)/apure_dsc.v

# RTL from design.json. STANDIN names another source list, for trying the flow before the RTL elaborates.
ifdef STANDIN
RTL_FILES := $(STANDIN)
else
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif

export BUILD_DIR := $(BUILD)

include tools/tools.mk

.PHONY: synth synth-engine floorplan place cts groute route fill gds views clocks ci-flow check-floorplan clean-layout picture signoff \
	FORCE
.DELETE_ON_ERROR:

# Content stamps
# A stage depends on a stamp that holds the hashes of its input files and the settings that it reads. The
# stamp is rewritten only when these change, so a stage reruns on new content and never on a date alone.
stamp = $(BUILD)/stamps/$(1).md5
define stamp_rule
$(call stamp,$(1)): $(filter $(BUILD)/%,$(2)) FORCE
	@mkdir -p $$(dir $$@)
	@(md5sum $(2); $(foreach setting,$(3),echo '$(setting)=$($(setting))';)) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

LAYOUT_SETTINGS = TECH_LEF SC_LEFS MACRO_LEFS SLOW_LIB_FILES MACRO_LIBS

# Synthesis
synth: $(BUILD)/synth/apure_dsc.v

$(eval $(call stamp_rule,synth,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl,SLOW_LIB_FILES MACRO_LIBS DONT_USE_CELLS))
$(BUILD)/synth/apure_dsc.v: $(call stamp,synth)
	$(call synth_run,$(BUILD)/synth,$(RTL_FILES))

# One slice engine alone, for the cell count per engine
synth-engine: $(BUILD)/synth_engine/slice_engine.v

$(eval $(call stamp_rule,synth_engine,$(RTL_FILES) tools/synth.tcl,SLOW_LIB_FILES MACRO_LIBS DONT_USE_CELLS))
$(BUILD)/synth_engine/slice_engine.v: $(call stamp,synth_engine)
	$(call synth_unit,$(BUILD)/synth_engine,slice_engine,1250,$(RTL_FILES))

# Floorplan, macros, taps, power grid and scan flops
floorplan: $(BUILD)/2_floorplan.odb

$(eval $(call stamp_rule,2_floorplan,$(SYNTH_NETLIST) $(PIN_SOURCE) $(SDC_FILE) flow/common.tcl flow/floorplan.tcl \
	flow/macros.tcl flow/pdn.tcl flow/reserved_tracks.tcl flow/pins.tcl flow/pins_kept.tcl flow/scan_replace.tcl,$(LAYOUT_SETTINGS) \
	CORE_WIDTH CORE_HEIGHT CORE_MARGIN MACRO_HALO PIN_Y_LIMIT TAP_DISTANCE MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	RESERVED_TRACK_LAYER RESERVED_TRACK_STEP STRAP_WIDTH STRAP_PITCH))
$(BUILD)/2_floorplan.odb: $(call stamp,2_floorplan)
	$(call pnr_run,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

# The shortened revision needs the base's netlist, pins and scan order first
ifeq ($(REVISION),short)
.PHONY: base-layout
base-layout:
	$(MAKE) fill REVISION=base BUILD=$(BASE_BUILD)

$(call stamp,2_floorplan) $(call stamp,3_1_scan): base-layout
endif

# First placement and scan stitching
$(eval $(call stamp_rule,3_1_scan,$(BUILD)/2_floorplan.odb $(SCAN_ORDER) $(SDC_FILE) flow/common.tcl flow/scan_stitch.tcl,\
	$(LAYOUT_SETTINGS) PLACE_DENSITY SCAN_CHAINS SCAN_MAX_LENGTH))
$(BUILD)/3_1_scan.odb: $(call stamp,3_1_scan)
	$(call pnr_run,flow/scan_stitch.tcl,$(LOGS)/3_1_scan.log)

# Timing-driven global placement
$(eval $(call stamp_rule,3_2_global,$(BUILD)/3_1_scan.odb $(SDC_FILE) flow/common.tcl flow/place_global.tcl,\
	$(LAYOUT_SETTINGS) PLACE_DENSITY))
$(BUILD)/3_2_global.odb: $(call stamp,3_2_global)
	$(call pnr_run,flow/place_global.tcl,$(LOGS)/3_2_global.log)

# Electrical and setup repair
$(eval $(call stamp_rule,3_3_repair,$(BUILD)/3_2_global.odb $(SDC_FILE) flow/common.tcl flow/place_repair.tcl,\
	$(LAYOUT_SETTINGS) DONT_USE_CELLS SETUP_SLACK_MARGIN REPAIR_TIMING_ARGS))
$(BUILD)/3_3_repair.odb: $(call stamp,3_3_repair)
	$(call pnr_run,flow/place_repair.tcl,$(LOGS)/3_3_repair.log)

# Detailed placement and the placed netlist
place: $(BUILD)/3_4_place.odb

$(eval $(call stamp_rule,3_4_place,$(BUILD)/3_3_repair.odb $(SDC_FILE) flow/common.tcl flow/place_detail.tcl,\
	$(LAYOUT_SETTINGS)))
$(BUILD)/3_4_place.odb: $(call stamp,3_4_place)
	$(call pnr_run,flow/place_detail.tcl,$(LOGS)/3_4_place.log)

$(BUILD)/3_4_place.v $(BUILD)/3_4_place.def: $(BUILD)/3_4_place.odb

# Clock trees, then setup and hold repair at SS and FF
cts: $(BUILD)/4_cts.odb

$(eval $(call stamp_rule,4_cts,$(BUILD)/3_4_place.odb $(SDC_FILE) flow/common.tcl flow/corners.tcl flow/cts.tcl,\
	$(LAYOUT_SETTINGS) FAST_LIB_FILES DONT_USE_CELLS CLOCK_WIRE_LAYER CTS_MAX_SKEW SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN \
	REPAIR_TIMING_ARGS))
$(BUILD)/4_cts.odb: $(call stamp,4_cts)
	$(call pnr_run,flow/cts.tcl,$(LOGS)/4_cts.log)

$(BUILD)/4_cts.def: $(BUILD)/4_cts.odb

# Global route and repair on its parasitics
groute: $(BUILD)/5_1_grt.odb

$(eval $(call stamp_rule,5_1_grt,$(BUILD)/4_cts.odb $(SDC_FILE) flow/common.tcl flow/corners.tcl flow/route_global.tcl,\
	$(LAYOUT_SETTINGS) FAST_LIB_FILES DONT_USE_CELLS CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	CLOCK_ROUTING_LAYERS ROUTING_ADJUSTMENTS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN REPAIR_TIMING_ARGS))
$(BUILD)/5_1_grt.odb: $(call stamp,5_1_grt)
	$(call pnr_run,flow/route_global.tcl,$(LOGS)/5_1_grt.log)

# Detailed route, then timing on extracted parasitics
route: $(BUILD)/5_2_route.odb

$(eval $(call stamp_rule,5_2_route,$(BUILD)/5_1_grt.odb $(SDC_FILE) flow/common.tcl flow/corners.tcl flow/route_detail.tcl,\
	$(LAYOUT_SETTINGS) FAST_LIB_FILES CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTE_TIME_LIMIT \
	VIA_BARRED_MACROS))
$(BUILD)/5_2_route.odb: $(call stamp,5_2_route)
	$(call pnr_run,flow/route_detail.tcl,$(LOGS)/5_2_route.log)

$(BUILD)/5_2_route.def $(BUILD)/5_2_route.v: $(BUILD)/5_2_route.odb

# Parasitics of a routed stage in the open timer, the same extraction as sign-off's
# extract_run STAGE
define extract_run
	EXTRACT_STAGE=$(1) openroad -no_init -no_splash -threads 1 -exit flow/extract_routed.tcl > $(LOGS)/$(1)_rc.log 2>&1 \
	  || (tail -20 $(LOGS)/$(1)_rc.log; exit 1)
endef

$(eval $(call stamp_rule,5_2_route_rc,$(BUILD)/5_2_route.def flow/extract_routed.tcl,TECH_LEF SC_LEFS MACRO_LEFS))
$(BUILD)/5_2_route.spef: $(call stamp,5_2_route_rc)
	$(call extract_run,5_2_route)

# Hold buffers on the routed layout where extraction still reads hold under the aim
$(eval $(call stamp_rule,5_3_hold,$(BUILD)/5_2_route.odb $(BUILD)/5_2_route.spef $(SDC_FILE) $(SHIFT_SDC_FILE) \
	flow/common.tcl flow/corners.tcl flow/route_hold.tcl,$(LAYOUT_SETTINGS) FAST_LIB_FILES CLOCK_WIRE_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
	ROUTE_TIME_LIMIT ROUTED_HOLD_AIM ROUTED_SETUP_GUARD ROUTED_HOLD_BUFFER))
$(BUILD)/5_3_hold.odb: $(call stamp,5_3_hold)
	$(call pnr_run,flow/route_hold.tcl,$(LOGS)/5_3_hold.log)

$(BUILD)/5_3_hold.def $(BUILD)/5_3_hold.v: $(BUILD)/5_3_hold.odb

$(eval $(call stamp_rule,5_3_hold_rc,$(BUILD)/5_3_hold.def flow/extract_routed.tcl,TECH_LEF SC_LEFS MACRO_LEFS))
$(BUILD)/5_3_hold.spef: $(call stamp,5_3_hold_rc)
	$(call extract_run,5_3_hold)

# Figures of the hold stage's layout on that extraction
$(eval $(call stamp_rule,5_3_timing,$(BUILD)/5_3_hold.odb $(BUILD)/5_3_hold.spef $(SDC_FILE) $(SHIFT_SDC_FILE) \
	flow/common.tcl flow/corners.tcl flow/route_timing.tcl,$(LAYOUT_SETTINGS) FAST_LIB_FILES CLOCK_WIRE_LAYER))
$(BUILD)/reports/5_3_hold.corners.rpt: $(call stamp,5_3_timing)
	$(call pnr_run,flow/route_timing.tcl,$(LOGS)/5_3_timing.log)

# Filler cells and supply connections, then the final database, DEF and netlist
fill: $(BUILD)/6_final.odb

$(eval $(call stamp_rule,6_final,$(BUILD)/5_3_hold.odb flow/common.tcl flow/fill.tcl,$(LAYOUT_SETTINGS) FILL_CELLS))
$(BUILD)/6_final.odb: $(call stamp,6_final)
	$(call pnr_run,flow/fill.tcl,$(LOGS)/6_final.log)

$(BUILD)/6_final.def $(BUILD)/6_final.v: $(BUILD)/6_final.odb

# GDS: the final DEF with the cells' layouts merged in
gds: $(BUILD)/6_final.gds $(BUILD)/reports/5_3_hold.corners.rpt

$(eval $(call stamp_rule,6_final_gds,$(BUILD)/6_final.def flow/stream_gds.py,TECH_LEF SC_LEFS MACRO_LEFS GDS_FILES \
	GDS_ALLOW_EMPTY KLAYOUT_TECH_FILE))
$(BUILD)/6_final.gds: $(call stamp,6_final_gds)
	klayout -zz -rd def=$(BUILD)/6_final.def -rd gds=$@ -r flow/stream_gds.py > $(LOGS)/6_final_gds.log 2>&1 \
	  || (tail -20 $(LOGS)/6_final_gds.log; exit 1)

# Hand-off views: the GDS, the abstract LEF, the netlist, both modes' SDC, and a Liberty timing model and SPEF at
# SS and at FF, each corner in a session of its own
views: $(BUILD)/views/apure_dsc_slow.lib $(BUILD)/views/apure_dsc_fast.lib $(BUILD)/6_final.gds
	cp $(SDC_FILE) $(SHIFT_SDC_FILE) $(BUILD)/views/
	cp $(BUILD)/6_final.gds $(BUILD)/views/apure_dsc.gds
	ls -l $(BUILD)/views

$(eval $(call stamp_rule,views,$(BUILD)/6_final.odb $(SDC_FILE) flow/common.tcl flow/corners.tcl flow/views.tcl,\
	$(LAYOUT_SETTINGS) FAST_LIB_FILES CLOCK_WIRE_LAYER))
$(BUILD)/views/apure_dsc_slow.lib: export VIEW_CORNER = slow
$(BUILD)/views/apure_dsc_fast.lib: export VIEW_CORNER = fast
$(BUILD)/views/apure_dsc_%.lib: $(call stamp,views)
	$(call pnr_run,flow/views.tcl,$(LOGS)/views_$*.log)

# Latency, skew and port-register arrivals of a stage behind the tree (CLOCK_STAGE, default 4_cts)
CLOCK_STAGE ?= 4_cts
clocks: $(BUILD)/$(CLOCK_STAGE).odb
	CLOCK_STAGE=$(CLOCK_STAGE) $(PNR) -log $(LOGS)/$(CLOCK_STAGE).clocks.log scripts/clock_report.tcl > /dev/null 2>&1 \
	  || (tail -20 $(LOGS)/$(CLOCK_STAGE).clocks.log; exit 1)
	cat $(BUILD)/reports/$(CLOCK_STAGE).clocks.rpt

ci-flow: place
	python3 tools/check_flow_logs.py $(LOGS)

CHECK_STAGE ?= 3_4_place
check-floorplan: $(BUILD)/$(CHECK_STAGE).odb
	CHECK_STAGE=$(CHECK_STAGE) $(PNR) scripts/check_floorplan.tcl

# Pin order of a revision's routed layout, written into the documents
PIN_ORDER = doc/pins/$(notdir $(BUILD)).csv
.PHONY: pin-order pin-check views-pin-check
pin-order: $(BUILD)/6_final.def
	mkdir -p $(dir $(PIN_ORDER))
	python3 scripts/pin_order.py $(BUILD)/6_final.def > $(PIN_ORDER)

# The west, east and south pins of the shortened revision against the base's, and the north pins' order
pin-check: $(BUILD)/6_final.def
	python3 scripts/compare_pins.py $(BASE_BUILD)/6_final.def $(BUILD)/6_final.def

# The same comparison on the abstract LEFs of the two revisions' views
views-pin-check:
	python3 scripts/compare_pins.py $(BASE_BUILD)/views/apure_dsc.lef $(BUILD)/views/apure_dsc.lef

# Rebuild the base and the shortened revision to GDS, then the own checks and the whole sign-off runs
signoff:
	scripts/signoff.sh

# Timing with the top's feedthroughs: a copy of the routed layout with a wire on every reserved M7 track, timed by
# the sign-off command and compared with the whole sign-off run of the layout itself
SIGNOFF_NAME = $(notdir $(BUILD))
FEEDTHROUGH_DIR = build/feedthrough/$(SIGNOFF_NAME)
FEEDTHROUGH_BASE ?= build/signoff/$(SIGNOFF_NAME)
.PHONY: feedthrough-timing
feedthrough-timing: $(BUILD)/6_final.def $(BUILD)/6_final.gds
	mkdir -p $(FEEDTHROUGH_DIR)/layout
	python3 scripts/feedthrough_def.py $(BUILD)/6_final.def $(FEEDTHROUGH_DIR)/layout/6_final.def $(TECH_LEF)
	ln -sf $(realpath $(BUILD)/6_final.gds) $(FEEDTHROUGH_DIR)/layout/6_final.gds
	signoff run signoff/$(SIGNOFF_NAME).toml --only parasitics,corners,slack -j 6 \
	  -D build=$(FEEDTHROUGH_DIR)/layout --out $(FEEDTHROUGH_DIR)/signoff
	python3 scripts/feedthrough_compare.py $(FEEDTHROUGH_BASE) $(FEEDTHROUGH_DIR)/signoff > $(FEEDTHROUGH_DIR)/compare.txt
	cat $(FEEDTHROUGH_DIR)/compare.txt

clean-layout:
	rm -f $(BUILD)/*.odb $(BUILD)/*.def $(BUILD)/*.gds $(BUILD)/stamps/[2-6]_*.md5

# Picture of the routed block (PICTURE_STAGE names another stage)
picture: doc/layout.png

PICTURE_WIDTH = 800
PICTURE_STAGE ?= 6_final

doc/layout.png: $(BUILD)/$(PICTURE_STAGE).def flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(BUILD)/picture_large.png PICTURE_WIDTH=$(PICTURE_WIDTH) PICTURE_STAGE=$(PICTURE_STAGE) \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || (tail -20 $(LOGS)/picture.log; exit 1)
	convert $(BUILD)/picture_large.png -filter Box -resize $(PICTURE_WIDTH)x $@

# Scan shift through every chain of a layout netlist (the placed one unless SCAN_NETLIST names another)
SCAN_NETLIST ?= $(BUILD)/3_4_place.v
SCAN_CHAIN_FILE ?= $(BUILD)/scan_lengths.txt
SCAN_CHECK_DIR ?= $(BUILD)/scan_check
STDCELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v

$(BUILD)/scan_lengths.txt: $(BUILD)/3_1_scan.odb scripts/scan_lengths.tcl
	$(call pnr_run,scripts/scan_lengths.tcl,$(LOGS)/scan_lengths.log)

.PHONY: scan-check
scan-check: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE)
	mkdir -p $(SCAN_CHECK_DIR)
	python3 scripts/vt_cells.py $(STDCELL_MODELS) > $(SCAN_CHECK_DIR)/vt_cells.v
	$(call shift_sim,$(STDCELL_MODELS) $(SCAN_CHECK_DIR)/vt_cells.v,$(SCAN_NETLIST),$(SCAN_CHAIN_FILE),$(SCAN_CHECK_DIR)/run.log)
	grep -E 'chains shift|shift cycles|passed,' $(SCAN_CHECK_DIR)/run.log
	grep "SCAN CHECK PASS" $(SCAN_CHECK_DIR)/run.log
