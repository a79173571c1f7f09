CONFIG := signoff/boomslang_dfe.toml
FLOW := $(MAKE) --no-print-directory -f flow/flow.mk

.PHONY: ci bench-check flow-check xcheck model synth floorplan place detail early check signoff clean picture xcheck-fault

# CONTINUOUS INTEGRATION
# The README's test command. Sign-off of the sources and bench, the flow through global placement with its
# checks, the early sign-off run on the placed database, and the four-state simulation.
ci: bench-check flow-check xcheck

bench-check:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff-ci

flow-check:
	$(FLOW) ci

xcheck:
	scripts/xcheck.sh

# PROTOCOL MODELS
# Outside CI.
model:
	$(MAKE) -C model

# FLOW STAGES
synth floorplan place detail early check:
	$(FLOW) $@

# FULL SIGN-OFF
signoff:
	$(FLOW) detail
	signoff run $(CONFIG) --out build/signoff-full

clean:
	rm -rf build/flow build/signoff-ci build/signoff-early build/xcheck

# LAYOUT PICTURE
# doc/images/placed.png is generated from the placed database by these two scripts.
picture:
	DATABASE=build/flow/base/3_3_detail_place.odb DUMP=build/flow/base/layout.txt openroad -no_splash -exit scripts/layout_dump.tcl
	python3 scripts/layout_picture.py build/flow/base/layout.txt doc/images/placed.png

# The four-state check must fail on a lookup whose ready register has lost its reset.
xcheck-fault:
	rm -rf build/xcheck-fault && mkdir -p build/xcheck-fault/src
	cp -r rtl models design.json build/xcheck-fault/src/
	sed -i -f tests/cases/xcheck_lost_reset.sed build/xcheck-fault/src/rtl/dfe_lookup.sv
	! grep -q "ready_q       <= 1'b0" build/xcheck-fault/src/rtl/dfe_lookup.sv
	if SOURCES=$(CURDIR)/build/xcheck-fault/src OUT=$(CURDIR)/build/xcheck-fault/out scripts/xcheck.sh; then \
	  echo "the four-state check passed a design with an unreset control register"; exit 1; fi
	echo "the four-state check failed on the planted fault, as it must"
