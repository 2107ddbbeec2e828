# Apure-DSC build

include flow/config.mk

BUILD ?= build/$(DESIGN_NAME)
LOGS := $(BUILD)/logs

# RTL from design.json. STANDIN names another source list, for trying the flow before the RTL elaborates.
ifdef STANDIN
RTL_FILES := $(STANDIN)
else
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
endif

export BUILD_DIR := $(BUILD)

include tools/tools.mk

.PHONY: synth synth-engine floorplan place ci-flow check-floorplan clean-layout picture

# Synthesis
synth: $(BUILD)/synth/apure_dsc.v

$(BUILD)/synth/apure_dsc.v: $(RTL_FILES) $(SDC_FILE) tools/synth.tcl flow/config.mk
	$(call synth_run,$(BUILD)/synth,$(RTL_FILES))

# One slice engine alone, for the cell count per engine
synth-engine: $(BUILD)/synth_engine/slice_engine.v

$(BUILD)/synth_engine/slice_engine.v: $(RTL_FILES) tools/synth.tcl flow/config.mk
	$(call synth_unit,$(BUILD)/synth_engine,slice_engine,1250,$(RTL_FILES))

# Floorplan, macros, taps, power grid and scan flops
floorplan: $(BUILD)/2_floorplan.odb

$(BUILD)/2_floorplan.odb: $(BUILD)/synth/apure_dsc.v flow/common.tcl flow/floorplan.tcl flow/macros.tcl flow/pdn.tcl \
		flow/pins.tcl flow/scan_replace.tcl $(SDC_FILE)
	$(call pnr_run,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

# First placement and scan stitching
$(BUILD)/3_1_scan.odb: $(BUILD)/2_floorplan.odb flow/scan_stitch.tcl
	$(call pnr_run,flow/scan_stitch.tcl,$(LOGS)/3_1_scan.log)

# Timing-driven global placement with the first repair
place: $(BUILD)/3_2_place.odb

$(BUILD)/3_2_place.odb: $(BUILD)/3_1_scan.odb flow/place.tcl
	$(call pnr_run,flow/place.tcl,$(LOGS)/3_2_place.log)

$(BUILD)/3_2_place.v: $(BUILD)/3_2_place.odb

ci-flow: place
	python3 scripts/check_flow_logs.py $(LOGS)

check-floorplan: place
	$(PNR) scripts/check_floorplan.tcl

clean-layout:
	rm -f $(BUILD)/*.odb $(BUILD)/*.def

# Picture of the placement
picture: doc/layout_placed.png

doc/layout_placed.png: $(BUILD)/3_2_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$@ openroad -no_init -no_splash -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 \
	  || (tail -20 $(LOGS)/picture.log; exit 1)
