# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
PYTHON       ?= python3
export BUILD THREADS PYTHON

.PHONY: all ci ci-function ci-cells ci-early signoff clean

all: handoff

include model/model.mk
include tb/tb.mk
include flow/flow.mk

# ---------------------------------------------------------------- continuous integration
# The README's test command.  Each step stops the run on a failure.
CI_OUT := $(BUILD)/ci

ci: ci-function ci-cells ci-place check-place-fault check-floorplan-fault ci-early
	@echo "ci: 6 passed, 0 failed"

ci-function:
	signoff run signoff/jpb.toml --only lock,design,bench,mutants -j $(THREADS) --out $(CI_OUT)/jpb-function
	signoff run signoff/jpb_lane.toml --only lock,design,bench -j $(THREADS) --out $(CI_OUT)/jpb_lane-function

ci-cells: check-cells-fault cells-record

ci-early: $(BUILD)/jpb_lane/5_global_place.odb $(BUILD)/jpb/synth.v
	signoff run signoff/jpb_lane.toml --early $(BUILD)/jpb_lane/5_global_place.odb -j $(THREADS) --out $(CI_OUT)/jpb_lane-early
	signoff run signoff/jpb.toml --early $(BUILD)/jpb/synth.v -j $(THREADS) --out $(CI_OUT)/jpb-early

clean:
	rm -rf $(BUILD)/*
