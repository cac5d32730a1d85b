# ============================================================================
# handoff.mk : hand-off SDC and its timing check
# ============================================================================

HANDOFF_LEVELS  := jpb_lane jpb
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS FF TT
HANDOFF_WORK    := $(BUILD)/handoff_sdc
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_DIR_jpb_lane = $(LANE_DIR)
HANDOFF_DIR_jpb      = $(TOP_DIR)
HANDOFF_VIEW_SS := slow
HANDOFF_VIEW_FF := fast
HANDOFF_VIEW_TT := typ

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-fault

# ---------------------------------------------------------------- libraries
# The sessions read run-time copies of the kit's sequential libraries with
# the ICG clock condition dropped (FLAT_ICG), as sign-off does, so that the
# gated registers keep their clock in shift.
$(HANDOFF_WORK)/libs/%.lib: $(LIB_NLDM)/%.lib
	mkdir -p $(@D)
	zcat -f $< | $(FLAT_ICG) > $@.partial || { echo "handoff-sdc: $<: ICG conditions not found"; exit 1; }
	mv $@.partial $@

# $(1) level, $(2) corner
handoff_libs = $(foreach lib,$(call kit_libs,$(2)),$(if $(findstring _SEQ_,$(lib)),$(HANDOFF_WORK)/libs/$(notdir $(lib)),$(lib))) \
  $(FLAT_SRAM_LIBS) $(if $(filter jpb,$(1)),$(LANE_DIR)/jpb_lane_$(HANDOFF_VIEW_$(2)).lib)

# ---------------------------------------------------------------- hand-off SDC
# The final stage writes the parasitics beside its database.
$(LANE_DIR)/jpb_lane.spef: $(LANE_DIR)/final.odb ;
$(TOP_DIR)/jpb.spef: $(TOP_DIR)/final.odb ;

# $(1) level, $(2) mode, $(3) corner
define handoff_sdc
$(HANDOFF)/$(1)/$(1).$(2).$(3).sdc: constraints/$(1).$(2).sdc flow/handoff/handoff_sdc.tcl \
    $(HANDOFF_DIR_$(1))/final.odb $(HANDOFF_DIR_$(1))/$(1).spef $(call handoff_libs,$(1),$(3))
	mkdir -p $(HANDOFF_WORK)/logs
	LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBS="$(call handoff_libs,$(1),$(3))" \
	  ODB=$(HANDOFF_DIR_$(1))/final.odb SPEF=$(HANDOFF_DIR_$(1))/$(1).spef \
	  SDC_FILE=constraints/$(1).$(2).sdc OUT=$$@ \
	  openroad -no_splash -no_init -threads 1 -exit flow/handoff/handoff_sdc.tcl \
	  > $(HANDOFF_WORK)/logs/$(1).$(2).$(3).sdc.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/logs/$(1).$(2).$(3).sdc.log; exit 1; }
	grep '^handoff-sdc:' $(HANDOFF_WORK)/logs/$(1).$(2).$(3).sdc.log
endef

HANDOFF_SDC_FILES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(level)/$(level).$(mode).$(corner).sdc)))

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_sdc,$(level),$(mode),$(corner))))))

handoff-sdc: $(HANDOFF_SDC_FILES)

handoff: $(HANDOFF_SDC_FILES)

# ---------------------------------------------------------------- timing check
# Each file is read in a fresh OpenSTA session on the hand-off netlist and
# SPEF, and its worst setup and hold must be within 1 ps of sign-off's at
# the same mode and corner. A session that fails leaves its exit status in
# its log, and the verdict then finds no figures there.
# $(1) level, $(2) mode, $(3) corner, $(4) log, $(5) SDC
handoff_timing = mkdir -p $(dir $(4)) && \
  { LEVEL=$(1) MODE=$(2) CORNER=$(3) LIBS="$(call handoff_libs,$(1),$(3))" \
    NETLIST=$(HANDOFF_DIR_$(1))/$(1).v SPEF=$(HANDOFF_DIR_$(1))/$(1).spef SDC_FILE=$(5) \
    timeout 1800 sta -no_init -exit -threads 1 flow/handoff/handoff_timing.tcl > $(4) 2>&1; \
    echo "handoff-timing: exit $$?" >> $(4); }

HANDOFF_VERDICT = $(PYTHON) flow/handoff/handoff_verdict.py --signoff $(HANDOFF_SIGNOFF)

define handoff_case
$(HANDOFF_WORK)/check/$(1).$(2).$(3).log: $(HANDOFF)/$(1)/$(1).$(2).$(3).sdc FORCE
	$$(call handoff_timing,$(1),$(2),$(3),$$@,$$<)
endef

HANDOFF_LOGS := $(foreach file,$(HANDOFF_SDC_FILES),$(HANDOFF_WORK)/check/$(basename $(notdir $(file))).log)

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_case,$(level),$(mode),$(corner))))))

check-handoff-sdc: $(HANDOFF_LOGS)
	$(HANDOFF_VERDICT) $(HANDOFF_LOGS)

# The check must fail on a lane SDC whose input delay is 2.5 ps late, and on
# one that names a port the lane does not have.
HANDOFF_FAULT := $(HANDOFF_WORK)/fault

check-handoff-sdc-fault:
	$(call handoff_timing,jpb_lane,func,SS,$(HANDOFF_FAULT)/late/jpb_lane.func.SS.log,tests/cases/handoff_port_delay.sdc)
	! $(HANDOFF_VERDICT) $(HANDOFF_FAULT)/late/jpb_lane.func.SS.log > $(HANDOFF_FAULT)/late/verdict.txt
	cat $(HANDOFF_FAULT)/late/verdict.txt
	grep -q 'setup .* off by 2.500 ps' $(HANDOFF_FAULT)/late/verdict.txt
	$(call handoff_timing,jpb_lane,func,SS,$(HANDOFF_FAULT)/unmatched/jpb_lane.func.SS.log,tests/cases/handoff_unmatched.sdc)
	! $(HANDOFF_VERDICT) $(HANDOFF_FAULT)/unmatched/jpb_lane.func.SS.log > $(HANDOFF_FAULT)/unmatched/verdict.txt
	cat $(HANDOFF_FAULT)/unmatched/verdict.txt
	grep -q 'SDC: Warning.*sts_levels' $(HANDOFF_FAULT)/unmatched/verdict.txt
	@echo "check-handoff-sdc-fault: the check failed on the late port delay and on the unmatched port, as expected"

# ---------------------------------------------------------------- integration figures
# The figures section of the integration notes (doc/integration_figures.rst),
# written from one build after sign-off and the hand-off SDC check, and
# committed with the run names and the commit of that build.
INTEGRATION_RUN      ?= $(RUN_NAME)
INTEGRATION_LANE_RUN ?= $(RUN_NAME)

.PHONY: integration-figures
integration-figures:
	$(PYTHON) flow/handoff/integration_figures.py --build $(BUILD) --signoff $(SIGNOFF_OUT) \
	  --run $(INTEGRATION_RUN) --lane-run $(INTEGRATION_LANE_RUN) --commit $(RUN_COMMIT) \
	  --out doc/integration_figures.rst
