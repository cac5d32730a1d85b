# ============================================================================
# flat.mk : flat timing of the top with its lanes
# ============================================================================

# Both levels' netlists and parasitics come from their sign-off runs, which
# extract each corner afresh.
FLAT_DIR      := $(BUILD)/flat
FLAT_LANE_OUT ?= $(BUILD)/signoff/jpb_lane
FLAT_TOP_OUT  ?= $(BUILD)/signoff/jpb
FLAT_LANE_NETLIST ?= $(FLAT_LANE_OUT)/layout/final.v
FLAT_TOP_NETLIST  ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_LANE_SPEF    ?= $(FLAT_LANE_OUT)/parasitics/$$rc.spef
FLAT_TOP_SPEF     ?= $(FLAT_TOP_OUT)/parasitics/$$rc.spef
FLAT_MODES    := func shift
FLAT_CORNERS  := slow fast
FLAT_KIT_LIBS  = $(call kit_libs,$(if $(filter slow,$(1)),SS,FF))
FLAT_SRAM_LIBS = $(foreach m,fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

.PHONY: flat-timing

flat-timing:
	mkdir -p $(FLAT_DIR)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    if [ $$corner = slow ]; then libs="$(call FLAT_KIT_LIBS,slow) $(FLAT_SRAM_LIBS)"; rc=SS; \
	    else libs="$(call FLAT_KIT_LIBS,fast) $(FLAT_SRAM_LIBS)"; rc=FF; fi; \
	    MODE=$$mode CORNER=$$corner LIBS="$$libs" SDC_FILE=constraints/jpb.$$mode.sdc \
	      TOP_NETLIST=$(FLAT_TOP_NETLIST) LANE_NETLIST=$(FLAT_LANE_NETLIST) \
	      TOP_SPEF=$(FLAT_TOP_SPEF) LANE_SPEF=$(FLAT_LANE_SPEF) \
	      REPORT=$(FLAT_DIR)/$$mode.$$corner.rpt \
	      sta -no_init -exit flow/flat/flat_timing.tcl > $(FLAT_DIR)/$$mode.$$corner.log 2>&1 || failed=1; \
	    $(PYTHON) flow/flat/flat_verdict.py $(FLAT_DIR)/$$mode.$$corner.log || failed=1; \
	  done; \
	done; \
	exit $$failed
