# ============================================================================
# ir.mk : own static IR drop estimate of the lane
# ============================================================================

# Stands in for sign-off's power and ir checks of the lane while they cannot
# read their own parasitics (see signoff/pending). The top's sign-off run
# reads its parasitics and measures the drop itself.
IR_DIR    := $(BUILD)/ir
IR_LIBS    = $(TYP_LIBS) $(foreach m,fakeram_256x64 fakeram7_128x64 fakeram7_256x32,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

.PHONY: ir-drop check-own-fault

ir-drop: $(LANE_DIR)/final.odb
	mkdir -p $(IR_DIR)
	LEVEL_ODB=$(LANE_DIR)/final.odb SPEF=$(LANE_DIR)/jpb_lane.spef SDC_FILE=constraints/jpb_lane.func.sdc \
	  LIBS="$(IR_LIBS)" MACRO_POWER="fakeram_256x64 2.0 fakeram7_128x64 1.2 fakeram7_256x32 1.2" \
	  SOURCE_TYPE=FULL openroad -no_init -exit flow/ir/ir_drop.tcl > $(IR_DIR)/jpb_lane.log 2>&1 || true
	$(PYTHON) flow/ir/ir_verdict.py $(IR_DIR)/jpb_lane.log 1.0

# Each verdict script must fail on a log that lacks a part: flat timing
# without two lanes' figures and after a read error, with a loaded driver
# unannotated and with a partly annotated one; IR drop without VSS. The
# boundary comparison must fail on top-route-7's figures with the lane's
# views as write_timing_model gave them, and on a folder without figures.
check-own-fault:
	! $(PYTHON) flow/flat/flat_verdict.py tests/cases/flat_incomplete.log > $(BUILD)/flat_fault.log
	grep -q 'is incomplete' $(BUILD)/flat_fault.log
	! $(PYTHON) flow/flat/flat_verdict.py tests/cases/flat_unannotated_loaded.log > $(BUILD)/flat_fault.log
	grep -q 'unannotated drivers with a load' $(BUILD)/flat_fault.log
	! $(PYTHON) flow/flat/flat_verdict.py tests/cases/flat_partial.log > $(BUILD)/flat_fault.log
	grep -q 'partially unannotated' $(BUILD)/flat_fault.log
	! $(PYTHON) flow/ir/ir_verdict.py tests/cases/ir_one_net.log 2.0 > $(BUILD)/ir_fault.log
	grep -q 'is incomplete' $(BUILD)/ir_fault.log
	! $(PYTHON) flow/flat/boundary.py tests/cases/boundary_optimistic $(BUILD)/boundary_fault.txt > $(BUILD)/boundary_fault.log 2>&1
	grep -q 'func ctl input setup: view +21.6 ps against flat -3.7 ps' $(BUILD)/boundary_fault.log
	mkdir -p $(BUILD)/boundary_missing
	! $(PYTHON) flow/flat/boundary.py $(BUILD)/boundary_missing $(BUILD)/boundary_fault.txt > $(BUILD)/boundary_fault.log 2>&1
	grep -q 'No such file' $(BUILD)/boundary_fault.log
	@echo "check-own-fault: the three verdicts failed on their broken inputs, as expected"
