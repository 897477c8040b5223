FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
include flow/config.mk

# a second build folder and thread count can be given on the command line
FLOW_BUILD ?= build/nfe
export NFE_BUILD = $(FLOW_BUILD)
export NFE_THREADS = $(THREADS)
ORFS_WORK = $(FLOW_BUILD)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/nfe/base
ORFS = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ORFS_WORK) FLOW_VARIANT=base NUM_CORES=$(THREADS)
OPENROAD_STAGE = openroad -exit -no_init -threads $(THREADS)
STAGE_COMMON = flow/load.tcl flow/layer_rc.tcl flow/nfe.sdc flow/config.mk
# the stages after placement share procedures
LATE_COMMON = flow/procs.tcl $(STAGE_COMMON)

# a stage reruns only when the content of its inputs changes, whose hash is
# kept in OUTPUT.sha. Its log is named by its output, with the folders
# below the build folder in the name and _gds for a GDS, so that a stream
# does not overwrite the log of the stage that it streams (7_eco.log lost
# eco 5's antenna rounds so) and each SPEF folder keeps its own
define run_stage
	@mkdir -p $(FLOW_BUILD)/logs
	@sum=$$(cat $(2) | sha1sum | cut -c1-40); \
	if [ -f $(1) ] && [ "$$sum" = "$$(cat $(1).sha 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		echo "$(1): running"; \
		rm -f $(1).sha; \
		start=$$(date +%s); \
		log=$(FLOW_BUILD)/logs/$(subst /,_,$(patsubst $(FLOW_BUILD)/%,%,$(basename $(1))))$(if $(filter %.gds,$(1)),_gds).log; \
		if ! ( $(3) ) > $$log 2>&1; then tail -30 $$log; echo "$(1): failed, see $$log"; exit 1; fi; \
		echo "$(notdir $(1)) $$(( $$(date +%s) - start )) s" >> $(FLOW_BUILD)/logs/runtimes.txt; \
		echo $$sum > $(1).sha; \
	fi
endef

.PHONY: synth floorplan gpl place check-floorplan check-floorplan-fault

synth:
	$(call run_stage,$(FLOW_BUILD)/1_synth.odb,$(VERILOG_FILES) flow/nfe.sdc flow/config.mk $(SYNTH_CANONICALIZE_TCL),\
		$(ORFS) clean_synth && $(ORFS) synth && \
		cp $(ORFS_RESULTS)/1_synth.odb $(FLOW_BUILD)/ && \
		cp $(ORFS_RESULTS)/1_2_yosys.v $(FLOW_BUILD)/1_synth.v && \
		cp $(ORFS_WORK)/reports/ihp-sg13g2/nfe/base/synth_stat.txt $(FLOW_BUILD)/)

floorplan: synth
	$(call run_stage,$(FLOW_BUILD)/2_floorplan.odb,$(FLOW_BUILD)/1_synth.odb flow/floorplan.tcl $(STAGE_COMMON),$(OPENROAD_STAGE) flow/floorplan.tcl)
	$(call run_stage,$(FLOW_BUILD)/2_macros.odb,$(FLOW_BUILD)/2_floorplan.odb flow/macros.tcl $(STAGE_COMMON),$(OPENROAD_STAGE) flow/macros.tcl)
	$(call run_stage,$(FLOW_BUILD)/2_pins.odb,$(FLOW_BUILD)/2_macros.odb flow/pins.tcl $(STAGE_COMMON),$(OPENROAD_STAGE) flow/pins.tcl)
	$(call run_stage,$(FLOW_BUILD)/2_scan.odb,$(FLOW_BUILD)/2_pins.odb flow/scan.tcl $(STAGE_COMMON),$(OPENROAD_STAGE) flow/scan.tcl)
	$(call run_stage,$(FLOW_BUILD)/2_pdn.odb,$(FLOW_BUILD)/2_scan.odb flow/pdn.tcl $(STAGE_COMMON),$(OPENROAD_STAGE) flow/pdn.tcl)

gpl: floorplan
	$(call run_stage,$(FLOW_BUILD)/3_gpl.odb,$(FLOW_BUILD)/2_pdn.odb flow/gpl.tcl $(STAGE_COMMON),$(OPENROAD_STAGE) flow/gpl.tcl)

place: gpl
	$(call run_stage,$(FLOW_BUILD)/3_place.odb,$(FLOW_BUILD)/3_gpl.odb flow/place.tcl $(STAGE_COMMON),$(OPENROAD_STAGE) flow/place.tcl)

check-floorplan: gpl
	openroad -exit -no_init .ci/check_floorplan.tcl

# each fault damages a copy of the placed database and must be caught
FLOORPLAN_FAULTS = $(wildcard tests/faults/*.tcl)

check-floorplan-fault: gpl
	@mkdir -p $(FLOW_BUILD)/faults
	@for fault in $(FLOORPLAN_FAULTS); do \
		name=$$(basename $$fault .tcl); \
		openroad -exit -no_init $$fault > $(FLOW_BUILD)/faults/$$name.log 2>&1 || { echo "$$name: fault input did not build"; exit 1; }; \
		if PLACED_ODB=$(FLOW_BUILD)/faults/$$name.odb openroad -exit -no_init .ci/check_floorplan.tcl > $(FLOW_BUILD)/faults/$$name.check 2>&1; then \
			echo "$$name: check_floorplan passed a faulty floorplan"; exit 1; \
		fi; \
		grep "^FAIL:" $(FLOW_BUILD)/faults/$$name.check; \
		grep -q "check_floorplan: FAIL" $(FLOW_BUILD)/faults/$$name.check || { echo "$$name: check crashed"; exit 1; }; \
		echo "$$name: caught"; \
	done

# stages after placement
# each log ends with the stage's peak memory
STAGE_MEMORY = /usr/bin/time -f "peak memory %M kB"

.PHONY: cts grt route final clock-parasitics clock-report clock-report-fault picture-final

cts: place
	$(call run_stage,$(FLOW_BUILD)/4_cts.odb,$(FLOW_BUILD)/3_place.odb flow/cts.tcl $(LATE_COMMON),$(STAGE_MEMORY) $(OPENROAD_STAGE) flow/cts.tcl)

grt: cts
	$(call run_stage,$(FLOW_BUILD)/5_grt.odb,$(FLOW_BUILD)/4_cts.odb flow/grt.tcl $(LATE_COMMON),$(STAGE_MEMORY) $(OPENROAD_STAGE) flow/grt.tcl)

route: grt
	$(call run_stage,$(FLOW_BUILD)/5_route.odb,$(FLOW_BUILD)/5_grt.odb flow/route.tcl $(LATE_COMMON),$(STAGE_MEMORY) $(OPENROAD_STAGE) flow/route.tcl)

final: route
	$(call run_stage,$(FLOW_BUILD)/6_final.odb,$(FLOW_BUILD)/5_route.odb flow/final.tcl $(LATE_COMMON),$(STAGE_MEMORY) $(OPENROAD_STAGE) flow/final.tcl)
	$(call run_stage,$(FLOW_BUILD)/6_final.gds,$(FLOW_BUILD)/6_final.def flow/stream.py,$(STAGE_MEMORY) klayout -zz -rd def_file=$(FLOW_BUILD)/6_final.def -rd gds=$(FLOW_BUILD)/6_final.gds -rd platform=$(PLATFORM_DIR) -r flow/stream.py)

# repair on the routed database
# a routed stage is timed with the sign-off command's own parasitics of it,
# which its parasitics check writes into a folder of the stage's own,
# repaired, and the changed nets routed again; the new stage's GDS is
# streamed like the final one. eco repairs 6_final into 7_eco, and eco2
# repairs 7_eco again into 7_eco2, with the parasitics of 7_eco's routes.
# Sign-off then takes -D final=7_eco or 7_eco2.
define eco_pass
	$(call run_stage,$(FLOW_BUILD)/parasitics_$(1)/parasitics/slow_1p08V_125C.spef,$(FLOW_BUILD)/$(1).odb signoff/nfe.toml,\
		signoff run signoff/nfe.toml -D build=$(FLOW_BUILD) -D final=$(1) --only parasitics -j $(THREADS) --out $(FLOW_BUILD)/parasitics_$(1))
	$(call run_stage,$(FLOW_BUILD)/$(2).odb,$(FLOW_BUILD)/$(1).odb $(FLOW_BUILD)/parasitics_$(1)/parasitics/slow_1p08V_125C.spef flow/eco.tcl $(LATE_COMMON),\
		$(3) ECO_FROM=$(1) ECO_TO=$(2) ECO_SPEF_DIR=$(FLOW_BUILD)/parasitics_$(1)/parasitics $(STAGE_MEMORY) $(OPENROAD_STAGE) flow/eco.tcl)
	$(call run_stage,$(FLOW_BUILD)/$(2).gds,$(FLOW_BUILD)/$(2).def flow/stream.py,$(STAGE_MEMORY) klayout -zz -rd def_file=$(FLOW_BUILD)/$(2).def -rd gds=$(FLOW_BUILD)/$(2).gds -rd platform=$(PLATFORM_DIR) -r flow/stream.py)
endef

.PHONY: eco eco2 eco3 eco4 antenna

eco: final
	$(call eco_pass,6_final,7_eco)

eco2: eco
	$(call eco_pass,7_eco,7_eco2)

# a pass that lifts the antenna violations of a repaired stage as jumpers
# (flow/antenna.tcl)
define antenna_pass
	$(call run_stage,$(FLOW_BUILD)/$(2).odb,$(FLOW_BUILD)/$(1).odb flow/antenna.tcl $(LATE_COMMON),\
		ANTENNA_FROM=$(1) ANTENNA_TO=$(2) $(STAGE_MEMORY) $(OPENROAD_STAGE) flow/antenna.tcl)
	$(call run_stage,$(FLOW_BUILD)/$(2).gds,$(FLOW_BUILD)/$(2).def flow/stream.py,$(STAGE_MEMORY) klayout -zz -rd def_file=$(FLOW_BUILD)/$(2).def -rd gds=$(FLOW_BUILD)/$(2).gds -rd platform=$(PLATFORM_DIR) -r flow/stream.py)
endef

# a third repair, on 7_eco2 at its sign-off parasitics, that first takes out
# the repeater chains on the failing paths (ECO_REPAIR=chains in
# flow/eco.tcl), and a fourth by sizing alone (ECO_REPAIR=sizing); sign-off
# then takes -D final=7_eco4
eco3: eco2
	$(call eco_pass,7_eco2,7_eco3,ECO_REPAIR=chains)

eco4: eco3
	$(call eco_pass,7_eco3,7_eco4,ECO_REPAIR=sizing)

# the antenna violations that a repair leaves, lifted as jumpers
# (flow/antenna.tcl), 7_eco4 into 7_antenna
antenna: eco4
	$(call antenna_pass,7_eco4,7_antenna)

# clock report of one stage's database at every corner, one corner a session.
# A routed database is timed with sign-off's SPEF of it, which its
# parasitics check writes into a folder of the stage's own.
CLOCK_STAGE ?= 6_final
CLOCK_REPORT = openroad -exit -no_init -threads $(THREADS) scripts/clock_report.tcl
CLOCK_PARASITICS = $(FLOW_BUILD)/parasitics_$(CLOCK_STAGE)
ROUTED_STAGES = 6_final 7_eco 7_eco2 7_eco3 7_eco4 7_antenna

clock-parasitics:
ifneq ($(filter $(CLOCK_STAGE),$(ROUTED_STAGES)),)
	$(call run_stage,$(CLOCK_PARASITICS)/parasitics/slow_1p08V_125C.spef,$(FLOW_BUILD)/$(CLOCK_STAGE).odb signoff/nfe.toml,\
		signoff run signoff/nfe.toml -D build=$(FLOW_BUILD) -D final=$(CLOCK_STAGE) --only parasitics -j $(THREADS) --out $(CLOCK_PARASITICS))
endif

clock-report: clock-parasitics
	@mkdir -p $(FLOW_BUILD)/reports
	@status=0; \
	for corner in slow typ fast; do \
		report=$(FLOW_BUILD)/reports/clock_$(CLOCK_STAGE)_$$corner.rpt; \
		view=$$(case $$corner in slow) echo slow_1p08V_125C;; typ) echo typ_1p20V_25C;; fast) echo fast_1p32V_m40C;; esac); \
		CLOCK_SPEF=$(CLOCK_PARASITICS)/parasitics/$$view.spef \
		CLOCK_DATABASE=$(FLOW_BUILD)/$(CLOCK_STAGE).odb CLOCK_CORNER=$$corner $(CLOCK_REPORT) > $$report 2>&1; \
		grep -E "^(clock report|  |FAIL)" $$report; \
		grep -q "^clock report: PASS" $$report || status=1; \
	done; \
	exit $$status

# the report must fail on a database with an open sram clock pin, and on a
# skew limit below the measured skew; on a routed database also without its
# SPEF and with one clock net left out of the SPEF
clock-report-fault: clock-parasitics
	@mkdir -p $(FLOW_BUILD)/faults
	@CLOCK_DATABASE=$(FLOW_BUILD)/$(CLOCK_STAGE).odb FAULT_DATABASE=$(FLOW_BUILD)/faults/open_sram_clock.odb \
		openroad -exit -no_init tests/faults/clock_report/open_sram_clock.tcl > $(FLOW_BUILD)/faults/open_sram_clock.log 2>&1 \
		|| { echo "open_sram_clock: fault input did not build"; exit 1; }
	@if CLOCK_SPEF=$(CLOCK_PARASITICS)/parasitics/slow_1p08V_125C.spef CLOCK_DATABASE=$(FLOW_BUILD)/faults/open_sram_clock.odb CLOCK_CORNER=slow $(CLOCK_REPORT) > $(FLOW_BUILD)/faults/open_sram_clock.check 2>&1; then \
		echo "open_sram_clock: clock report passed a faulty database"; exit 1; \
	fi
	@grep "^FAIL" $(FLOW_BUILD)/faults/open_sram_clock.check
	@grep -q "^FAIL: .*A_CLK has no clock" $(FLOW_BUILD)/faults/open_sram_clock.check || { echo "open_sram_clock: not caught by the clock check"; exit 1; }
	@echo "open_sram_clock: caught"
	@if CLOCK_SKEW_LIMIT=0.05 CLOCK_SPEF=$(CLOCK_PARASITICS)/parasitics/slow_1p08V_125C.spef CLOCK_DATABASE=$(FLOW_BUILD)/$(CLOCK_STAGE).odb CLOCK_CORNER=slow $(CLOCK_REPORT) > $(FLOW_BUILD)/faults/skew_limit.check 2>&1; then \
		echo "skew_limit: clock report passed a skew over its limit"; exit 1; \
	fi
	@grep "^FAIL" $(FLOW_BUILD)/faults/skew_limit.check
	@grep -q "^FAIL: skew" $(FLOW_BUILD)/faults/skew_limit.check || { echo "skew_limit: not caught by the skew check"; exit 1; }
	@echo "skew_limit: caught"
ifneq ($(filter $(CLOCK_STAGE),$(ROUTED_STAGES)),)
	@if CLOCK_SPEF=$(FLOW_BUILD)/faults/no_such.spef CLOCK_DATABASE=$(FLOW_BUILD)/$(CLOCK_STAGE).odb CLOCK_CORNER=slow $(CLOCK_REPORT) > $(FLOW_BUILD)/faults/no_spef.check 2>&1; then \
		echo "no_spef: clock report passed a routed database without parasitics"; exit 1; \
	fi
	@grep -q "^FAIL: could not measure: a routed database needs" $(FLOW_BUILD)/faults/no_spef.check || { echo "no_spef: not caught by the parasitics check"; exit 1; }
	@echo "no_spef: caught"
	@python3 tests/faults/clock_report/drop_clock_net.py $(CLOCK_PARASITICS)/parasitics/slow_1p08V_125C.spef $(FLOW_BUILD)/faults/dropped_clock_net.spef
	@if CLOCK_SPEF=$(FLOW_BUILD)/faults/dropped_clock_net.spef CLOCK_DATABASE=$(FLOW_BUILD)/$(CLOCK_STAGE).odb CLOCK_CORNER=slow $(CLOCK_REPORT) > $(FLOW_BUILD)/faults/dropped_clock_net.check 2>&1; then \
		echo "dropped_clock_net: clock report passed a clock net without parasitics"; exit 1; \
	fi
	@grep "^FAIL" $(FLOW_BUILD)/faults/dropped_clock_net.check
	@grep -q "^FAIL: clock net .* has no parasitics" $(FLOW_BUILD)/faults/dropped_clock_net.check || { echo "dropped_clock_net: not caught by the annotation check"; exit 1; }
	@echo "dropped_clock_net: caught"
endif

# routed layout as a picture, for the records
picture-final: final
	klayout -zz -rd gds=$(FLOW_BUILD)/6_final.gds -rd image=$(FLOW_BUILD)/6_final.png -rd platform=$(PLATFORM_DIR) -r scripts/routed_picture.py
