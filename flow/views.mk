# hand-off views of the final database, or of the one that FINAL names
FINAL ?= 6_final
VIEWS = $(FLOW_BUILD)/views
VIEWS_WORK = $(VIEWS)/work
VIEWS_DATABASE = $(FLOW_BUILD)/$(FINAL)
VIEWS_CORNERS = slow typ fast
VIEWS_FILES = nfe.gds nfe.lef nfe.v $(foreach corner,$(VIEWS_CORNERS),nfe_$(corner).lib nfe_$(corner).spef) nfe_func.sdc nfe_shift.sdc
VIEWS_EXTRACTION = $(VIEWS_WORK)/extraction
VIEWS_PARASITICS = $(VIEWS_EXTRACTION)/parasitics
VIEWS_SESSION = VIEWS_DIR=$(VIEWS) VIEWS_DATABASE=$(VIEWS_DATABASE).odb VIEWS_PARASITICS=$(VIEWS_PARASITICS) \
	openroad -exit -no_init -threads $(THREADS) scripts/views.tcl
VIEWS_CHECK = VIEWS_STEP=check VIEWS_DATABASE=$(VIEWS_DATABASE).odb openroad -exit -no_init -threads $(THREADS) scripts/views.tcl

.PHONY: views views-check views-fault FORCE

views: final $(if $(filter 7_eco,$(FINAL)),eco)
	$(MAKE) --no-print-directory $(addprefix $(VIEWS)/,$(VIEWS_FILES)) FLOW_BUILD=$(FLOW_BUILD) FINAL=$(FINAL) THREADS=$(THREADS)
	$(MAKE) --no-print-directory views-check FLOW_BUILD=$(FLOW_BUILD) FINAL=$(FINAL) THREADS=$(THREADS)

views-check:
	@mkdir -p $(VIEWS_WORK)
	@VIEWS_DIR=$(VIEWS) $(VIEWS_CHECK) > $(VIEWS_WORK)/check.log 2>&1; status=$$?; \
	grep -E "^(nfe|FAIL|views)" $(VIEWS_WORK)/check.log; \
	exit $$status

# the database that the views are taken from, rewritten only when FINAL or
# FLOW_BUILD names another
$(VIEWS_WORK)/database.txt: FORCE
	@mkdir -p $(@D)
	@echo $(abspath $(VIEWS_DATABASE)) | cmp -s - $@ || echo $(abspath $(VIEWS_DATABASE)) > $@

FORCE:

# parasitics from the sign-off command's own extraction, as sign-off times them
$(VIEWS_PARASITICS)/slow_1p08V_125C.spef: $(VIEWS_DATABASE).odb signoff/nfe.toml $(VIEWS_WORK)/database.txt
	signoff run signoff/nfe.toml -D build=$(FLOW_BUILD) -D final=$(FINAL) --only parasitics -j $(THREADS) --out $(VIEWS_EXTRACTION)

$(VIEWS)/nfe_%.sdc: $(VIEWS_PARASITICS)/slow_1p08V_125C.spef flow/nfe.sdc scripts/views.tcl
	VIEWS_STEP=sdc VIEWS_MODE=$* $(VIEWS_SESSION) > $(VIEWS_WORK)/sdc_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/sdc_$*.log; exit 1; }

$(VIEWS)/nfe_%.lib $(VIEWS)/nfe_%.spef: $(VIEWS_PARASITICS)/slow_1p08V_125C.spef $(VIEWS)/nfe_func.sdc scripts/views.tcl
	VIEWS_STEP=corner VIEWS_CORNER=$* $(VIEWS_SESSION) > $(VIEWS_WORK)/corner_$*.log 2>&1 || { tail -20 $(VIEWS_WORK)/corner_$*.log; exit 1; }

$(VIEWS)/nfe.lef: $(VIEWS_DATABASE).odb $(VIEWS_WORK)/database.txt scripts/views.tcl
	VIEWS_STEP=lef $(VIEWS_SESSION) > $(VIEWS_WORK)/lef.log 2>&1 || { tail -20 $(VIEWS_WORK)/lef.log; exit 1; }

$(VIEWS)/nfe.gds: $(VIEWS_DATABASE).gds $(VIEWS_WORK)/database.txt
	cp $< $@

$(VIEWS)/nfe.v: $(VIEWS_DATABASE).v $(VIEWS_WORK)/database.txt
	cp $< $@

# the check must fail on a views folder that lacks a SPEF, whose fast view
# carries the slow timing, whose slow view lost a port and whose abstract has
# the wrong size
VIEWS_FAULT = $(VIEWS_WORK)/fault

views-fault: views
	rm -rf $(VIEWS_FAULT) && mkdir -p $(VIEWS_FAULT)
	for file in $(VIEWS_FILES); do ln -s $(abspath $(VIEWS))/$$file $(VIEWS_FAULT)/$$file; done
	rm $(VIEWS_FAULT)/nfe_typ.spef
	ln -sf $(abspath $(VIEWS))/nfe_slow.lib $(VIEWS_FAULT)/nfe_fast.lib
	rm $(VIEWS_FAULT)/nfe_slow.lib
	sed 's/pin("mode_nvme")/pin("mode_strap")/' $(VIEWS)/nfe_slow.lib > $(VIEWS_FAULT)/nfe_slow.lib
	rm $(VIEWS_FAULT)/nfe.lef
	sed 's/^  SIZE .*/  SIZE 100 BY 100 ;/' $(VIEWS)/nfe.lef > $(VIEWS_FAULT)/nfe.lef
	grep -q 'pin("mode_strap")' $(VIEWS_FAULT)/nfe_slow.lib && grep -q '^  SIZE 100 BY 100 ;' $(VIEWS_FAULT)/nfe.lef || { echo "views-fault: fault not planted"; exit 1; }
	@if VIEWS_DIR=$(VIEWS_FAULT) $(VIEWS_CHECK) > $(VIEWS_FAULT)/check.log 2>&1; then \
		echo "views-fault: check passed a faulty views folder"; exit 1; \
	fi
	@grep "^FAIL" $(VIEWS_FAULT)/check.log
	@grep -q "^FAIL: nfe_typ.spef is missing" $(VIEWS_FAULT)/check.log || { echo "views-fault: missing SPEF not caught"; exit 1; }
	@grep -q "^FAIL: nfe_slow.lib: ports of the netlist missing or of another direction (1): mode_nvme" $(VIEWS_FAULT)/check.log || { echo "views-fault: lost port not caught"; exit 1; }
	@grep -q "^FAIL: clock to output not slower" $(VIEWS_FAULT)/check.log || { echo "views-fault: slow timing in the fast view not caught"; exit 1; }
	@grep -q "^FAIL: nfe.lef gives the size 100 100" $(VIEWS_FAULT)/check.log || { echo "views-fault: abstract size not caught"; exit 1; }
	@grep -q "^views: FAIL" $(VIEWS_FAULT)/check.log || { echo "views-fault: check crashed"; exit 1; }
	@echo "views-fault: caught"
