# ============================================================================
# ir.mk : own static IR drop estimate of both levels
# ============================================================================

# Stands in for sign-off's power and ir checks while they cannot read their
# own parasitics (see signoff/pending).
IR_DIR    := $(BUILD)/ir
IR_LEVELS ?= jpb_lane jpb

.PHONY: ir-drop

ir-drop:
	mkdir -p $(IR_DIR)
	@failed=0; \
	for level in $(IR_LEVELS); do \
	  if [ $$level = jpb ]; then source=BUMPS; limit=2.0; \
	    macros="fakeregfile_128x64 2.0"; libs="$(TYP_LIBS) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(LANE_DIR)/jpb_lane_typ.lib"; \
	  else source=FULL; limit=1.0; \
	    macros="fakeram_256x64 2.0 fakeram7_128x64 1.2 fakeram7_256x32 1.2"; \
	    libs="$(TYP_LIBS) $(foreach m,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)"; fi; \
	  LEVEL_ODB=$(BUILD)/$$level/final.odb SPEF=$(BUILD)/$$level/$$level.spef SDC_FILE=constraints/$$level.func.sdc \
	    LIBS="$$libs" MACRO_POWER="$$macros" SOURCE_TYPE=$$source THREADS=$(THREADS) \
	    openroad -no_init -exit flow/ir/ir_drop.tcl > $(IR_DIR)/$$level.log 2>&1 || failed=1; \
	  $(PYTHON) flow/ir/ir_verdict.py $(IR_DIR)/$$level.log $$limit || failed=1; \
	done; \
	exit $$failed

# Each verdict script must fail on a log that lacks a part: flat timing
# without two lanes' figures and after a read error, IR drop without VSS.
check-own-fault:
	! $(PYTHON) flow/flat/flat_verdict.py tests/cases/flat_incomplete.log > $(BUILD)/flat_fault.log
	grep -q 'is incomplete' $(BUILD)/flat_fault.log
	! $(PYTHON) flow/ir/ir_verdict.py tests/cases/ir_one_net.log 2.0 > $(BUILD)/ir_fault.log
	grep -q 'is incomplete' $(BUILD)/ir_fault.log
	@echo "check-own-fault: both verdicts failed on their broken logs, as expected"
