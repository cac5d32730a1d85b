# ============================================================================
# handoff.mk : hand-off SDC and views, and their timing checks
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

# ---------------------------------------------------------------- top views
# The top's Liberty views against the top's own timing, by port group. At
# each corner the routed top is timed with its SDC (own), and a harness that
# holds the view alone is timed with the same SDC (view).
TOP_VIEWS_DIR      := $(BUILD)/top_views
TOP_VIEWS_CORNERS  := slow typ fast
TOP_VIEWS_KIT_slow := SS
TOP_VIEWS_KIT_typ  := TT
TOP_VIEWS_KIT_fast := FF
TOP_VIEWS_RUN_slow := SLOW
TOP_VIEWS_RUN_typ  := TYP
TOP_VIEWS_RUN_fast := FAST
TOP_VIEWS_EDGE_slow := late
TOP_VIEWS_EDGE_typ  := late
TOP_VIEWS_EDGE_fast := early
top_views_libs = $(call kit_libs,$(TOP_VIEWS_KIT_$(1))) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
  $(LANE_DIR)/jpb_lane_$(1).lib

.PHONY: check-top-views check-top-views-fault

TOP_VIEWS_TOOL_own  := openroad -no_splash -no_init -threads 1 -exit
TOP_VIEWS_TOOL_view := sta -no_init -threads 1 -exit

# $(1) own or view, $(2) corner, $(3) output folder, $(4) folder of the view;
# for another top than release 1.0's, $(5) its folder, $(6) its SDC and
# $(7) its harness.
top_views_session = CONTEXT=$(1) CORNER=$(2) LIBS="$(call top_views_libs,$(2))" SDC_FILE=$(or $(6),$(TOP_SDC)) \
  ODB=$(or $(5),$(TOP_DIR))/final.odb SPEF=$(or $(5),$(TOP_DIR))/jpb.spef VIEW=$(4)/jpb_$(2).lib \
  HARNESS=$(or $(7),$(TOP_VIEWS_DIR)/harness.v) \
  OUT=$(3)/$(2).$(1).ports timeout 3600 $(TOP_VIEWS_TOOL_$(1)) flow/handoff/top_views.tcl \
  > $(3)/$(2).$(1).log 2>&1; echo "top-views: exit $$?" >> $(3)/$(2).$(1).log

TOP_VIEWS_VERDICT = $(PYTHON) flow/handoff/top_views.py verdict

$(TOP_VIEWS_DIR)/harness.v: $(TOP_DIR)/final.odb flow/handoff/top_views.py
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/top_views.py harness $(TOP_DIR)/jpb.v $@

define top_views_own
$(TOP_VIEWS_DIR)/$(1).own.ports: $(TOP_DIR)/final.odb $(TOP_SDC) $(LANE_DIR)/jpb_lane_$(1).lib \
    flow/handoff/top_views.tcl flow/flat/boundary.tcl
	mkdir -p $(TOP_VIEWS_DIR)
	rm -f $$@
	$$(call top_views_session,own,$(1),$(TOP_VIEWS_DIR))
	grep -q '^top-views: exit 0$$$$' $(TOP_VIEWS_DIR)/$(1).own.log || { tail -20 $(TOP_VIEWS_DIR)/$(1).own.log; rm -f $$@; exit 1; }
endef
$(foreach corner,$(TOP_VIEWS_CORNERS),$(eval $(call top_views_own,$(corner))))

TOP_VIEWS_OWN := $(foreach corner,$(TOP_VIEWS_CORNERS),$(TOP_VIEWS_DIR)/$(corner).own.ports)

check-top-views: $(TOP_VIEWS_OWN) $(TOP_VIEWS_DIR)/harness.v $(TOP_VIEWS)
	$(foreach corner,$(TOP_VIEWS_CORNERS),$(call top_views_session,view,$(corner),$(TOP_VIEWS_DIR),$(TOP_DIR));)
	$(TOP_VIEWS_VERDICT) $(TOP_VIEWS_DIR) $(TOP_VIEWS_DIR) $(TOP_VIEWS_DIR)/table.txt $(TOP_VIEWS_CORNERS)

# The check must fail on the views of release 1.0, whose view_tables.tcl
# gave every data port an input delay against both clocks. Those views are
# written again here from the models of this build, with that release's
# scripts, one corner at a time.
TOP_VIEWS_FAULT   := $(TOP_VIEWS_DIR)/fault
TOP_VIEWS_RELEASE := 932a9eb

check-top-views-fault: $(TOP_VIEWS_OWN) $(TOP_VIEWS_DIR)/harness.v $(TOP_VIEWS)
	rm -rf $(TOP_VIEWS_FAULT)
	mkdir -p $(TOP_VIEWS_FAULT)
	git show $(TOP_VIEWS_RELEASE):flow/pnr/view_tables.tcl > $(TOP_VIEWS_FAULT)/view_tables.tcl
	git show $(TOP_VIEWS_RELEASE):flow/pnr/view_tables.py > $(TOP_VIEWS_FAULT)/view_tables.py
	ln -s $(abspath $(TOP_DIR))/jpb.spef $(TOP_VIEWS_FAULT)/jpb.spef
	$(foreach corner,$(TOP_VIEWS_CORNERS),\
	  THREADS=4 CORNER=$(TOP_VIEWS_RUN_$(corner)) EXPECT=$(TOP_VIEWS_FAULT)/jpb_$(corner).tables SDC_FILE=$(TOP_SDC) \
	    $(PNR)/run.sh jpb fault_tables_$(corner) final $(TOP_VIEWS_FAULT)/view_tables.tcl && \
	  PYTHONPATH=$(PNR) $(PYTHON) $(TOP_VIEWS_FAULT)/view_tables.py $(TOP_DIR)/jpb_$(corner).model.lib \
	    $(TOP_VIEWS_FAULT)/jpb_$(corner).tables $(TOP_VIEWS_FAULT)/jpb_$(corner).lib flow/jpb/config.mk $(TOP_VIEWS_EDGE_$(corner)) && ) true
	$(foreach corner,$(TOP_VIEWS_CORNERS),$(call top_views_session,view,$(corner),$(TOP_VIEWS_FAULT),$(TOP_VIEWS_FAULT));)
	! $(TOP_VIEWS_VERDICT) $(TOP_VIEWS_DIR) $(TOP_VIEWS_FAULT) $(TOP_VIEWS_FAULT)/table.txt $(TOP_VIEWS_CORNERS) \
	  > $(TOP_VIEWS_FAULT)/verdict.txt
	cat $(TOP_VIEWS_FAULT)/verdict.txt
	grep -q '^top-views: slow reg input setup: .* pessimistic' $(TOP_VIEWS_FAULT)/verdict.txt
	grep -q '^top-views: slow scan_31 input setup: .* pessimistic' $(TOP_VIEWS_FAULT)/verdict.txt
	@echo "check-top-views-fault: the check failed on the views of release 1.0, as expected"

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
