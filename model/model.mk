MODEL_BUILD ?= build/model
MODEL_SRC := model/murphi
RUMUR_FLAGS := --threads 2 --colour off --deadlock-detection stuttering
MODEL_CC := cc -O2 -mcx16 -pthread

# build and run one verifier: name, source
define model_run
rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(2)
$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
( time timeout 300 $(MODEL_BUILD)/$(1) ) > $(MODEL_BUILD)/$(1).log 2>&1 || ( tail -40 $(MODEL_BUILD)/$(1).log; false )
grep -q "No error found" $(MODEL_BUILD)/$(1).log
tail -5 $(MODEL_BUILD)/$(1).log
endef

# a flipped constant must reproduce its counterexample: name, source, constant, expected text
define model_counterexample
sed 's/^  $(3) : [a-z]*;/  $(3) : $(4);/' $(2) > $(MODEL_BUILD)/$(1).m
rumur $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
! timeout 300 $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
grep -q $(5) $(MODEL_BUILD)/$(1).log
@echo "$(1): counterexample reproduced ($(5))"
endef

.PHONY: model
model:
	command -v rumur >/dev/null || (apt-get update && apt-get install -y rumur)
	mkdir -p $(MODEL_BUILD)
	$(call model_run,nfe_tags,$(MODEL_SRC)/nfe_tags.m)
	$(call model_run,nfe_cpl_pipe,$(MODEL_SRC)/nfe_cpl_pipe.m)
	$(call model_counterexample,cex_ep_ends_tag,$(MODEL_SRC)/nfe_tags.m,EP_ENDS_TAG,true,"tag reused while the host still owes completions")
	$(call model_counterexample,cex_late_after_reset,$(MODEL_SRC)/nfe_tags.m,LATE_AFTER_RESET,true,"tag reused while the host still owes completions")
	$(call model_counterexample,cex_abort_idle_ignored,$(MODEL_SRC)/nfe_tags.m,ABORT_IDLE_IGNORED,true,"deadlock")
	$(call model_counterexample,cex_no_bypass,$(MODEL_SRC)/nfe_cpl_pipe.m,BYPASS,false,"beat written at another offset")
	$(call model_counterexample,cex_bypass_not_in_extra,$(MODEL_SRC)/nfe_cpl_pipe.m,BYPASS_IN_EXTRA,false,"beat written at another offset")
