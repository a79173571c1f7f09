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

# CONTENT SUMS
# A stage is redone when the content of a script or source that it reads changes, not its date: each input
# has a sum file that is rewritten only when the sum differs. The RTL has one sum over all its files.
SUMS := $(BUILD)/sums
sum = $(foreach file,$(1),$(SUMS)/$(subst /,__,$(file)).sum)
$(SUMS)/%.sum: FORCE
	@mkdir -p $(SUMS)
	@cd $(ROOT) && sha256sum $(subst __,/,$*) | cmp -s - $@ || sha256sum $(subst __,/,$*) > $@
$(SUMS)/rtl.sum: FORCE
	@mkdir -p $(SUMS)
	@cat $(RTL) | sha256sum | cmp -s - $@ || (cat $(RTL) | sha256sum > $@)
FORCE:

# SYNTHESIS
# The platform resets DONT_USE_CELLS in its own config, so the list goes on the command line. DFFHQx4 has no scan
# twin and must stay out of the netlist.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(SYNTH) RESULTS_DIR=$(SYNTH) LOG_DIR=$(SYNTH)/logs \
	REPORTS_DIR=$(SYNTH)/reports OBJECTS_DIR=$(SYNTH)/objects NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)" SKIP_REPORT_METRICS=1

.PHONY: synth floorplan macros pins pdn scan place detail scan_chains clock_tree global_route detail_route swap eco eco_route \
	trim patch retrim touch final gds views picture final_picture congestion_picture ci check early clean_variant

synth: $(SYNTH)/1_synth.odb

$(SYNTH)/1_synth.odb: $(SUMS)/rtl.sum $(call sum,flow/config.mk flow/constraints/func.sdc)
	mkdir -p $(SYNTH)
	rm -f $(SYNTH)/1_*
	$(ORFS) synth
	$(PYTHON_EXE) $(ROOT)/scripts/synth_summary.py $(SYNTH) | tee $(SYNTH)/summary.txt

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, so that a run restarts from the stage that changed.
THREADS = $(NUM_CORES)
OPENROAD = openroad -no_splash -no_init -exit -threads $(THREADS)
# Timing-driven placement spent over 15 minutes in its first repair pass at 140,000 cells, so placement is
# driven by wire length; CI stops it at 20% overflow, which is enough for its checks.
PLACE_ARGS ?=
# Under the C library's allocator the router held 45 GB after its first pass and went to swap (route-2).
# Under jemalloc, from the system's libjemalloc2, it still peaks at 46 GB but falls back to 4 to 16 GB
# between batches, and its pin access took 12 minutes instead of 20 (route-3). Only the detailed route
# takes it: the floorplan stage crashed once in write_db under jemalloc, the ECO stage in extraction
# (rcx::extMain::sBoxCounter, eco-1) and, with extraction moved out, in hold repair
# (sta::ConcreteParasitics::deleteParasitics, route-5). The route from the ECO's guides stopped with "out of
# memory" while reading the design under jemalloc and read it under the C library's allocator (route-7, as
# in eco-5), so it runs without.
JEMALLOC := $(wildcard /usr/lib/x86_64-linux-gnu/libjemalloc.so.2)
# $(2), where given, names the log in place of the script.
STAGE = mkdir -p $(OUT)/logs && cd $(ROOT) && LD_PRELOAD=$(if $(filter detail_route,$(1)),$(JEMALLOC)) VARIANT=$(VARIANT) FINAL_FROM=$(FINAL_FROM) ROUTED=$(ROUTED) FLOW_OUT=$(OUT) FLOW_SYNTH=$(SYNTH) \
	ROUTE_TAG=$(ROUTE_TAG) ROUTE_STAGE=$(ROUTE_STAGE) \
	FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(ROOT)/flow/scripts FLOW_SDC=$(ROOT)/flow/constraints/func.sdc \
	PLACE_ARGS="$(PLACE_ARGS)" $(OPENROAD) -log $(OUT)/logs/$(or $(2),$(1)).log $(ROOT)/flow/scripts/$(1).tcl
# The scratch route's files: the patch stage's by default, the touch stage's for its own targets.
ROUTE_TAG := 5_6
ROUTE_STAGE := 5_6_patch
COMMON := $(call sum,flow/scripts/load.tcl flow/constraints/func.sdc)

# SECOND OUTLINE
# The strip outline lays out the base outline's netlist with its chains stitched, so it runs neither
# synthesis, scan insertion nor stitching. The base outline is built up to its chain stage first.
ifeq ($(VARIANT),strip)
START := $(OUT)/1_netlist.odb
$(BUILD)/base/3_4_scan_chains.odb: FORCE
	$(MAKE) --no-print-directory -f $(ROOT)/flow/flow.mk VARIANT=base scan_chains
$(OUT)/1_netlist.odb: $(BUILD)/base/3_4_scan_chains.odb $(call sum,flow/scripts/netlist.tcl)
	$(call STAGE,netlist)
else
START := $(SYNTH)/1_synth.odb
endif

floorplan: $(OUT)/2_1_floorplan.odb
macros: $(OUT)/2_2_macros.odb
pins: $(OUT)/2_3_pins.odb
pdn: $(OUT)/2_4_pdn.odb
scan: $(OUT)/3_1_scan.odb
place: $(OUT)/3_2_global_place.odb
detail: $(OUT)/3_3_detail_place.odb
scan_chains: $(OUT)/3_4_scan_chains.odb
clock_tree: $(OUT)/4_1_clock_tree.odb
global_route: $(OUT)/5_1_global_route.odb
detail_route: $(OUT)/5_2_detail_route.odb
swap: $(OUT)/5_3_swap.odb
eco: $(OUT)/5_3_eco.odb
eco_route: $(OUT)/5_4_eco_route.odb
trim: $(OUT)/5_5_trim.odb
patch: $(OUT)/5_6_patch.odb
retrim: $(OUT)/5_7_retrim.odb
touch: $(OUT)/5_8_touch.odb
final: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds

$(OUT)/2_1_floorplan.odb: $(START) $(COMMON) $(call sum,flow/scripts/floorplan.tcl flow/scripts/outline.tcl)
	$(call STAGE,floorplan)
$(OUT)/2_2_macros.odb: $(OUT)/2_1_floorplan.odb $(COMMON) $(call sum,flow/scripts/macros.tcl)
	$(call STAGE,macros)
$(OUT)/2_3_pins.odb: $(OUT)/2_2_macros.odb $(COMMON) $(call sum,flow/scripts/pins.tcl)
	$(call STAGE,pins)
$(OUT)/2_4_pdn.odb: $(OUT)/2_3_pins.odb $(COMMON) $(call sum,flow/scripts/pdn.tcl)
	$(call STAGE,pdn)
# The strip outline's netlist has its scan flops already, so its scan stage only passes the database on.
ifeq ($(VARIANT),strip)
$(OUT)/3_1_scan.odb: $(OUT)/2_4_pdn.odb
	cp $< $@
else
$(OUT)/3_1_scan.odb: $(OUT)/2_4_pdn.odb $(COMMON) $(call sum,flow/scripts/scan.tcl)
	$(call STAGE,scan)
endif
$(OUT)/3_2_global_place.odb: $(OUT)/3_1_scan.odb $(COMMON) $(call sum,flow/scripts/global_place.tcl)
	$(call STAGE,global_place)
$(OUT)/3_3_detail_place.odb: $(OUT)/3_2_global_place.odb $(COMMON) $(call sum,flow/scripts/detail_place.tcl)
	$(call STAGE,detail_place)
# The strip outline keeps the base outline's chains, so its chain stage only traces them against the base
# outline's chain list.
ifeq ($(VARIANT),strip)
$(OUT)/3_4_scan_chains.odb: $(OUT)/3_3_detail_place.odb $(COMMON) $(call sum,flow/scripts/chain_check.tcl)
	$(call STAGE,chain_check)
else
$(OUT)/3_4_scan_chains.odb: $(OUT)/3_3_detail_place.odb $(COMMON) $(call sum,flow/scripts/scan_chains.tcl)
	$(call STAGE,scan_chains)
endif
$(OUT)/4_1_clock_tree.odb: $(OUT)/3_4_scan_chains.odb $(COMMON) $(call sum,flow/scripts/clock_tree.tcl)
	$(call STAGE,clock_tree)
$(OUT)/5_1_global_route.odb: $(OUT)/4_1_clock_tree.odb $(COMMON) $(call sum,flow/scripts/global_route.tcl)
	$(call STAGE,global_route)
# The router holds a whole batch of workers at once, so its peak (47.7 GB) does not follow the thread count
# (route-2); with the swap file beside the build it runs on fourteen threads, pinned like the rest.
$(OUT)/5_2_detail_route.odb: private THREADS = 14
# A route whose process crashes in its teardown, after the script's last line, still counts as done.
$(OUT)/5_2_detail_route.odb: $(OUT)/5_1_global_route.odb $(COMMON) $(call sum,flow/scripts/detail_route.tcl flow/scripts/fill.tcl)
	rm -f $(OUT)/5_2_detail_route.done
	$(call STAGE,detail_route) || test -f $(OUT)/5_2_detail_route.done
$(OUT)/5_2_detail_route.spef: $(OUT)/5_2_detail_route.odb $(COMMON) $(call sum,flow/scripts/extract.tcl)
	$(call STAGE,extract)
# ROUTED DATABASE OF THE CHAIN
# The trim stage starts from the swap stage's database (5_3_swap: SLVT swaps on the routed database, no wire
# changed), or with ROUTED=5_4_eco_route from the ECO stage's whole-block route from new guides, which made
# revision 2's layout (route-6, eco-4 to patch-11, at commit 9292a6a) and could not read revision 3's ECO
# database (route-7). The swap stage leaves the route's wires and markers as they are, so the patch stage's
# route takes the nets at the routed stage's markers too.
ROUTED ?= 5_3_swap
ROUTED_DRC_5_3_swap := 5_2_route_drc.rpt
ROUTED_DRC_5_4_eco_route := 5_4_route_drc.rpt
ROUTED_DRC := $(ROUTED_DRC_$(ROUTED))
$(OUT)/5_3_swap.odb: $(OUT)/5_2_detail_route.odb $(OUT)/5_2_detail_route.spef $(COMMON) $(call sum,flow/scripts/swap.tcl flow/scripts/slvt_swap.tcl)
	$(call STAGE,swap)
# The swap changes no wire, so the routed stage's extraction is the swap stage's.
$(OUT)/5_3_swap.spef: $(OUT)/5_3_swap.odb $(OUT)/5_2_detail_route.spef
	cp $(OUT)/5_2_detail_route.spef $@
$(OUT)/5_3_eco.odb: private THREADS = 14
$(OUT)/5_3_eco.odb: $(OUT)/5_2_detail_route.odb $(OUT)/5_2_detail_route.spef $(COMMON) $(call sum,flow/scripts/eco.tcl flow/scripts/slvt_swap.tcl flow/scripts/fill.tcl)
	$(call STAGE,eco)
$(OUT)/5_4_eco_route.odb: private THREADS = 14
$(OUT)/5_4_eco_route.odb: $(OUT)/5_3_eco.odb $(COMMON) $(call sum,flow/scripts/eco_route.tcl)
	rm -f $(OUT)/5_4_eco_route.done
	$(call STAGE,eco_route) || test -f $(OUT)/5_4_eco_route.done
$(OUT)/5_4_eco_route.spef: $(OUT)/5_4_eco_route.odb $(COMMON) $(call sum,flow/scripts/extract.tcl flow/scripts/extract_eco.tcl)
	$(call STAGE,extract_eco)
# The trim stage swaps threshold flavors on the routed ECO database and keeps its wires.
$(OUT)/5_5_trim.odb: $(OUT)/$(ROUTED).odb $(OUT)/$(ROUTED).spef $(COMMON) $(call sum,flow/scripts/trim.tcl)
	$(call STAGE,trim)
# The patch stage buffers the trimmed database and routes the nets that it touched again.
$(OUT)/5_6_patch_placed.odb: $(OUT)/5_5_trim.odb $(OUT)/$(ROUTED).spef $(COMMON) $(call sum,flow/scripts/patch.tcl flow/scripts/patch_common.tcl flow/scripts/patch_clock.tcl flow/scripts/patch_clock_branch.tcl flow/scripts/patch_enable.tcl flow/scripts/fill.tcl)
	$(call STAGE,patch)
# The patch stage's route: 'scratch' keeps every wire that the patch stage did not touch (both outlines:
# patch-9 on the base outline, patch-11 on the strip outline), 'whole' routes the whole block again (patch-6
# on the strip outline, whose register moves onto a branch net made the latest port registers later). See
# FINAL_FROM below.
PATCH_ROUTE_base := scratch
PATCH_ROUTE_strip := scratch
PATCH_ROUTE ?= $(PATCH_ROUTE_$(VARIANT))
export PATCH_ROUTE
# SCRATCH ROUTE
# $(1) is the route's tag and $(2) its stage, whose placed database, DEF, guides, net list and layer widths
# it reads; $(3) heads the logs. SCRATCH_START clears the last route's files and takes the stage's net list;
# SCRATCH_ROUNDS adds the held nets beside the notch, runs the rounds and splices the wires.
define SCRATCH_START
rm -f $(OUT)/objects/$(1)_scratch* $(OUT)/objects/$(1)_splice.tcl $(OUT)/reports/$(1)_route_drc* \
	$(OUT)/objects/$(1)_route_nets.txt.widen $(OUT)/objects/$(1)_round_nets.txt* $(OUT)/objects/$(1)_base.def
cp $(OUT)/$(2)_nets.txt $(OUT)/objects/$(1)_route_nets.txt
endef
define SCRATCH_ROUNDS
$(PYTHON_EXE) $(ROOT)/flow/scripts/patch_def.py walls $(OUT)/objects/$(2)_placed.def \
	$(OUT)/objects/$(1)_route_nets.txt 1500
cp $(OUT)/objects/$(1)_route_nets.txt $(OUT)/objects/$(1)_round_nets.txt
cp $(OUT)/objects/$(2)_placed.def $(OUT)/objects/$(1)_base.def
for round in 1 2 3 4 5 6; do \
	$(PYTHON_EXE) $(ROOT)/flow/scripts/patch_def.py scratch $(OUT)/objects/$(1)_base.def \
		$(OUT)/objects/$(1)_round_nets.txt $(OUT)/objects/$(2).guide $(OUT)/objects/$(1)_scratch.def \
		$(OUT)/objects/$(1)_scratch.guide $(OUT)/$(2)_widths.txt || exit 1; \
	($(call STAGE,patch_route_scratch,$(3)_route_scratch)) || exit 1; \
	cp $(OUT)/logs/$(3)_route_scratch.log $(OUT)/logs/$(3)_route_$$round.log; \
	cp $(OUT)/reports/$(1)_route_drc.rpt $(OUT)/reports/$(1)_route_drc_$$round.rpt; \
	$(PYTHON_EXE) $(ROOT)/flow/scripts/patch_def.py merge $(OUT)/objects/$(1)_base.def \
		$(OUT)/objects/$(1)_scratch_routed.def $(OUT)/objects/$(1)_round_nets.txt $(OUT)/objects/$(1)_base.def || exit 1; \
	$(PYTHON_EXE) $(ROOT)/flow/scripts/patch_def.py next $(OUT)/reports/$(1)_route_drc.rpt \
		$(OUT)/objects/$(1)_round_nets.txt $(OUT)/objects/$(1)_base.def $(OUT)/objects/$(1)_route_nets.txt; \
	status=$$?; \
	test $$status -eq 0 && break; \
	test $$status -eq 2 -a $$round -lt 6 || exit 1; \
done
$(PYTHON_EXE) $(ROOT)/flow/scripts/patch_def.py splice $(OUT)/objects/$(1)_base.def \
	$(OUT)/objects/$(1)_route_nets.txt $(OUT)/objects/$(1)_splice.tcl
$(call STAGE,patch_splice,$(3)_splice)
endef
# SCRATCH_CORNERS mends the corner pairs that the splice left (see the patch stage below).
define SCRATCH_CORNERS
rm -f $(OUT)/objects/$(1)_corners.tcl $(OUT)/reports/$(1)_corners*
$(PYTHON_EXE) $(ROOT)/flow/scripts/patch_def.py cornerfix $(OUT)/objects/$(1)_spliced.def \
	$(OUT)/objects/$(1)_route_nets.txt $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(OUT)/$(2)_widths.txt $(OUT)/objects/$(1)_corners.tcl $(OUT)/reports/$(1)_corners.txt
$(call STAGE,patch_corners,$(3)_corners)
endef
ifeq ($(PATCH_ROUTE),scratch)
# The touched nets are routed in a scratch database where every other routed net is held as a special net,
# and their wires are spliced back (patch_def.py, patch_route_scratch.tcl, patch_splice.tcl). Where the route leaves
# markers, the held nets there lose their wires and are routed with the nets at the markers in the next round, up
# to six rounds.
# The held nets within 1.5 um of the notch's blockage are routed with them from the first round (patch_def.py
# walls, route-8). Each round's router held about 30 GB on revision 3 (route-8, strip-9), and 44 GB with the
# mended netlist's 3,394 nets (route-9), so two outlines' rounds do not run side by side.
# From the second round on, only the nets at the markers and the held nets released there are routed: the
# others keep the wires of their round, merged into the base DEF (patch_def.py merge and next). Routing every
# touched net again took 44 minutes a round on the mended netlist (route-9).
$(OUT)/5_6_patch_spliced.odb: $(OUT)/5_6_patch_placed.odb $(COMMON) $(call sum,flow/scripts/patch_def.py flow/scripts/patch_route_scratch.tcl flow/scripts/patch_splice.tcl)
	$(call SCRATCH_START,5_6,5_6_patch)
	$(PYTHON_EXE) $(ROOT)/flow/scripts/patch_def.py markers $(OUT)/reports/$(ROUTED_DRC) \
		$(OUT)/objects/5_6_route_nets.txt; test $$? -ne 1
	$(call SCRATCH_ROUNDS,5_6,5_6_patch,patch)
# The router does not keep the corner-to-corner spacing of M1 to M4 against special wires (signoff-8,
# signoff-strip-5): each pair that the splice left is mended by stretching a wire end (patch_def.py cornerfix,
# patch_corners.tcl).
$(OUT)/5_6_patch.odb: $(OUT)/5_6_patch_spliced.odb $(COMMON) $(call sum,flow/scripts/patch_def.py flow/scripts/patch_corners.tcl)
	$(call SCRATCH_CORNERS,5_6,5_6_patch,patch)
else
$(OUT)/5_6_patch.odb: private THREADS = 14
$(OUT)/5_6_patch.odb: $(OUT)/5_6_patch_placed.odb $(COMMON) $(call sum,flow/scripts/patch_route.tcl)
	rm -f $(OUT)/5_6_patch.done
	$(call STAGE,patch_route) || test -f $(OUT)/5_6_patch.done
endif
$(OUT)/5_6_patch.spef: $(OUT)/5_6_patch.odb $(COMMON) $(call sum,flow/scripts/extract.tcl flow/scripts/extract_patch.tcl)
	$(call STAGE,extract_patch)
# The retrim stage runs the trim stage's swaps again on the patched database.
$(OUT)/5_7_retrim.odb: $(OUT)/5_6_patch.odb $(OUT)/5_6_patch.spef $(COMMON) $(call sum,flow/scripts/trim.tcl flow/scripts/retrim.tcl)
	$(call STAGE,retrim)
# TOUCH OF THE ROUTED DATABASE
# The touch stage edits the retrimmed database where sign-off of its final database still failed, and routes
# only the nets that it touched in the patch stage's scratch route (ROUTE_TAG 5_8), with the corner mends. The
# retrim stage changed no wire, so the patch stage's extraction holds for its database. The final stage extracts
# the touched database.
$(OUT)/5_8_touch_placed.odb: $(OUT)/5_7_retrim.odb $(OUT)/5_6_patch.spef $(COMMON) $(call sum,flow/scripts/touch.tcl flow/scripts/patch_common.tcl flow/scripts/patch_clock.tcl flow/scripts/fill.tcl)
	$(call STAGE,touch)
$(OUT)/5_8_touch_spliced.odb $(OUT)/5_8_touch.odb: private ROUTE_TAG = 5_8
$(OUT)/5_8_touch_spliced.odb $(OUT)/5_8_touch.odb: private ROUTE_STAGE = 5_8_touch
$(OUT)/5_8_touch_spliced.odb: $(OUT)/5_8_touch_placed.odb $(COMMON) $(call sum,flow/scripts/patch_def.py flow/scripts/patch_route_scratch.tcl flow/scripts/patch_splice.tcl)
	$(call SCRATCH_START,5_8,5_8_touch)
	$(call SCRATCH_ROUNDS,5_8,5_8_touch,touch)
$(OUT)/5_8_touch.odb: $(OUT)/5_8_touch_spliced.odb $(COMMON) $(call sum,flow/scripts/patch_def.py flow/scripts/patch_corners.tcl)
	$(call SCRATCH_CORNERS,5_8,5_8_touch,touch)
# Both final stages read the touched database. On the base outline the patch stage's scratch route and
# corner mends had met setup, hold, the port registers' spread and every slew and load limit at sign-off on
# RTL revision 3 before its mend (patch-9, signoff-10), and its route of the whole block had cost hold at FF
# (-1.2 ps) and the spread (51.4 ps, signoff-7); on the mended netlist the retrimmed database of both outlines
# still failed (signoff-11, signoff-strip-7), which the touch stage takes up. FINAL_FROM=5_7_retrim, 5_5_trim,
# 5_4_eco_route or 5_2_detail_route takes an earlier database.
FINAL_FROM_base := 5_8_touch
FINAL_FROM_strip := 5_8_touch
FINAL_FROM ?= $(FINAL_FROM_$(VARIANT))
$(OUT)/6_final.odb: $(OUT)/$(FINAL_FROM).odb $(COMMON) $(call sum,flow/scripts/final.tcl)
	$(call STAGE,final)

# The GDS is streamed by the flow's own KLayout merge from the final DEF, with the cells' and macros' layouts.
# The ECO stage swaps cells to SLVT and the trim stage to SLVT and RVT, so the merge reads those layouts as well;
# its layer file is written anew with their LEFs.
$(OUT)/6_final.gds: $(OUT)/6_final.odb
	rm -f $(OUT)/objects/klayout*.lyt
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ROOT)/flow/config.mk ASAP7_USE_VT="LVT SLVT RVT" \
		FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(OUT) RESULTS_DIR=$(OUT) LOG_DIR=$(OUT)/logs \
		REPORTS_DIR=$(OUT)/reports OBJECTS_DIR=$(OUT)/objects NUM_CORES=$(NUM_CORES) do-gds

# HAND-OFF VIEWS
# LEF abstract, netlist and pin list in one session, and each Liberty model in a session with its corner alone.
# The database, SPEF and GDS are variables so that a trial can run on an earlier stage. With VIEWS_SPEF empty
# the models are timed on wires estimated from placement, and with VIEWS_GDS empty no GDS is copied.
VIEWS_DB ?= $(OUT)/6_final.odb
VIEWS_SPEF ?= $(OUT)/6_final.spef
VIEWS_GDS ?= $(OUT)/6_final.gds
VIEWS := $(OUT)/views
VIEW = mkdir -p $(VIEWS) $(OUT)/logs && cd $(ROOT) && VIEW=$(1) VIEWS_DB=$(VIEWS_DB) VIEWS_SPEF=$(VIEWS_SPEF) \
	FLOW_OUT=$(OUT) FLOW_HOME=$(FLOW_HOME) FLOW_SCRIPTS=$(ROOT)/flow/scripts FLOW_SDC=$(ROOT)/flow/constraints/$(or $(2),func).sdc \
	$(OPENROAD) -log $(OUT)/logs/views_$(1)$(if $(2),_$(2)).log $(ROOT)/flow/scripts/views.tcl

views: $(VIEWS)/boomslang_dfe.odb $(VIEWS)/boomslang_dfe.lef $(VIEWS)/boomslang_dfe.v $(VIEWS)/pins.csv $(VIEWS)/boomslang_dfe_slow.lib $(VIEWS)/boomslang_dfe_fast.lib \
	$(VIEWS)/boomslang_dfe_func.sdc $(VIEWS)/boomslang_dfe_shift.sdc \
	$(if $(VIEWS_SPEF),$(VIEWS)/boomslang_dfe.spef) $(if $(VIEWS_GDS),$(VIEWS)/boomslang_dfe.gds)
	ls -l $(VIEWS)

$(VIEWS)/boomslang_dfe.lef $(VIEWS)/boomslang_dfe.v $(VIEWS)/pins.csv &: $(VIEWS_DB) $(call sum,flow/scripts/views.tcl)
	$(call VIEW,abstract)
$(VIEWS)/boomslang_dfe_%.lib: $(VIEWS_DB) $(VIEWS_SPEF) $(COMMON) $(call sum,flow/scripts/views.tcl)
	$(call VIEW,$*)
# Each mode's SDC is written back by OpenSTA from the final database, so that it reads no file.
$(VIEWS)/boomslang_dfe_%.sdc: $(VIEWS_DB) $(VIEWS_SPEF) $(ROOT)/flow/constraints/%.sdc $(COMMON) $(call sum,flow/scripts/views.tcl)
	$(call VIEW,sdc,$*)
# The final stage writes the SPEF beside its database.
$(OUT)/6_final.spef: $(OUT)/6_final.odb
	test -f $@
$(VIEWS)/boomslang_dfe.spef: $(VIEWS_SPEF)
	mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/boomslang_dfe.odb: $(VIEWS_DB)
	mkdir -p $(VIEWS)
	cp $< $@
$(VIEWS)/boomslang_dfe.gds: $(VIEWS_GDS)
	mkdir -p $(VIEWS)
	cp $< $@

# Layout pictures of the placed and the final design for the README.
picture: $(OUT)/3_3_detail_place.odb
	cd $(ROOT) && FLOW_OUT=$(OUT) QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(OUT)/logs/picture.log \
		$(ROOT)/flow/scripts/picture.tcl

final_picture: $(OUT)/6_final.odb
	cd $(ROOT) && FLOW_OUT=$(OUT) PICTURE_STAGE=6_final PICTURE_NAME=final QT_QPA_PLATFORM=offscreen $(OPENROAD) \
		-log $(OUT)/logs/final_picture.log $(ROOT)/flow/scripts/picture.tcl

# Global-route congestion of the routed design's guides.
congestion_picture: $(OUT)/5_1_global_route.odb
	cd $(ROOT) && FLOW_OUT=$(OUT) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen $(OPENROAD) \
		-log $(OUT)/logs/congestion_picture.log $(ROOT)/flow/scripts/congestion_picture.tcl

# CHECKS
# The floorplan check runs on the placed database; the early sign-off run reads the same database.
check: $(OUT)/3_2_global_place.odb
	cd $(ROOT) && VARIANT=$(VARIANT) DATABASE=$(OUT)/3_2_global_place.odb $(OPENROAD) \
		-log $(OUT)/logs/check_floorplan.log $(ROOT)/scripts/check_floorplan.tcl

EARLY_CONFIG := signoff/boomslang_dfe$(if $(filter strip,$(VARIANT)),_strip).toml
early: $(OUT)/3_2_global_place.odb
	cd $(ROOT) && signoff run -j $(NUM_CORES) $(EARLY_CONFIG) --early $(OUT)/3_2_global_place.odb \
		--out build/signoff-early$(if $(filter strip,$(VARIANT)),-strip)

# Synthesis through global placement, the floorplan check and the early sign-off run. A stage fails on an
# unconstrained endpoint or an SDC query that matches nothing; the check fails on an illegal macro, a supply
# pin off its net, or a pin, keep-out or layer off the floorplan.
ci: PLACE_ARGS = -overflow 0.2
ci: check early

clean_variant:
	rm -rf $(OUT)
