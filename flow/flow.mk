# ============================================================================
# flow.mk : synthesis, layout stages and hand-off views
# ============================================================================

include flow/synth.mk
include flow/pnr.mk
include flow/flat/flat.mk
include flow/ir/ir.mk

# ---------------------------------------------------------------- hand-off
# GDS, LEF, Liberty by corner, netlist, SPEF, DEF and SDC of both levels.
# The SDC of each mode and corner is written into the hand-off folder by
# handoff-sdc (flow/handoff/handoff.mk).
HANDOFF := $(BUILD)/handoff
include flow/handoff/handoff.mk

handoff: $(TOP_DIR)/final.gds $(LANE_VIEWS) $(TOP_VIEWS) cells-record cells-record-layout scan-description
	for level in jpb_lane jpb; do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/$$level.v $(BUILD)/$$level/$$level.spef $(BUILD)/$$level/$$level.def $(HANDOFF)/$$level/; \
	  cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_slow.lib $(BUILD)/$$level/$${level}_typ.lib $(BUILD)/$$level/$${level}_fast.lib $(HANDOFF)/$$level/; \
	done
	cp runs/cell_record.csv flow/cells/approved_cells.py $(HANDOFF)/
	@echo "handoff: views of both levels in $(HANDOFF)"
