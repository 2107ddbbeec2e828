# Tool commands of the flow: gatesyn for synthesis, laypnr for the layout stages, eqcheck for equivalence.

SYNTH = gatesyn
PNR = laypnr -no_init -no_splash -threads $(NUM_CORES) -exit
EQCHECK = eqcheck

TOOL_VERSIONS = $(shell gatesyn --version) / $(shell laypnr -version) / $(shell eqcheck --version 2>&1 | head -1)

# Setup repair may rebuild cones of logic. The shortened revision keeps the base's logic as scan stitching left
# it, so its repairs only size, buffer, clone gates and swap like pins.
ifeq ($(REVISION),short)
export REPAIR_TIMING_ARGS = -skip_remap
else
export REPAIR_TIMING_ARGS =
endif

# synth_run OUT_DIR, SOURCES
define synth_run
	mkdir -p $(1)
	SYNTH_THREADS=$(NUM_CORES) SYNTH_LIBS="$(SLOW_LIB_FILES)" MACRO_LIBS="$(MACRO_LIBS)" DONT_USE_CELLS="$(DONT_USE_CELLS)" \
	  $(SYNTH) tools/synth.tcl $(1) $(SDC_FILE) $(2) > $(1)/synth.log 2>&1 || (tail -30 $(1)/synth.log; exit 1)
endef

# pnr_run SCRIPT, LOG
define pnr_run
	mkdir -p $(dir $(2))
	$(PNR) -log $(2) $(1) > /dev/null 2>&1 || (tail -40 $(2); exit 1)
endef

# synth_unit OUT_DIR, TOP, PERIOD_PS, SOURCES
define synth_unit
	mkdir -p $(1)
	SYNTH_TOP=$(2) SYNTH_PERIOD=$(3) SYNTH_THREADS=$(NUM_CORES) SYNTH_LIBS="$(SLOW_LIB_FILES)" MACRO_LIBS="$(MACRO_LIBS)" \
	  DONT_USE_CELLS="$(DONT_USE_CELLS)" $(SYNTH) tools/synth.tcl $(1) $(SDC_FILE) $(4) > $(1)/synth.log 2>&1 \
	  || (tail -30 $(1)/synth.log; exit 1)
endef

# Equivalence of a layout netlist with the RTL, the placed one unless EQ_NETLIST names another. eqcheck
# refuses paths through links and inputs in its own folder, so it runs in the build folder's real path with
# the inputs one level down.
EQ_DIR = $(realpath $(BUILD))/eqcheck
comma := ,
empty :=
space := $(empty) $(empty)
.PHONY: equivalence
EQ_NETLIST ?= $(BUILD)/3_4_place.v
equivalence: $(EQ_NETLIST)
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top apure_dsc $(foreach lib,$(SLOW_LIB_FILES) $(MACRO_LIBS),--lib $(lib)) --remove-port scan_out \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(EQ_DIR)/ref.log 2>&1 || (tail -20 $(EQ_DIR)/ref.log; exit 1)
	python3 tools/eq_netlist.py $(EQ_NETLIST) > $(EQ_DIR)/in/net.v
	cp -r $(realpath $(SYNTH_DIR))/stages $(EQ_DIR)/in/stages
	cp tools/eqcheck.yaml $(EQ_DIR)/job.yaml
	echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIB_FILES) $(MACRO_LIBS)))]" >> $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml

# Four-state reset check: the simulator runs tb/reset_x_tb.sv on the RTL, with the kit's sequential cell models
# for the clock gate, and fails on any unknown control output after reset.
RESET_CHECK_CELLS = $(foreach kind,SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020 INVBUF_RVT_TT_201020,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(kind).v)
.PHONY: reset-check
reset-check:
	mkdir -p $(BUILD)/reset_check
	poppy sim $(RTL_FILES) tb/macros/*.v $(RESET_CHECK_CELLS) tb/reset_x_tb.sv --top reset_x_tb \
	  > $(BUILD)/reset_check/run.log 2>&1 || (tail -20 $(BUILD)/reset_check/run.log; exit 1)
	grep "RESET CHECK PASS" $(BUILD)/reset_check/run.log

# Scan shift: the simulator runs tb/scan_shift_tb.sv on a layout netlist with the kit's cell models, timing off.
# shift_sim CELL_MODELS, NETLIST, CHAIN_FILE, LOG
define shift_sim
	poppy sim -nospecify --threads 4 --timescale 1ns/1ps --top scan_shift_tb $(foreach model,$(1),-v $(model)) \
	  tb/macros/*.v $(2) tb/scan_shift_tb.sv +chains=$(3) > $(4) 2>&1 || (grep -v '^PASS' $(4) | tail -30; exit 1)
endef

# Unit testbenches of single RTL units, run by the simulator on the whole RTL with the macro models
UNIT_BENCHES = lane_descrambler_tb event_transfer_tb dsi_blanking_tb
.PHONY: unit-tests
unit-tests:
	mkdir -p $(BUILD)/unit
	for bench in $(UNIT_BENCHES); do \
	  poppy sim --timescale 1ns/1ps $(RTL_FILES) tb/macros/*.v $(RESET_CHECK_CELLS) tb/$$bench.sv --top $$bench \
	    > $(BUILD)/unit/$$bench.log 2>&1 || { tail -20 $(BUILD)/unit/$$bench.log; exit 1; }; \
	  grep -H " PASS" $(BUILD)/unit/$$bench.log || exit 1; \
	done
