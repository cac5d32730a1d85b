# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================

SHELL        := /bin/bash
BUILD        ?= build
THREADS      ?= 8
PYTHON       ?= python3
export BUILD THREADS PYTHON

.PHONY: all ci ci-function ci-cells ci-early signoff signoff-lane signoff-top check-floorplan-final clean

all: handoff

include model/model.mk
include tb/tb.mk
include flow/flow.mk
include tests/tests.mk
include tests/formal/formal.mk
# eco.mk first: eco1.mk names its netlist (ECO_NETLIST) among prerequisites,
# which make reads when it reads the rule.
include eco/eco.mk
include flow/eco1/eco1.mk

# ---------------------------------------------------------------- continuous integration
# The README's test command.  Each step stops the run on a failure.
CI_OUT := $(BUILD)/ci

ci: eco-source ci-function ci-cells ci-place check-place-fault check-floorplan-fault ci-early check-own-fault
	@echo "ci: 8 passed, 0 failed"

ci-function: eco-source
	signoff run signoff/jpb.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/jpb-function
	signoff run signoff/jpb_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/jpb_lane-function
	signoff run signoff/jpb_eco1.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/jpb_eco1-function

ci-cells: check-cells-fault cells-record

ci-early: $(BUILD)/jpb_lane/5_global_place.odb $(BUILD)/jpb/synth.v $(ECO_NETLIST)
	signoff run signoff/jpb_lane.toml --early $(BUILD)/jpb_lane/5_global_place.odb -j $(THREADS) --out $(CI_OUT)/jpb_lane-early
	signoff run signoff/jpb.toml --early $(BUILD)/jpb/synth.v -j $(THREADS) --out $(CI_OUT)/jpb-early
	signoff run signoff/jpb_eco1.toml --early $(ECO_NETLIST) -j $(THREADS) --out $(CI_OUT)/jpb_eco1-early

clean:
	rm -rf $(BUILD)/*

# ---------------------------------------------------------------- sign-off
# Both levels from a clean checkout to GDS, the sign-off command on each,
# then the project's own scripts. Every step runs, and the target fails if
# any of them failed.
SIGNOFF_OUT   := $(BUILD)/signoff
SIGNOFF_STEPS := signoff-lane signoff-top flat-timing scan-shift-lane scan-shift-top \
                 four-state-rtl four-state-top check-floorplan-final check-floorplan-final-fault \
                 check-handoff-sdc \
                 signoff-eco1 flat-timing-eco1 scan-shift-eco1 four-state-rtl-eco1 four-state-eco1 \
                 check-floorplan-final-eco1 check-floorplan-final-eco1-fault check-handoff-sdc-eco1 \
                 check-top-views check-top-views-fault check-top-views-eco1

# A step that fails while signoff/pending lists it under its own name is
# open, not failed: the run then ends without "every step passed".
signoff: handoff
	@failed=""; open=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if ! $(MAKE) --no-print-directory $$step; then \
	    if grep -q "^$$step " signoff/pending; then open="$$open $$step"; else failed="$$failed $$step"; fi; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	if [ -n "$$open" ]; then echo "signoff: open (signoff/pending):$$open; every other step passed"; exit 0; fi; \
	echo "signoff: every step passed"

signoff-lane:
	signoff run signoff/jpb_lane.toml --record -j $(THREADS) --out $(SIGNOFF_OUT)/jpb_lane

signoff-top:
	signoff run signoff/jpb.toml --record -j $(THREADS) --out $(SIGNOFF_OUT)/jpb

# The release bars (nothing may be open) on a build that make signoff has
# judged, each level into a folder of its own; make -j3 release runs all three.
RELEASE_OUT := $(BUILD)/signoff-release
.PHONY: release release-lane release-top
release: release-lane release-top release-eco1

release-lane:
	signoff run signoff/jpb_lane.toml --release -j $(THREADS) --out $(RELEASE_OUT)/jpb_lane

release-top:
	signoff run signoff/jpb.toml --release -j $(THREADS) --out $(RELEASE_OUT)/jpb

check-floorplan-final: $(BUILD)/jpb_lane/final.odb $(BUILD)/jpb/final.odb
	$(CHECK_FLOORPLAN) jpb_lane $(BUILD)/jpb_lane/final.odb
	$(CHECK_FLOORPLAN) jpb $(BUILD)/jpb/final.odb
