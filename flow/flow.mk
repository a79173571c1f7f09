FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= $(shell command -v python3)
export PYTHON_EXE

# Eight threads in every tool, so that runs repeat.
NUM_CORES := 8
export NUM_CORES

VARIANT ?= base
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
BUILD := $(ROOT)/build/flow
SYNTH := $(BUILD)/synth
OUT := $(BUILD)/$(VARIANT)
DFE_FILES ?= $(shell $(PYTHON_EXE) -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")
export DFE_FILES
RTL := $(foreach file,$(DFE_FILES),$(abspath $(if $(filter /%,$(file)),$(file),$(ROOT)/$(file))))

# SYNTHESIS
# The platform resets DONT_USE_CELLS in its own config, so the list goes on the command line. DFFHQx4 has no scan
# twin and must stay out of the netlist.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(SYNTH) RESULTS_DIR=$(SYNTH) LOG_DIR=$(SYNTH)/logs \
	REPORTS_DIR=$(SYNTH)/reports OBJECTS_DIR=$(SYNTH)/objects NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" SKIP_REPORT_METRICS=1

.PHONY: synth floorplan macros pins pdn scan place detail picture ci check early clean_variant

synth: $(SYNTH)/1_synth.odb

$(SYNTH)/1_synth.odb: $(RTL) $(ROOT)/flow/config.mk $(ROOT)/flow/constraints/func.sdc
	mkdir -p $(SYNTH)
	rm -f $(SYNTH)/1_*
	$(ORFS) synth
	$(PYTHON_EXE) $(ROOT)/scripts/synth_summary.py $(SYNTH) | tee $(SYNTH)/summary.txt

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, so that a run restarts from the stage that changed.
OPENROAD := openroad -no_splash -no_init -exit -threads $(NUM_CORES)
# Timing-driven placement spent over 15 minutes in its first repair pass at 140,000 cells, so placement is
# driven by wire length; CI stops it at 20% overflow, which is enough for its checks.
PLACE_ARGS ?=
STAGE = mkdir -p $(OUT)/logs && cd $(ROOT) && VARIANT=$(VARIANT) FLOW_OUT=$(OUT) FLOW_SYNTH=$(SYNTH) \
	FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(ROOT)/flow/scripts FLOW_SDC=$(ROOT)/flow/constraints/func.sdc \
	PLACE_ARGS="$(PLACE_ARGS)" $(OPENROAD) -log $(OUT)/logs/$(1).log $(ROOT)/flow/scripts/$(1).tcl

floorplan: $(OUT)/2_1_floorplan.odb
macros: $(OUT)/2_2_macros.odb
pins: $(OUT)/2_3_pins.odb
pdn: $(OUT)/2_4_pdn.odb
scan: $(OUT)/3_1_scan.odb
place: $(OUT)/3_2_global_place.odb
detail: $(OUT)/3_3_detail_place.odb

$(OUT)/2_1_floorplan.odb: $(SYNTH)/1_synth.odb $(ROOT)/flow/scripts/floorplan.tcl $(ROOT)/flow/scripts/outline.tcl
	$(call STAGE,floorplan)
$(OUT)/2_2_macros.odb: $(OUT)/2_1_floorplan.odb $(ROOT)/flow/scripts/macros.tcl
	$(call STAGE,macros)
$(OUT)/2_3_pins.odb: $(OUT)/2_2_macros.odb $(ROOT)/flow/scripts/pins.tcl
	$(call STAGE,pins)
$(OUT)/2_4_pdn.odb: $(OUT)/2_3_pins.odb $(ROOT)/flow/scripts/pdn.tcl
	$(call STAGE,pdn)
$(OUT)/3_1_scan.odb: $(OUT)/2_4_pdn.odb $(ROOT)/flow/scripts/scan.tcl
	$(call STAGE,scan)
$(OUT)/3_2_global_place.odb: $(OUT)/3_1_scan.odb $(ROOT)/flow/scripts/global_place.tcl $(ROOT)/flow/constraints/func.sdc
	$(call STAGE,global_place)
$(OUT)/3_3_detail_place.odb: $(OUT)/3_2_global_place.odb $(ROOT)/flow/scripts/detail_place.tcl
	$(call STAGE,detail_place)

# Layout picture of the placed design for the README.
picture: $(OUT)/3_3_detail_place.odb
	cd $(ROOT) && FLOW_OUT=$(OUT) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/logs/picture.log \
		$(ROOT)/flow/scripts/picture.tcl

# CHECKS
# The floorplan check runs on the placed database; the early sign-off run reads the same database.
check: $(OUT)/3_2_global_place.odb
	cd $(ROOT) && VARIANT=$(VARIANT) DATABASE=$(OUT)/3_2_global_place.odb $(OPENROAD) \
		-log $(OUT)/logs/check_floorplan.log $(ROOT)/scripts/check_floorplan.tcl

early: $(OUT)/3_2_global_place.odb
	cd $(ROOT) && signoff run -j $(NUM_CORES) signoff/boomslang_dfe.toml --early $(OUT)/3_2_global_place.odb \
		--out build/signoff-early

# Synthesis through global placement, the floorplan check and the early sign-off run. A stage fails on an
# unconstrained endpoint or an SDC query that matches nothing; the check fails on an illegal macro, a supply
# pin off its net, or a pin, keep-out or layer off the floorplan.
ci: PLACE_ARGS = -overflow 0.2
ci: check early

clean_variant:
	rm -rf $(OUT)
