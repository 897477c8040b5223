SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
SIGNOFF_OUT ?= build/signoff

.PHONY: all ci function fourstate fourstate-fault reset-skew xbar-unit early signoff

all: place

include tb/bench.mk
include model/model.mk
include flow/flow.mk
-include eco/eco.mk
-include eco/layout.mk
include flow/views.mk

function:
	signoff run signoff/nfe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_OUT)/function

fourstate:
	tclsh scripts/fourstate.tcl

# strap and ring request flops against resets that reach them apart
reset-skew:
	tclsh scripts/reset_skew.tcl

# stage_xbar alone under W0 streams at the limit of the pcie_rx pause
xbar-unit:
	tests/xbar/run.sh

early: gpl
	signoff run signoff/nfe.toml --early $(FLOW_BUILD)/3_gpl.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

ci: function fourstate fourstate-fault reset-skew xbar-unit gpl check-floorplan check-floorplan-fault early

# the sign-off command on the final database, then the project's own checks of it,
# then revisions A and B made on that database and signed off the same way
# (FINAL=7_eco takes the database repaired after routing, and builds it with eco;
# FINAL=7_eco2 that database repaired a second time, with eco2; FINAL=7_eco3
# that one repaired with its repeater chains taken out, with eco3; FINAL=7_eco4
# that one sized at sign-off's parasitics, with eco4; FINAL=7_antenna that one
# with its antenna violations lifted, with antenna).
# Every part runs, and the target fails if any part failed. Only the base's
# run records: a revision's level is nfe too, and its --record would write
# its figures over the base's in runs/signoff.csv.
FINAL ?= 6_final
signoff: final $(if $(filter 7_eco,$(FINAL)),eco) $(if $(filter 7_eco2,$(FINAL)),eco2) $(if $(filter 7_eco3,$(FINAL)),eco3) $(if $(filter 7_eco4,$(FINAL)),eco4) $(if $(filter 7_antenna,$(FINAL)),antenna)
	@status=0; \
	signoff run signoff/nfe.toml -D build=$(FLOW_BUILD) -D final=$(FINAL) -j $(THREADS) --record --out $(SIGNOFF_OUT)/nfe || status=1; \
	$(MAKE) clock-report scan-shift FLOW_BUILD=$(FLOW_BUILD) THREADS=$(THREADS) CLOCK_STAGE=$(FINAL) SCAN_NETLIST=$(FLOW_BUILD)/$(FINAL).v || status=1; \
	for revision in reva revb; do \
		if $(MAKE) $$revision-layout BASE_BUILD=$(FLOW_BUILD) BASE_STAGE=$(FINAL) THREADS=$(THREADS); then \
			signoff run signoff/nfe_$$revision.toml -D build=$(FLOW_BUILD) -D final=$(FINAL) -D copy=build/$${revision}_layout \
				-j $(THREADS) --out $(SIGNOFF_OUT)/nfe_$$revision || status=1; \
			$(MAKE) scan-shift SCAN_NETLIST=build/$${revision}_layout/7_$${revision}_antenna.v || status=1; \
		else \
			echo "signoff: the layout of $$revision was not made"; status=1; \
		fi; \
	done; \
	exit $$status

# the four-state check must fail on a design whose reset never reaches its flops
fourstate-fault:
	rm -rf build/fourstate_fault && mkdir -p build/fourstate_fault
	cp rtl/*.v build/fourstate_fault/
	sed -i -f tests/faults/fourstate_no_reset.sed build/fourstate_fault/reset_sync.v
	grep -q "assign rst_out_n = 1'b1;" build/fourstate_fault/reset_sync.v || { echo "fault not planted"; exit 1; }
	if NFE_RTL_DIR=build/fourstate_fault tclsh scripts/fourstate.tcl > build/fourstate_fault/check.log 2>&1; then \
		echo "fourstate-fault: check passed a design without reset"; exit 1; \
	fi
	grep -q "^FOURSTATE FAIL" build/fourstate_fault/check.log
	@echo "fourstate-fault: caught"

# placed units and macros as a picture, for the records
picture: place
	LAYOUT_DATABASE=$(FLOW_BUILD)/3_place.odb LAYOUT_LIST=$(FLOW_BUILD)/3_place_units.txt openroad -exit -no_init -threads 2 scripts/layout_dump.tcl > $(FLOW_BUILD)/logs/picture.log 2>&1 || { tail -5 $(FLOW_BUILD)/logs/picture.log; exit 1; }
	klayout -zz -rd dump=$(FLOW_BUILD)/3_place_units.txt -rd image=$(FLOW_BUILD)/3_place.png -r scripts/layout_picture.py

SCAN_NETLIST ?= $(FLOW_BUILD)/6_final.v

.PHONY: scan-shift scan-shift-fault

scan-shift:
	python3 scripts/scan_shift.py $(SCAN_NETLIST)

# the scan shift must fail on a cut chain and on a flop that captures instead of shifting
scan-shift-fault:
	rm -rf build/scan_shift_fault && mkdir -p build/scan_shift_fault
	python3 tests/faults/scan_cut_chain.py $(SCAN_NETLIST) build/scan_shift_fault/cut_chain.v
	if python3 scripts/scan_shift.py build/scan_shift_fault/cut_chain.v --work build/scan_shift_fault/cut_chain > build/scan_shift_fault/cut_chain.log 2>&1; then \
		echo "scan-shift-fault: check passed a cut chain"; exit 1; \
	fi
	grep "^FAIL chain [0-9]*: cannot be traced" build/scan_shift_fault/cut_chain.log
	grep -q "^SCAN SHIFT FAIL: [0-9]* of [0-9]* items" build/scan_shift_fault/cut_chain.log
	python3 tests/faults/scan_enable_low.py $(SCAN_NETLIST) build/scan_shift_fault/enable_low.v
	if python3 scripts/scan_shift.py build/scan_shift_fault/enable_low.v --work build/scan_shift_fault/enable_low > build/scan_shift_fault/enable_low.log 2>&1; then \
		echo "scan-shift-fault: check passed a flop without scan enable"; exit 1; \
	fi
	grep "^FAIL chain [0-9]*: .* bits out wrong" build/scan_shift_fault/enable_low.log
	grep -q "^SCAN SHIFT FAIL: [0-9]* of [0-9]* items" build/scan_shift_fault/enable_low.log
	@echo "scan-shift-fault: caught"

# feed points for the IR-drop check, from the grid of the placed database
power-sources: place
	LAYOUT_DATABASE=$(FLOW_BUILD)/3_place.odb SOURCES_FILE=signoff/power_sources.toml openroad -exit -no_init scripts/power_sources.tcl
