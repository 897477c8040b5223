# layout of revisions A and B, made from the base's routed database by
# eco/revision.tcl, which copies the patched logic into it
BASE_BUILD ?= build/nfe
# the base's routed stage: 6_final, or 7_eco after the repair on it
BASE_STAGE ?= 6_final

# the base's RTL, from the working tree or from the commit that BASE_BUILD
# was built from (route 1: BASE_COMMIT=b37e6af)
BASE_COMMIT ?=

LAYOUT_SYNTH = $(MAKE) -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk FLOW_VARIANT=base NUM_CORES=$(THREADS) synth
LAYOUT_NETLIST = results/ihp-sg13g2/nfe/base/1_2_yosys.v

.PHONY: reva-layout revb-layout
.PRECIOUS: build/%_layout/base/.copied build/%_layout/patched/.patched build/%_layout/synth_base.v build/%_layout/synth_patched.v

# base RTL and its patched copy
# only the patch's RTL files are applied, because the tests and documents of
# an older commit need not take it
build/%_layout/base/.copied: eco/%.patch $(if $(BASE_COMMIT),,$(wildcard rtl/*.v))
	rm -rf build/$*_layout/base
	mkdir -p build/$*_layout/base
	$(if $(BASE_COMMIT),git archive $(BASE_COMMIT) rtl | tar -x -C build/$*_layout/base,cp -r rtl build/$*_layout/base/)
	touch $@

build/%_layout/patched/.patched: build/%_layout/base/.copied
	rm -rf build/$*_layout/patched
	mkdir -p build/$*_layout/patched
	cp -r build/$*_layout/base/rtl build/$*_layout/patched/
	awk '/^diff /{keep = ($$3 ~ /^a\/rtl\//)} keep' eco/$*.patch | patch -p1 --fuzz=0 --batch --no-backup-if-mismatch -s -d build/$*_layout/patched
	touch $@

# both are synthesized with the flow's settings
build/%_layout/synth_base.v: build/%_layout/base/.copied flow/config.mk flow/nfe.sdc
	$(LAYOUT_SYNTH) WORK_HOME=build/$*_layout/synth_base VERILOG_FILES="$$(ls build/$*_layout/base/rtl/*.v | sort | tr '\n' ' ')" \
		> build/$*_layout/synth_base.log 2>&1 || { tail -n 20 build/$*_layout/synth_base.log; exit 1; }
	cp build/$*_layout/synth_base/$(LAYOUT_NETLIST) $@

build/%_layout/synth_patched.v: build/%_layout/patched/.patched flow/config.mk flow/nfe.sdc
	$(LAYOUT_SYNTH) WORK_HOME=build/$*_layout/synth_patched VERILOG_FILES="$$(ls build/$*_layout/patched/rtl/*.v | sort | tr '\n' ' ')" \
		> build/$*_layout/synth_patched.log 2>&1 || { tail -n 20 build/$*_layout/synth_patched.log; exit 1; }
	cp build/$*_layout/synth_patched/$(LAYOUT_NETLIST) $@

# the patch on the routed database, its last antenna violations lifted, then
# its GDS as in the final stage, and
# the names that the revision's sign-off configuration reads when given
# -D copy=build/REV_layout
define revision_layout
build/$(1)_layout/7_$(1).odb: build/$(1)_layout/synth_base.v build/$(1)_layout/synth_patched.v $(BASE_BUILD)/$(BASE_STAGE).odb eco/revision.tcl $(LATE_COMMON)
	REVISION=$(1) BASE_BUILD=$(BASE_BUILD) BASE_STAGE=$(BASE_STAGE) NFE_BUILD=build/$(1)_layout NFE_THREADS=$(THREADS) \
		$(STAGE_MEMORY) $(OPENROAD_STAGE) eco/revision.tcl > build/$(1)_layout/revision.log 2>&1 \
		|| { tail -n 30 build/$(1)_layout/revision.log; echo "$$@: failed, see build/$(1)_layout/revision.log"; exit 1; }
	@grep "^revision:" build/$(1)_layout/revision.log | cut -c1-300

# the nets that the stage's diode rounds leave over the antenna limit are
# lifted as in the base's antenna stage, in a session of its own
build/$(1)_layout/7_$(1)_antenna.odb: build/$(1)_layout/7_$(1).odb flow/antenna.tcl $(LATE_COMMON)
	NFE_BUILD=build/$(1)_layout NFE_THREADS=$(THREADS) ANTENNA_FROM=7_$(1) ANTENNA_TO=7_$(1)_antenna \
		$(STAGE_MEMORY) $(OPENROAD_STAGE) flow/antenna.tcl > build/$(1)_layout/antenna.log 2>&1 \
		|| { tail -n 30 build/$(1)_layout/antenna.log; echo "$$@: failed, see build/$(1)_layout/antenna.log"; exit 1; }
	@grep "^antenna:" build/$(1)_layout/antenna.log | cut -c1-300

build/$(1)_layout/7_$(1)_antenna.gds: build/$(1)_layout/7_$(1)_antenna.odb flow/stream.py
	klayout -zz -rd def_file=build/$(1)_layout/7_$(1)_antenna.def -rd gds=$$@ -rd platform=$(PLATFORM_DIR) -r flow/stream.py \
		> build/$(1)_layout/stream.log 2>&1 || { tail -n 20 build/$(1)_layout/stream.log; exit 1; }

$(1)-layout: build/$(1)_layout/7_$(1)_antenna.gds
	sed -E 's#"rtl/#"build/$(1)_layout/patched/rtl/#' design.json > build/$(1)_layout/design.json
	ln -sf 7_$(1)_antenna.odb build/$(1)_layout/final.odb
	ln -sf 7_$(1)_antenna.gds build/$(1)_layout/final.gds
	ln -sf synth_patched.v build/$(1)_layout/synth.v
endef
$(foreach revision,reva revb,$(eval $(call revision_layout,$(revision))))
