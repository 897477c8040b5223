# revisions A (reva) and B (revb): each patch is applied to its own copy of
# the sources, because the frozen RTL and the flow stay as they are
REVISIONS = reva revb
REVISION_SOURCES = rtl tb model doc design.json
REVISION_INPUTS = $(shell find $(REVISION_SOURCES) -type f)
REVISION_PATCH = patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -s

# the run that holds each revision's new bench case, and what it prints when
# the case fails
reva_CASE_RUN = edge_cases
reva_CASE_SAYS = an admin transfer found no slot
revb_CASE_RUN = errors
revb_CASE_SAYS = after its PRP offset error

.PHONY: $(foreach rev,$(REVISIONS),$(rev)-copy $(rev)-bench $(rev)-base-fails $(rev)-function) reva-claim-path

# the patched copy in build/REV/src, and build/REV/design.json, which names
# the copy's files from the project's root for the sign-off command
build/%/src/.patched: eco/%.patch $(REVISION_INPUTS)
	rm -rf build/$*/src
	mkdir -p build/$*/src/build
	cp -r $(REVISION_SOURCES) build/$*/src/
	$(REVISION_PATCH) -d build/$*/src < eco/$*.patch
	sed -E 's#"(rtl|tb|model|doc)/#"build/$*/src/\1/#' build/$*/src/design.json > build/$*/design.json
	touch $@

# the same copy with the repository's RTL put back, so that only the tests
# are patched
build/%/base/.patched: eco/%.patch $(REVISION_INPUTS)
	rm -rf build/$*/base
	mkdir -p build/$*/base/build
	cp -r $(REVISION_SOURCES) build/$*/base/
	$(REVISION_PATCH) -d build/$*/base < eco/$*.patch
	rm -rf build/$*/base/rtl
	cp -r rtl build/$*/base/
	touch $@

reva-copy revb-copy: %-copy: build/%/src/.patched

# every run of the patched bench on the patched RTL
reva-bench revb-bench: %-bench: build/%/src/.patched
	$(MAKE) -C build/$*/src -f tb/bench.mk bench BENCH_DIR=build/bench

# the new case must fail on the base RTL, and for its own reason
reva-base-fails revb-base-fails: %-base-fails: build/%/base/.patched
	$(MAKE) -C build/$*/base -f tb/bench.mk build/bench/Vnfe_tb BENCH_DIR=build/bench
	@cd build/$*/base && log=build/bench/$($*_CASE_RUN).log; \
	build/bench/Vnfe_tb +test=$($*_CASE_RUN) +period_ns=7.5 > $$log 2>&1; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ]; then \
		echo "$*-base-fails: $($*_CASE_RUN) passed on the base RTL"; exit 1; \
	fi; \
	grep "^BENCH FAIL.*$($*_CASE_SAYS)" $$log || { tail -n 5 $$log; echo "$*-base-fails: $($*_CASE_RUN) failed for another reason"; exit 1; }
	@echo "$*-base-fails: the new case fails on the base RTL"

# the sign-off command's function checks on the patched copy
reva-function revb-function: %-function: build/%/src/.patched
	signoff run signoff/nfe_$*.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/$*/signoff_function

# the admin reserve's delay on the slot claim: the base and revision A are
# synthesized with the flow's settings and timed between the same registers,
# as the whole block and as slot_mgr alone
REVISION_SYNTH = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk FLOW_VARIANT=base NUM_CORES=$(THREADS) synth
REVISION_NETLIST = results/ihp-sg13g2/nfe/base/1_2_yosys.v
REVISION_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
REVISION_DONT_USE = $(foreach cell,sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2,-dont_use $(cell))
REVISION_UNIT_SYNTH = synth -top slot_mgr -flatten; rename -wire t:*DFF*; opt -purge; \
	dfflibmap -liberty $(REVISION_LIB) $(REVISION_DONT_USE); opt; \
	abc -script $(FLOW_HOME)/scripts/abc_area.script -liberty $(REVISION_LIB) $(REVISION_DONT_USE) -D 7500; opt_clean -purge; \
	stat -liberty $(REVISION_LIB)
REVISION_CLAIM = sta -no_init -exit eco/claim_path.tcl

reva-claim-path: build/reva/src/.patched
	$(REVISION_SYNTH) WORK_HOME=build/reva/synth_base VERILOG_FILES="$(sort $(wildcard rtl/*.v))" > build/reva/synth_base.log 2>&1 || { tail -n 20 build/reva/synth_base.log; exit 1; }
	$(REVISION_SYNTH) WORK_HOME=build/reva/synth_reva VERILOG_FILES="$$(ls build/reva/src/rtl/*.v | sort | tr '\n' ' ')" > build/reva/synth_reva.log 2>&1 || { tail -n 20 build/reva/synth_reva.log; exit 1; }
	NFE_MODE=func CLAIM_TOP=nfe CLAIM_NETLIST=build/reva/synth_base/$(REVISION_NETLIST) CLAIM_RESULT=build/reva/claim_base.txt \
		$(REVISION_CLAIM) > build/reva/claim_base.log 2>&1 || { tail -n 20 build/reva/claim_base.log; exit 1; }
	NFE_MODE=func CLAIM_TOP=nfe CLAIM_NETLIST=build/reva/synth_reva/$(REVISION_NETLIST) CLAIM_RESULT=build/reva/claim_reva.txt \
		CLAIM_SAME=build/reva/claim_base.txt $(REVISION_CLAIM) > build/reva/claim_reva.log 2>&1 || { tail -n 20 build/reva/claim_reva.log; exit 1; }
	yosys -q -l build/reva/unit_base.log -p "read_verilog -sv rtl/slot_mgr.v; $(REVISION_UNIT_SYNTH); write_verilog -noattr build/reva/unit_base.v"
	yosys -q -l build/reva/unit_reva.log -p "read_verilog -sv build/reva/src/rtl/slot_mgr.v; $(REVISION_UNIT_SYNTH); write_verilog -noattr build/reva/unit_reva.v"
	CLAIM_TOP=slot_mgr CLAIM_NETLIST=build/reva/unit_base.v CLAIM_RESULT=build/reva/claim_unit_base.txt \
		$(REVISION_CLAIM) > build/reva/claim_unit_base.log 2>&1 || { tail -n 20 build/reva/claim_unit_base.log; exit 1; }
	CLAIM_TOP=slot_mgr CLAIM_NETLIST=build/reva/unit_reva.v CLAIM_RESULT=build/reva/claim_unit_reva.txt \
		CLAIM_SAME=build/reva/claim_unit_base.txt $(REVISION_CLAIM) > build/reva/claim_unit_reva.log 2>&1 || { tail -n 20 build/reva/claim_unit_reva.log; exit 1; }
	@for name in base reva unit_base unit_reva; do echo "$$name: $$(cat build/reva/claim_$$name.txt | tr '\n' ' ')"; done
	@echo "slot_mgr cells: $$(grep -E '^ +[0-9]+ +[0-9.E+]+ cells' build/reva/unit_base.log | tail -n 1 | awk '{print $$1}') base, $$(grep -E '^ +[0-9]+ +[0-9.E+]+ cells' build/reva/unit_reva.log | tail -n 1 | awk '{print $$1}') revision A"
