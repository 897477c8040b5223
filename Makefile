SHELL := /bin/bash
export TMPDIR := /tmp
THREADS ?= 8
SIGNOFF_OUT ?= build/signoff

.PHONY: all ci function fourstate early signoff clean-build

all: place

include tb/bench.mk
include model/model.mk
include flow/flow.mk

function:
	signoff run signoff/nfe.toml --only lock,design,bench -j $(THREADS) --out $(SIGNOFF_OUT)/function

fourstate:
	tclsh scripts/fourstate.tcl

early: gpl
	signoff run signoff/nfe.toml --early build/nfe/3_gpl.odb -j $(THREADS) --out $(SIGNOFF_OUT)/early

ci: function fourstate gpl check-floorplan check-floorplan-fault early

signoff: final
	signoff run signoff/nfe.toml -j $(THREADS) --out $(SIGNOFF_OUT)/nfe
