CONFIG := signoff/boomslang_dfe.toml
FLOW := $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: ci bench-check flow-check xcheck model synth floorplan place detail early check signoff clean picture xcheck-fault \
	scan-shift scan-shift-fault signoff-run own-checks nonscan-fault interface-pins interface-pins-fault bench-resets bench-resets-build bench-resets-runs bench-resets-fault vt-share-fault clock-report-fault views views-check views-check-fault compare-pins compare-pins-fault bench-misses bench-probe \
	destination-zero-probe bench-rate bench-rate-build bench-rate-runs bench-rate-floor bench-rate-floor-fault reset-data reset-data-fault unassigned unassigned-fault bench-config bench-config-build bench-config-fault

# CONTINUOUS INTEGRATION
# The README's test command. Sign-off of the sources, bench, coverage and mutants, the forwarding lookup
# latency of the workload run, the configuration bound over the listed runs with its planted fault, the
# beat-rate floor on seeds 1 to 6 with its planted fault, the patch
# route's DEF converter on its small cases, the flow through global placement with its checks, the early
# sign-off run on the placed database, the four-state simulation and the check that no reset synchronizer
# output is used as data, with its planted fault.
# The three parts share no files, so they run side by side.
ci:
	$(MAKE) --no-print-directory -j3 --output-sync=target bench-check flow-check xcheck

bench-check:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci
	python3 scripts/lookup_latency.py "build/signoff-ci/bench/run.test=workload,seed=1,zone_cleared,verilator+rand+reset+2,verilator+seed+1,min_beats=812.log"
	! python3 scripts/lookup_latency.py tests/cases/lookup_latency_slow.log
	$(MAKE) --no-print-directory bench-config bench-config-fault
	$(MAKE) --no-print-directory -j2 --output-sync=target bench-rate-floor bench-rate-floor-fault

flow-check:
	scripts/patch_def_check.sh
	$(FLOW) ci

xcheck:
	scripts/xcheck.sh
	scripts/reset_data.sh
	$(MAKE) --no-print-directory reset-data-fault
	scripts/unassigned_check.sh
	$(MAKE) --no-print-directory unassigned-fault
	$(MAKE) --no-print-directory nonscan-fault

# PROTOCOL MODELS
# Outside CI.
model:
	$(MAKE) -C model

# FLOW STAGES
synth floorplan place detail early check:
	$(FLOW) $@

# HAND-OFF VIEWS
# GDS, LEF abstract, Liberty at SS and FF, netlist, SPEF, SDCs and pin list of one outline (VARIANT), from
# its final database, in build/flow/VARIANT/views.
views:
	$(FLOW) views

# KEPT PINS
# Every pin off the notch wall must keep its layer and position in the second outline. Each pin list is
# made by 'make views VARIANT=...'. The fault target compares a few rows of the base list with a copy that
# moves a south pin by one track, puts a west pin on M3, lengthens another west pin, drops a register port
# pin, moves a notch-wall pin onto the north edge and shifts a supply strap, and moves two notch-wall pins as
# the strip outline does.
PINS_FIRST ?= build/flow/base/views/pins.csv
PINS_SECOND ?= build/flow/strip/views/pins.csv
compare-pins:
	python3 scripts/compare_pins.py $(PINS_FIRST) $(PINS_SECOND)

# Each outline's pin list against the interface specification's port tables, by name and direction.
interface-pins:
	status=0; \
	for outline in base strip; do \
	  python3 scripts/interface_pins.py doc/interface.rst build/flow/$$outline/views/pins.csv || status=1; \
	done; \
	exit $$status

# It must fail on copies of the base outline's pin list with a pin left out, a direction turned and a pin added.
INTERFACE_FAULT := build/interface-pins-fault
interface-pins-fault:
	mkdir -p $(INTERFACE_FAULT)
	grep -v '^reg_req,' $(PINS_FIRST) > $(INTERFACE_FAULT)/missing.csv
	sed 's/^map_lkp_valid,input,/map_lkp_valid,output,/' $(PINS_FIRST) > $(INTERFACE_FAULT)/turned.csv
	(cat $(PINS_FIRST); grep '^reg_req,' $(PINS_FIRST) | sed 's/^reg_req,/reg_spare,/') > $(INTERFACE_FAULT)/extra.csv
	for case in missing turned extra; do \
	  if python3 scripts/interface_pins.py doc/interface.rst $(INTERFACE_FAULT)/$$case.csv > $(INTERFACE_FAULT)/$$case.log 2>&1; then \
	    echo "the interface pin check passed the $$case case"; exit 1; fi; \
	  grep -q "^INTERFACE PINS FAIL: 1 differences" $(INTERFACE_FAULT)/$$case.log || { cat $(INTERFACE_FAULT)/$$case.log; exit 1; }; \
	done
	grep -q "^missing reg_req: " $(INTERFACE_FAULT)/missing.log
	grep -q "^direction map_lkp_valid: output" $(INTERFACE_FAULT)/turned.log
	grep -q "^extra reg_spare: " $(INTERFACE_FAULT)/extra.log
	echo "the interface pin check failed on the missing, the turned and the added pin, as it must"

compare-pins-fault:
	mkdir -p build/compare-pins-fault
	if python3 scripts/compare_pins.py tests/cases/pins_base.csv tests/cases/pins_moved.csv \
	  > build/compare-pins-fault/compare.log; then echo "the pin comparison passed moved pins"; exit 1; fi
	cat build/compare-pins-fault/compare.log
	grep -q "^PIN COMPARISON FAIL: 6 pins" build/compare-pins-fault/compare.log
	grep -q "^moved dram_ar_addr\[0\]: " build/compare-pins-fault/compare.log
	grep -q "^moved map_cnt0_valid: " build/compare-pins-fault/compare.log
	grep -q "^moved map_lkp_valid: .* 0.2000 x 0.0240 -> .* 0.3000 x 0.0240" build/compare-pins-fault/compare.log
	grep -q "^missing reg_req: " build/compare-pins-fault/compare.log
	grep -q "^moved cmp_ack_valid: " build/compare-pins-fault/compare.log
	grep -q "^moved VDD: " build/compare-pins-fault/compare.log
	! grep -q "cmp_grant_valid\|cmp_done_valid" build/compare-pins-fault/compare.log
	echo "the pin comparison failed on the six moved pins and let the notch-wall pins move, as it must"

# VIEW CHECKS
# Each mode's SDC is read back in sta with only the kit's Liberty, the netlist and the SPEF, and each corner's
# Liberty model is timed in an integrator's wrapper (tests/cases/views_wrapper.v) against the LEF abstract. A
# check passes only on its script's PASS line and exit status, so that a crash or a time-out fails.
VIEWS ?= build/flow/$(OUTLINE)/views
VIEWS_OUT ?= build/views-check-$(OUTLINE)
VIEWS_MODES ?= func shift
VIEWS_CORNERS ?= slow fast
VIEWS_ENV = FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} VIEWS=$(VIEWS) timeout 30m
views-check:
	rm -rf $(VIEWS_OUT) && mkdir -p $(VIEWS_OUT)
	status=0; \
	for mode in $(VIEWS_MODES); do \
	  log=$(VIEWS_OUT)/sdc_$$mode.log; \
	  if MODE=$$mode $(VIEWS_ENV) sta -no_splash -exit -threads 4 scripts/views_sdc.tcl > $$log 2>&1 && \
	    grep -q "^VIEWS SDC PASS: $$mode: " $$log; then grep "^VIEWS SDC PASS" $$log; \
	  else grep "^VIEWS SDC FAIL" $$log || echo "VIEWS SDC FAIL: $$mode: no verdict in $$log"; status=1; fi; \
	done; \
	for corner in $(VIEWS_CORNERS); do \
	  log=$(VIEWS_OUT)/wrapper_$$corner.log; \
	  if CORNER=$$corner $(VIEWS_ENV) openroad -no_splash -no_init -exit -threads 4 scripts/views_wrapper.tcl > $$log 2>&1 && \
	    grep -q "^VIEWS WRAPPER PASS: $$corner: " $$log; then grep "^VIEWS WRAPPER PASS" $$log; \
	  else grep "^VIEWS WRAPPER FAIL" $$log || echo "VIEWS WRAPPER FAIL: $$corner: no verdict in $$log"; status=1; fi; \
	done; \
	exit $$status

# Bad copies of the views, each beside links to the good files: a func SDC without the clk_core definition,
# one whose clk_core has lost its source port, one whose port delay names a register absent from the netlist,
# a folder without the shift SDC, a shift SDC without the output delays of a port driven from behind a clock
# gate that shift holds open, and slow models without a pin that the wrapper uses and without one that it
# leaves open. Each check must fail on its copy and name the fault.
VIEWS_FAULT := build/views-check-fault
VIEWS_FAULT_COPIES := no_clock virtual_clock stale_reference no_shift gated_no_delay lost_used_pin lost_open_pin
views-check-fault:
	rm -rf $(VIEWS_FAULT)
	for copy in $(VIEWS_FAULT_COPIES); do \
	  mkdir -p $(VIEWS_FAULT)/$$copy; \
	  ln -s $(abspath $(VIEWS))/* $(VIEWS_FAULT)/$$copy/; \
	done
	cd $(VIEWS_FAULT) && rm no_clock/boomslang_dfe_func.sdc virtual_clock/boomslang_dfe_func.sdc \
	  stale_reference/boomslang_dfe_func.sdc no_shift/boomslang_dfe_shift.sdc gated_no_delay/boomslang_dfe_shift.sdc \
	  lost_used_pin/boomslang_dfe_slow.lib \
	  lost_open_pin/boomslang_dfe_slow.lib
	sed '/^create_clock -name clk_core /d' $(VIEWS)/boomslang_dfe_func.sdc > $(VIEWS_FAULT)/no_clock/boomslang_dfe_func.sdc
	sed 's/^\(create_clock -name clk_core -period [0-9.]*\) \[get_ports {clk_core}\]$$/\1/' \
	  $(VIEWS)/boomslang_dfe_func.sdc > $(VIEWS_FAULT)/virtual_clock/boomslang_dfe_func.sdc
	sed '/-max .*\[get_ports {map_lkp_valid}\]$$/s/-reference_pin \[get_pins {[^}]*}\]/-reference_pin [get_pins {u_lookup.stale_register\/CLK}]/' \
	  $(VIEWS)/boomslang_dfe_func.sdc > $(VIEWS_FAULT)/stale_reference/boomslang_dfe_func.sdc
	sed '/^set_output_delay .*\[get_ports {dram_w_data\[0\]}\]$$/d' $(VIEWS)/boomslang_dfe_shift.sdc \
	  > $(VIEWS_FAULT)/gated_no_delay/boomslang_dfe_shift.sdc
	sed '/^    pin("map_lkp_ready") {/,/^    }/d' $(VIEWS)/boomslang_dfe_slow.lib > $(VIEWS_FAULT)/lost_used_pin/boomslang_dfe_slow.lib
	sed '/^    pin("dram_r_err") {/,/^    }/d' $(VIEWS)/boomslang_dfe_slow.lib > $(VIEWS_FAULT)/lost_open_pin/boomslang_dfe_slow.lib
	! grep -q "^create_clock -name clk_core " $(VIEWS_FAULT)/no_clock/boomslang_dfe_func.sdc
	grep -q "^create_clock -name clk_core -period [0-9.]*$$" $(VIEWS_FAULT)/virtual_clock/boomslang_dfe_func.sdc
	test $$(grep -c "stale_register" $(VIEWS_FAULT)/stale_reference/boomslang_dfe_func.sdc) -eq 1
	test $$(grep -c "dram_w_data\[0\]" $(VIEWS)/boomslang_dfe_shift.sdc) -gt \
	  $$(grep -c "dram_w_data\[0\]" $(VIEWS_FAULT)/gated_no_delay/boomslang_dfe_shift.sdc)
	! grep -q "^set_output_delay .*{dram_w_data\[0\]}" $(VIEWS_FAULT)/gated_no_delay/boomslang_dfe_shift.sdc
	! grep -q 'pin("map_lkp_ready")' $(VIEWS_FAULT)/lost_used_pin/boomslang_dfe_slow.lib
	! grep -q 'pin("dram_r_err")' $(VIEWS_FAULT)/lost_open_pin/boomslang_dfe_slow.lib
	status=0; \
	for run in no_clock:func: virtual_clock:func: stale_reference:func: no_shift:shift: gated_no_delay:shift: lost_used_pin::slow \
	  lost_open_pin::slow; do \
	  copy=$${run%%:*}; modes=$$(echo $$run | cut -d: -f2); corners=$$(echo $$run | cut -d: -f3); \
	  if $(MAKE) --no-print-directory views-check VIEWS=$(VIEWS_FAULT)/$$copy VIEWS_OUT=$(VIEWS_FAULT)/$$copy.out \
	    VIEWS_MODES="$$modes" VIEWS_CORNERS="$$corners" > $(VIEWS_FAULT)/$$copy.log 2>&1; then \
	    echo "the view checks passed $$copy"; status=1; \
	  else echo "$$copy: $$(grep -m1 "^VIEWS .* FAIL" $(VIEWS_FAULT)/$$copy.log)"; fi; \
	done; \
	exit $$status
	grep -q "^VIEWS SDC FAIL: func: .*get_clocks clk_core matches nothing" $(VIEWS_FAULT)/no_clock.log
	grep -q "^fault: clock clk_core has no source" $(VIEWS_FAULT)/virtual_clock.out/sdc_func.log
	grep -q "^fault: check_setup: .*clock" $(VIEWS_FAULT)/virtual_clock.out/sdc_func.log
	grep -q "^VIEWS SDC FAIL: func: .*get_pins u_lookup.stale_register/CLK matches nothing" $(VIEWS_FAULT)/stale_reference.log
	grep -q "^VIEWS SDC FAIL: shift: .*missing file .*boomslang_dfe_shift.sdc" $(VIEWS_FAULT)/no_shift.log
	grep -q "^VIEWS SDC FAIL: shift: .*output dram_w_data\[0\] has no output delay" $(VIEWS_FAULT)/gated_no_delay.log
	grep -q "^fault: pin map_lkp_ready of the abstract is missing from the model" $(VIEWS_FAULT)/lost_used_pin.out/wrapper_slow.log
	grep -q "^fault: pin dram_r_err of the abstract is missing from the model" $(VIEWS_FAULT)/lost_open_pin.out/wrapper_slow.log
	echo "the view checks failed on all seven bad copies, as they must"

# LISTED BENCH MISSES
# Runs that fail. In +test=fresh_destination the links send fewer pairs into fresh destinations than
# the test asks for (30 a grant), though every count is right and the readies stay within their limit.
# Seed 14 left design.json's run list, since the sign-off's coverage and mutant checks need every
# listed run to pass, and seeds 1 and 37 send the fewest pairs of seeds 1 to 60.
# The target fails while any of them fails.
MISSES := "+test=fresh_destination +seed=14 +zone_cleared" "+test=fresh_destination +seed=1 +zone_cleared" \
  "+test=fresh_destination +seed=37 +zone_cleared"
bench-misses:
	mkdir -p build/bench-misses
	verilator --binary --timing -Wno-fatal -j 4 --Mdir build/bench-misses/obj -o tb --top-module boomslang_dfe_tb \
	  $$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + \
	  ['models/fakeregfile_128x64.v', 'models/fakeram_256x64.v', 'models/fakeram7_64x256.v', 'tb/icg_cell.v'] + \
	  d['bench']['files']))") > build/bench-misses/build.log
	status=0; \
	for run in $(MISSES); do \
	  build/bench-misses/obj/tb $$run +period_ns=1 > build/bench-misses/run.log 2>&1; \
	  if grep -q "BENCH PASS" build/bench-misses/run.log; then echo "PASS $$run"; \
	  else echo "FAIL $$run: $$(grep -m1 -i error build/bench-misses/run.log)"; status=1; fi; \
	done; \
	exit $$status

# The destination_zero run must fail on an evacuator that places a source in a fresh destination before
# that destination's ZERO has run.
.PHONY: destination-zero-fault
destination-zero-fault:
	rm -rf build/destination-zero-fault && mkdir -p build/destination-zero-fault/src
	cp -r rtl build/destination-zero-fault/src/
	sed -i -f tests/cases/destination_zero_early.sed build/destination-zero-fault/src/rtl/dfe_evac_front.sv
	grep -q "G_READY || grant_state == G_ZERO" build/destination-zero-fault/src/rtl/dfe_evac_front.sv
	verilator --binary --timing -Wno-fatal -j 2 --Mdir build/destination-zero-fault/obj -o tb --top-module boomslang_dfe_tb \
	  $$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(['build/destination-zero-fault/src/' + f \
	  for f in d['files']] + ['models/fakeregfile_128x64.v', 'models/fakeram_256x64.v', 'models/fakeram7_64x256.v', \
	  'tb/icg_cell.v'] + d['bench']['files']))") > build/destination-zero-fault/build.log
	if build/destination-zero-fault/obj/tb +test=destination_zero +seed=13 +zone_cleared +period_ns=1 \
	  > build/destination-zero-fault/run.log 2>&1 && grep -q "^BENCH PASS" build/destination-zero-fault/run.log; then \
	  echo "destination_zero passed an evacuator that streams before the ZERO"; exit 1; fi
	grep -q "^ERROR.*destination .* count 0, expected" build/destination-zero-fault/run.log
	echo "destination_zero failed on the early placement, as it must"

# EQUIVALENCE PROOFS
# Surviving mutants that change no output, proved by k-induction (sby) on a miter of the module and a
# copy that formal/mutate.py makes from the RTL. The park queue's miter assumes the count unit's push
# and pop rules, which park_rules proves on the count unit itself. A race-tracker clock gate with its
# clock inverted is shown harmless in two steps. tracker_gate proves that no gate is open on the head
# entry while a line is offered, for sources in the region format, and packer_offer that the packer
# keeps no line data from a cycle without an offered line. The fault target gives each miter a copy
# with a mutation that does change an output, the count unit a copy that parks a second update with
# room for one, the tracker a copy whose gates also open after a read error and the packer one that
# pads a closing row with stale data, and each proof must fail on its copy with a trace. context_marker
# proves that an acquire marker never reaches a context in REL_WAIT, with the count link that forms the
# markers in front of the context table, and its fault copy loses an acquire marker.
# lookup_even lets the lookup's even entry load on odd inserts too, which is harmless because every
# odd insert clears even_valid. Its way macros are cut to free read data, equal in both copies while
# the miter holds their ports equal. Its faulty copy loads the even entry on odd inserts only.
.PHONY: proofs proofs-fault
PROOFS := header_writer:proof park_queue:proof park_rules:proof tracker_gate:proof packer_offer:proof context_marker:proof
PROOFS += lookup_even:proof
proofs:
	rm -rf build/formal && mkdir -p build/formal
	python3 formal/mutate.py returned_grant build/formal/returned_grant.sv
	python3 formal/mutate.py park_pop_entry3 build/formal/park_pop_entry3.sv
	python3 formal/mutate.py even_odd_load build/formal/even_odd_load.sv
	python3 formal/mutate.py release_on_acquire build/formal/release_on_acquire.sv
	status=0; \
	for proof in $(PROOFS); do \
	  name=$${proof%%:*}; task=$${proof#*:}; \
	  (cd formal && sby -f -d ../build/formal/$$name $$name.sby $$task) > build/formal/$$name.log 2>&1; \
	  if grep -q "DONE (PASS" build/formal/$$name.log; then echo "PASS $$name"; \
	  else echo "FAIL $$name: $$(grep -m1 "DONE\|ERROR" build/formal/$$name.log)"; status=1; fi; \
	done; \
	exit $$status

proofs-fault:
	rm -rf build/formal-fault && mkdir -p build/formal build/formal-fault
	python3 formal/mutate.py issued_grant build/formal/issued_grant.sv
	python3 formal/mutate.py park_pop_entry2 build/formal/park_pop_entry2.sv
	python3 formal/mutate.py tracker_error_gates build/formal/tracker_error_gates.sv
	python3 formal/mutate.py packer_close_data build/formal/packer_close_data.sv
	python3 formal/mutate.py park_second_push build/formal/park_second_push.sv
	python3 formal/mutate.py even_odd_only build/formal/even_odd_only.sv
	python3 formal/mutate.py acquire_lost build/formal/acquire_lost.sv
	for name in header_writer park_queue park_rules tracker_gate packer_offer context_marker lookup_even; do \
	  if (cd formal && sby -f -d ../build/formal-fault/$$name $$name.sby fault) > build/formal-fault/$$name.log 2>&1; then \
	    echo "the $$name proof passed a faulty copy"; exit 1; fi; \
	  grep -q "DONE (FAIL" build/formal-fault/$$name.log || { echo "the $$name proof did not run"; exit 1; }; \
	  grep -m1 "failed assertion" build/formal-fault/$$name.log; \
	done
	echo "the seven proofs failed on their faulty copies, as they must"
# TRACKER PROBE
# The workload run with a probe bound into the race tracker and the context table, which prints the
# tracker occupancy, the commit waits and the sources placed on their destination's bank. The sign-off
# bench cannot reach inside the design, so the probe stays out of design.json.
# The three reset tests with +release_phase, which releases each reset at a random phase of both clocks, over
# eight seeds each; reset_both and reset_core also start from random register contents. Outside CI.
RESET_SEEDS := 1 2 3 4 5 6 7 8
BENCH_RESETS := build/bench-resets
BENCH_SOURCES :=
bench-resets:
	$(MAKE) --no-print-directory bench-resets-build
	$(MAKE) --no-print-directory bench-resets-runs
bench-resets-build:
	mkdir -p $(BENCH_RESETS)
	verilator --binary --timing -Wno-fatal -j 4 --Mdir $(BENCH_RESETS)/obj -o tb --top-module boomslang_dfe_tb \
	  $$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(['$(BENCH_SOURCES)' + f for f in d['files']] + \
	  ['models/fakeregfile_128x64.v', 'models/fakeram_256x64.v', 'models/fakeram7_64x256.v', 'tb/icg_cell.v'] + \
	  d['bench']['files']))") > $(BENCH_RESETS)/build.log
bench-resets-runs:
	status=0; \
	for seed in $(RESET_SEEDS); do \
	  for run in "+test=reset_core +verilator+rand+reset+2 +verilator+seed+$$seed" "+test=reset_reg" \
	             "+test=reset_both +verilator+rand+reset+2 +verilator+seed+$$seed"; do \
	    log=$(BENCH_RESETS)/run.log; \
	    $(BENCH_RESETS)/obj/tb $$run +seed=$$seed +zone_cleared +release_phase +period_ns=1 > $$log 2>&1; \
	    if grep -q "^BENCH PASS" $$log; then echo "PASS $$run +seed=$$seed"; \
	    else echo "FAIL $$run +seed=$$seed: $$(grep -m1 -i error $$log)"; status=1; fi; \
	  done; \
	done; \
	exit $$status

# The same runs must fail on a design whose reset synchronizers never raise their registered copy, so that
# no unit takes the synchronous reset (tests/cases/reset_copy_stuck.sed).
bench-resets-fault:
	rm -rf build/bench-resets-fault && mkdir -p build/bench-resets-fault/src
	cp -r rtl build/bench-resets-fault/src/
	sed -i -f tests/cases/reset_copy_stuck.sed build/bench-resets-fault/src/rtl/dfe_reset_sync.sv
	grep -q "stage_copy <= 1'b0;" build/bench-resets-fault/src/rtl/dfe_reset_sync.sv
	$(MAKE) --no-print-directory bench-resets-build BENCH_RESETS=build/bench-resets-fault \
	  BENCH_SOURCES=build/bench-resets-fault/src/
	if $(MAKE) --no-print-directory bench-resets-runs BENCH_RESETS=build/bench-resets-fault RESET_SEEDS=1 \
	  > build/bench-resets-fault/runs.log 2>&1; then \
	  echo "the reset runs passed a design whose units take no reset"; exit 1; fi
	cat build/bench-resets-fault/runs.log | grep "^PASS\|^FAIL"
	grep -q "^FAIL +test=reset_core" build/bench-resets-fault/runs.log
	echo "the reset runs failed on the design whose units take no reset, as it must"

bench-probe:
	mkdir -p build/bench-probe
	verilator --binary --timing -Wno-fatal -j 2 --Mdir build/bench-probe/obj -o tb --top-module boomslang_dfe_tb \
	  $$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + \
	  ['models/fakeregfile_128x64.v', 'models/fakeram_256x64.v', 'models/fakeram7_64x256.v', 'tb/icg_cell.v'] + \
	  d['bench']['files'] + ['tb/dfe_tracker_probe.sv']))") > build/bench-probe/build.log
	build/bench-probe/obj/tb +test=workload +seed=1 +zone_cleared +period_ns=1 > build/bench-probe/workload.log 2>&1
	grep "^FIGURE\|^workload:" build/bench-probe/workload.log
	grep -q "occupancy mean" build/bench-probe/workload.log
	grep -q "^BENCH PASS" build/bench-probe/workload.log

# BEAT RATE OVER SEEDS
# The workload run on several seeds, each with its source beats per kcycle and the live lines per data
# beat at the header merge, then the lowest, mean and highest of each. A failed run fails the target.
# RATE_RANDOM=1 starts each run from random initial values, seeded with the run's seed. RATE_FLOOR=N
# passes +min_beats=N, so that a run below N source beats per kcycle fails.
RATE_SEEDS ?= 1 2 3 4 5 6
RATE_RANDOM ?= 0
RATE_FLOOR ?=
RATE_DIR := build/bench-rate
RATE_SOURCES :=
bench-rate:
	$(MAKE) --no-print-directory bench-rate-build
	$(MAKE) --no-print-directory bench-rate-runs
bench-rate-build:
	mkdir -p $(RATE_DIR)
	verilator --binary --timing -Wno-fatal -j 2 --Mdir $(RATE_DIR)/obj -o tb --top-module boomslang_dfe_tb \
	  $$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(['$(RATE_SOURCES)' + f for f in d['files']] + \
	  ['models/fakeregfile_128x64.v', 'models/fakeram_256x64.v', 'models/fakeram7_64x256.v', 'tb/icg_cell.v'] + \
	  d['bench']['files']))") > $(RATE_DIR)/build.log
bench-rate-runs:
	status=0; rm -f $(RATE_DIR)/figures.txt; \
	for seed in $(RATE_SEEDS); do \
	  log=$(RATE_DIR)/seed$$seed.log; \
	  $(RATE_DIR)/obj/tb +test=workload +seed=$$seed +zone_cleared +period_ns=1 \
	    $(if $(filter 1,$(RATE_RANDOM)),+verilator+rand+reset+2 +verilator+seed+$$seed) \
	    $(if $(RATE_FLOOR),+min_beats=$(RATE_FLOOR)) > $$log 2>&1; \
	  rate=$$(awk '/^FIGURE beats_per_kcycle/ {print $$3}' $$log); \
	  live=$$(awk '/^FIGURE live_lines_per_data_beat/ {print $$3}' $$log); \
	  echo "seed $$seed: $$rate beats per kcycle, $$live live lines per data beat, $$(grep "^BENCH" $$log)"; \
	  grep "^ERROR" $$log | head -n 3; \
	  grep -q "^BENCH PASS" $$log && echo "$$rate $$live" >> $(RATE_DIR)/figures.txt || status=1; \
	done; \
	awk '{ if (NR == 1 || $$1 < rl) rl = $$1; if (NR == 1 || $$1 > rh) rh = $$1; rs += $$1; \
	       if (NR == 1 || $$2 < ll) ll = $$2; if (NR == 1 || $$2 > lh) lh = $$2; ls += $$2 } \
	     END { if (NR > 0) printf "%d seeds: %.1f to %.1f beats per kcycle (mean %.1f), %.3f to %.3f live lines per data beat (mean %.3f)\n", \
	           NR, rl, rh, rs / NR, ll, lh, ls / NR }' $(RATE_DIR)/figures.txt; \
	exit $$status

# BEAT RATE FLOOR
# The beat-rate goal of 1000 source beats per kcycle is not met (a listed miss). The listed workload run
# fails below 812 (+min_beats=812: the lowest zero-initialized rate over seeds 1 to 6, 822.9, less their
# spread, 10.4; run bench-10), on seed 1 only. bench-rate-floor holds each of seeds 1 to 6 to that floor,
# since a change that costs beats can stay above it on one seed and fall below it on others. The fault
# target builds a copy whose streaming source leaves its own count bank out of the hot banks
# (tests/cases/hot_bank_source.sed), on which every listed run passes, and the floor must fail on it
# with no error but the floor's.
bench-rate-floor:
	$(MAKE) --no-print-directory bench-rate RATE_FLOOR=812 RATE_SEEDS="1 2 3 4 5 6" RATE_RANDOM=0
bench-rate-floor-fault:
	rm -rf build/bench-rate-fault && mkdir -p build/bench-rate-fault/src
	cp -r rtl build/bench-rate-fault/src/
	sed -i -f tests/cases/hot_bank_source.sed build/bench-rate-fault/src/rtl/dfe_evacuator.sv
	grep -q "hot_banks <= (BANK_N'(1) >> si_ctx\[1:0\])" build/bench-rate-fault/src/rtl/dfe_evacuator.sv
	$(MAKE) --no-print-directory bench-rate-build RATE_DIR=build/bench-rate-fault RATE_SOURCES=build/bench-rate-fault/src/
	if $(MAKE) --no-print-directory bench-rate-runs RATE_DIR=build/bench-rate-fault RATE_FLOOR=812 \
	  RATE_SEEDS="1 2 3 4 5 6" RATE_RANDOM=0 > build/bench-rate-fault/runs.log 2>&1; then \
	  cat build/bench-rate-fault/runs.log; \
	  echo "the beat-rate floor passed a source that leaves its own bank out of the hot banks"; exit 1; fi
	grep "^seed\|^ERROR" build/bench-rate-fault/runs.log
	grep -q "^ERROR cycle [0-9]*: workload: [0-9.]* source beats per kcycle, below +min_beats=812" build/bench-rate-fault/runs.log
	! grep "^ERROR" build/bench-rate-fault/runs.log | grep -v "below +min_beats=812"
	echo "the beat-rate floor failed on the source that leaves its own bank out of the hot banks, as it must"

# CONFIGURATION BOUND
# Every listed run with a probe bound onto the crossing's cfg outputs, so that each acknowledged write of CTRL,
# THRESHOLD or ZONE_BASE must reach the core within 16 clk_reg cycles. The sign-off bench cannot reach inside
# the design, so the probe stays out of design.json. A run passes on BENCH PASS when each of its tests measured
# a write.
bench-config-build:
	mkdir -p build/bench-config
	verilator --binary --timing -Wno-fatal -j 2 --Mdir build/bench-config/obj -o tb --top-module boomslang_dfe_tb \
	  $$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + \
	  ['models/fakeregfile_128x64.v', 'models/fakeram_256x64.v', 'models/fakeram7_64x256.v', 'tb/icg_cell.v'] + \
	  d['bench']['files'] + ['tb/dfe_config_probe.sv']))") > build/bench-config/build.log

bench-config: bench-config-build
	python3 -c "import json; print('\n'.join(json.load(open('design.json'))['bench']['plusargs']))" > build/bench-config/runs.txt
	status=0; index=0; \
	while read -r run; do \
	  index=$$((index + 1)); log=build/bench-config/run$$index.log; \
	  build/bench-config/obj/tb $$run +period_ns=1 < /dev/null > $$log 2>&1; \
	  echo "$$run: $$(grep "^BENCH" $$log)"; grep "^config bound" $$log; \
	  if ! grep -q "^BENCH PASS" $$log || ! grep -q "^config bound: worst [0-9]* clk_reg cycles over [1-9]" $$log || \
	    grep -q "^config bound: not measured\|^config bound: .* over 0 writes" $$log; then \
	    grep -m3 "^ERROR" $$log; status=1; fi; \
	done < build/bench-config/runs.txt; \
	exit $$status

# The threshold_cap run with the bound lowered to 2 clk_reg cycles must fail on the first write it measures.
bench-config-fault: bench-config-build
	rm -rf build/bench-config-fault && mkdir -p build/bench-config-fault
	if build/bench-config/obj/tb +test=threshold_cap +seed=8 +zone_cleared +config_bound=2 +period_ns=1 \
	  > build/bench-config-fault/run.log 2>&1 && grep -q "^BENCH PASS" build/bench-config-fault/run.log; then \
	  echo "the configuration bound passed writes that take more than 2 clk_reg cycles"; exit 1; fi
	grep -m1 "^ERROR.*config bound: " build/bench-config-fault/run.log
	grep -q "^ERROR cycle [0-9]*: config bound: ZONE_BASE [0-9a-f]* not at the core 3 clk_reg cycles after its acknowledge (bound 2)" \
	  build/bench-config-fault/run.log
	grep -q "^BENCH FAIL" build/bench-config-fault/run.log
	echo "the configuration bound failed at 2 clk_reg cycles, as it must"

# The destination_zero run on seeds 1 to 10 with the same probe, which counts the destination ZEROs that
# waited at the operation port while a source waited for them. A source placed at the grant would have
# committed into words that a ZERO held 8 cycles or more had not yet cleared. The target fails when a run
# fails or when no seed holds a ZERO that long.
DESTINATION_ZERO_SEEDS ?= 1 2 3 4 5 6 7 8 9 10
destination-zero-probe:
	mkdir -p build/destination-zero-probe
	verilator --binary --timing -Wno-fatal -j 2 --Mdir build/destination-zero-probe/obj -o tb --top-module boomslang_dfe_tb \
	  $$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + \
	  ['models/fakeregfile_128x64.v', 'models/fakeram_256x64.v', 'models/fakeram7_64x256.v', 'tb/icg_cell.v'] + \
	  d['bench']['files'] + ['tb/dfe_tracker_probe.sv']))") > build/destination-zero-probe/build.log
	status=0; windows=0; \
	for seed in $(DESTINATION_ZERO_SEEDS); do \
	  log=build/destination-zero-probe/seed$$seed.log; \
	  build/destination-zero-probe/obj/tb +test=destination_zero +seed=$$seed +zone_cleared +period_ns=1 > $$log 2>&1; \
	  echo "seed $$seed: $$(grep "^BENCH" $$log)"; grep "^destination zero: .*grants took\|^destination zero: .*ZEROs" $$log; \
	  if grep -q "^destination zero: .* held at the operation port, [1-9][0-9]* of them" $$log; then windows=$$((windows + 1)); fi; \
	  grep -q "^BENCH PASS" $$log || status=1; \
	done; \
	echo "$$windows seeds held a destination ZERO 8 cycles or more"; \
	if [ $$windows -eq 0 ]; then status=1; fi; \
	exit $$status

# FULL SIGN-OFF
# For each outline: every stage from synthesis to GDS and the hand-off views, the floorplan check, the sign-off
# command, and the project's own checks of what it does not measure; then the kept pins of the two outlines.
# Each check runs even when one before it fails, and the target fails if any did.
OUTLINE ?= base
FINAL = build/flow/$(OUTLINE)
OPENROAD := openroad -no_splash -no_init -exit -threads 8
# The outlines are built one after the other, because each detailed route needs most of the memory. Only
# sub-makes share a line with the status, so that 'make -n signoff' runs nothing.
SIGNOFF_base := signoff/boomslang_dfe.toml
SIGNOFF_strip := signoff/boomslang_dfe_strip.toml
signoff:
	status=0; \
	for outline in base strip; do \
	  $(FLOW) VARIANT=$$outline gds views || status=1; \
	  $(FLOW) VARIANT=$$outline check || status=1; \
	  $(MAKE) --no-print-directory signoff-run OUTLINE=$$outline || status=1; \
	  $(MAKE) --no-print-directory own-checks OUTLINE=$$outline || status=1; \
	  $(MAKE) --no-print-directory views-check OUTLINE=$$outline || status=1; \
	done; \
	$(MAKE) --no-print-directory compare-pins || status=1; \
	$(MAKE) --no-print-directory interface-pins || status=1; \
	exit $$status

signoff-run:
	signoff run -j 8 $(SIGNOFF_$(OUTLINE)) --out build/signoff-$(OUTLINE)

own-checks:
	status=0; \
	scripts/scan_shift.sh $(FINAL)/6_final.odb $(FINAL)/scan_chains.txt || status=1; \
	python3 scripts/vt_share.py $(FINAL)/6_final.v || status=1; \
	python3 scripts/nonscan_flops.py $(FINAL)/6_final.v scripts/nonscan_flops.txt || status=1; \
	for corner in slow fast; do \
	  DATABASE=$(FINAL)/6_final.odb SPEF=$(FINAL)/6_final.spef CORNER=$$corner FLOW_OUT=build/clock-report-$(OUTLINE) \
	    FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} FLOW_SDC=flow/constraints/func.sdc \
	    $(OPENROAD) -log build/clock-report-$(OUTLINE)-$$corner.log scripts/clock_report.tcl || status=1; \
	done; \
	exit $$status

# SCAN
# Shift through every chain of the stitched database. The fault target cuts chain 5 and bypasses one flop of
# chain 12 in a copy, and the shift must fail on exactly those two.
scan-shift:
	$(FLOW) scan_chains
	scripts/scan_shift.sh

scan-shift-fault:
	$(FLOW) scan_chains
	rm -rf build/scan-shift-fault && mkdir -p build/scan-shift-fault
	DATABASE=build/flow/base/3_4_scan_chains.odb CHAIN_LIST=build/flow/base/scan_chains.txt \
	  FAULT_DATABASE=build/scan-shift-fault/faulty.odb openroad -no_splash -no_init -exit tests/cases/scan_cut_chain.tcl
	if OUT=$(CURDIR)/build/scan-shift-fault/sim scripts/scan_shift.sh build/scan-shift-fault/faulty.odb \
	  build/flow/base/scan_chains.txt; then echo "the scan shift passed a cut chain"; exit 1; fi
	grep -q "^SCAN SHIFT FAIL: 2 chains" build/scan-shift-fault/sim/scan_shift.log
	grep -q "^chain  5: .*passes no data" build/scan-shift-fault/sim/scan_shift.log
	grep -q "^chain 12: .*behaves as length 845, inversion 1" build/scan-shift-fault/sim/scan_shift.log
	echo "the scan shift failed on the cut and the bypassed chain, as it must"

# The non-scan check must pass a netlist of exactly the listed plain flip-flops beside a scan flip-flop, and
# fail once a plain flip-flop is added that the list does not name or a listed one is left out.
NONSCAN_FAULT := build/nonscan-fault
nonscan-fault:
	mkdir -p $(NONSCAN_FAULT)
	awk '!/^#/ && NF { printf "  DFFASRHQNx1_ASAP7_75t_L \\%s (.CLK(clk));\n", $$1 }' scripts/nonscan_flops.txt \
	  > $(NONSCAN_FAULT)/listed.v
	echo '  SDFHx1_ASAP7_75t_L u_scan (.CLK(clk));' >> $(NONSCAN_FAULT)/listed.v
	python3 scripts/nonscan_flops.py $(NONSCAN_FAULT)/listed.v scripts/nonscan_flops.txt
	(cat $(NONSCAN_FAULT)/listed.v; echo '  DFFHQNx1_ASAP7_75t_L u_plain (.CLK(clk));') > $(NONSCAN_FAULT)/extra.v
	if python3 scripts/nonscan_flops.py $(NONSCAN_FAULT)/extra.v scripts/nonscan_flops.txt; then \
	  echo "the non-scan check passed an unlisted plain flip-flop"; exit 1; fi
	sed 1d $(NONSCAN_FAULT)/listed.v > $(NONSCAN_FAULT)/missing.v
	if python3 scripts/nonscan_flops.py $(NONSCAN_FAULT)/missing.v scripts/nonscan_flops.txt; then \
	  echo "the non-scan check passed a netlist without a listed flip-flop"; exit 1; fi
	echo "the non-scan check failed on an unlisted plain flip-flop and on a missing listed one, as it must"

# The SLVT share must fail on a netlist that is mostly SLVT, and the clock report on a database without a tree.
vt-share-fault:
	if python3 scripts/vt_share.py tests/cases/vt_share_slvt.v; then echo "the SLVT share passed an SLVT netlist"; exit 1; fi
	echo "the SLVT share failed on the SLVT netlist, as it must"

clock-report-fault:
	$(FLOW) detail
	mkdir -p build/clock-report
	if DATABASE=$(FINAL)/3_3_detail_place.odb CORNER=slow FLOW_OUT=build/clock-report FLOW_HOME=$${FLOW_HOME:-/opt/orfs/flow} \
	  FLOW_SDC=flow/constraints/func.sdc $(OPENROAD) -log build/clock-report-fault.log scripts/clock_report.tcl; then \
	  echo "the clock report passed a database without a clock tree"; exit 1; fi
	echo "the clock report failed on the database without a tree, as it must"

clean:
	rm -rf build/flow build/signoff-ci build/signoff-early build/xcheck

# LAYOUT PICTURE
# doc/images/placed.png is generated from a layout database by these two scripts, by default the one after
# the clock tree.
PICTURE_DB ?= build/flow/base/4_1_clock_tree.odb
picture:
	DATABASE=$(PICTURE_DB) DUMP=build/flow/base/layout.txt openroad -no_splash -exit scripts/layout_dump.tcl
	python3 scripts/layout_picture.py build/flow/base/layout.txt doc/images/placed.png

# RESETS AS DATA
# No flop takes a reset synchronizer output that asserts between edges on its data, enable or synchronous
# reset pin, except the one register stage in the synchronizer's own clock. The fault target gives the register
# block and the register side of the crossing the asynchronously asserted register reset as their synchronous
# reset, and the check must name both.
reset-data:
	scripts/reset_data.sh

# Variable bits that no process assigns. The planted fault declares four count-unit requests that nothing drives.
unassigned:
	scripts/unassigned_check.sh

unassigned-fault:
	rm -rf build/unassigned-fault && mkdir -p build/unassigned-fault/src
	cp -r rtl models design.json build/unassigned-fault/src/
	sed -i -f tests/cases/unassigned_request.sed build/unassigned-fault/src/rtl/dfe_count_unit.sv
	grep -q "REQUEST_N   = 4 \* BANK_N + 2" build/unassigned-fault/src/rtl/dfe_count_unit.sv
	if SOURCES=$(CURDIR)/build/unassigned-fault/src OUT=$(CURDIR)/build/unassigned-fault/out scripts/unassigned_check.sh; then \
	  echo "the unassigned-bit check passed a count unit with four undriven requests"; exit 1; fi
	grep -q "undefined bits drive .*u_count_unit.request_target" build/unassigned-fault/out/unassigned.log
	echo "the unassigned-bit check failed on the count unit's undriven requests, as it must"

reset-data-fault:
	rm -rf build/reset-data-fault && mkdir -p build/reset-data-fault/src
	cp -r rtl models design.json build/reset-data-fault/src/
	sed -i -f tests/cases/reset_data_async.sed build/reset-data-fault/src/rtl/boomslang_dfe.sv
	! grep -q "reg_rst  *(reg_rst_sync)\|\.rst  *(reg_rst_sync)" build/reset-data-fault/src/rtl/boomslang_dfe.sv
	if SOURCES=$(CURDIR)/build/reset-data-fault/src OUT=$(CURDIR)/build/reset-data-fault/out scripts/reset_data.sh; then \
	  echo "the reset check passed a design that takes an asynchronous reset as data"; exit 1; fi
	grep -q "^fault: u_reg_block.rg_enable .* takes u_reg_reset.stages as data" build/reset-data-fault/out/reset_data.log
	grep -q "^fault: u_crossing.config_state .* takes u_reg_reset.stages as data" build/reset-data-fault/out/reset_data.log
	echo "the reset check failed on the planted loads, as it must"

# The four-state check must fail on a lookup whose ready register has lost its reset.
xcheck-fault:
	rm -rf build/xcheck-fault && mkdir -p build/xcheck-fault/src
	cp -r rtl models design.json build/xcheck-fault/src/
	sed -i -f tests/cases/xcheck_lost_reset.sed build/xcheck-fault/src/rtl/dfe_lookup.sv
	! grep -q "ready_q <= 1'b" build/xcheck-fault/src/rtl/dfe_lookup.sv
	if SOURCES=$(CURDIR)/build/xcheck-fault/src OUT=$(CURDIR)/build/xcheck-fault/out scripts/xcheck.sh; then \
	  echo "the four-state check passed a design with an unreset control register"; exit 1; fi
	echo "the four-state check failed on the planted fault, as it must"
