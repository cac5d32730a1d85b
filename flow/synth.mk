# ============================================================================
# synth.mk : approved cells, synthesis and cell records
# ============================================================================

KIT_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_THREADS ?= 4

# ---------------------------------------------------------------- hand-off paths
CELLS_DIR    := $(BUILD)/cells
APPROVED     := $(CELLS_DIR)/approved.txt
DONT_USE     := $(CELLS_DIR)/dont_use.txt
LANE_NETLIST ?= $(BUILD)/jpb_lane/synth.v
TOP_NETLIST  ?= $(BUILD)/jpb/synth.v

# ---------------------------------------------------------------- recipe
# ABC maps for delay onto all three thresholds of the approved list. Targets
# below 600 ps left the worst path of either level where it was, and the SLVT
# share is about 12%. Flops and clock gates are LVT.
ABC_DELAY_PS ?= 600
ABC_VT       ?= LVT RVT SLVT

# Empty keeps the RTL default of the lane's WALKERS parameter.
WALKERS ?=

LANE_MACROS := fakeram7_128x64 fakeram7_256x32 fakeram_256x64
TOP_MACROS  := fakeregfile_128x64
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LANE_RTL    ?= $(call design_files,designs/jpb_lane.json)
TOP_RTL     ?= $(call design_files,designs/jpb.json)
SYNTH_DEPS  := flow/synth.mk flow/synth/synth.tcl flow/synth/map_icg.v $(DONT_USE)

.PHONY: cells synth synth-lane synth-top sta-synth cells-record cells-record-layout check-cells-fault

# ---------------------------------------------------------------- approved cells
cells: $(APPROVED)

$(APPROVED) $(DONT_USE) &: flow/cells/approved_cells.py
	mkdir -p $(CELLS_DIR)
	$(PYTHON) flow/cells/approved_cells.py --lib-dir $(KIT_LIB_DIR) --out $(CELLS_DIR) \
	  > $(CELLS_DIR)/approved_cells.log
	tail -4 $(CELLS_DIR)/approved_cells.log

# ---------------------------------------------------------------- synthesis
synth: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)

define run_yosys
	mkdir -p $(@D)
	TOP=$(1) OUT_NETLIST=$@ CELLS_DIR=$(CELLS_DIR) LIB_DIR=$(KIT_LIB_DIR) \
	THREADS=$(SYNTH_THREADS) MACROS="$(2)" RTL_FILES="$(3)" BLACKBOX="$(4)" \
	ABC_DELAY_PS=$(ABC_DELAY_PS) ABC_VT="$(ABC_VT)" WALKERS="$(5)" \
	  yosys -c flow/synth/synth.tcl -l $(basename $@).log > /dev/null \
	  || { tail -20 $(basename $@).log; exit 1; }
	grep -E '^ +[0-9]+ +[0-9.E+]+ cells$$' $(basename $@).stat.txt
endef

$(LANE_NETLIST): $(LANE_RTL) designs/jpb_lane.json $(SYNTH_DEPS)
	$(call run_yosys,jpb_lane,$(LANE_MACROS),$(LANE_RTL),,$(WALKERS))

# The lane is a black box here. Its hardened views come from the lane's own
# layout, and its instances carry no parameter.
$(TOP_NETLIST): $(TOP_RTL) designs/jpb.json $(SYNTH_DEPS)
	$(call run_yosys,jpb,$(LANE_MACROS) $(TOP_MACROS),$(TOP_RTL),jpb_lane,)

# ---------------------------------------------------------------- pre-placement timing
# Ideal clocks, no wires, SS libraries and the functional SDC with its
# derates. The top reads the lane's slow view once it exists.
LANE_SLOW_LIB = $(wildcard $(BUILD)/jpb_lane/jpb_lane_slow.lib)

sta-synth: $(LANE_NETLIST) $(TOP_NETLIST)
	TOP=jpb_lane NETLIST=$(LANE_NETLIST) SDC=constraints/jpb_lane.func.sdc LIB_DIR=$(KIT_LIB_DIR) \
	REPORT=$(BUILD)/jpb_lane/synth.sta.txt \
	MACRO_LIBS="$(foreach m,$(LANE_MACROS),$(KIT_LIB_DIR)/$(m).lib)" \
	  sta -no_init -threads $(SYNTH_THREADS) -exit flow/synth/sta_check.tcl > $(BUILD)/jpb_lane/synth.sta.log 2>&1
	TOP=jpb NETLIST=$(TOP_NETLIST) SDC=constraints/jpb.func.sdc LIB_DIR=$(KIT_LIB_DIR) \
	REPORT=$(BUILD)/jpb/synth.sta.txt \
	MACRO_LIBS="$(foreach m,$(TOP_MACROS),$(KIT_LIB_DIR)/$(m).lib) $(LANE_SLOW_LIB)" \
	  sta -no_init -threads $(SYNTH_THREADS) -exit flow/synth/sta_check.tcl > $(BUILD)/jpb/synth.sta.log 2>&1
	@echo "jpb_lane:"; cat $(BUILD)/jpb_lane/synth.sta.txt
	@echo "jpb:"; cat $(BUILD)/jpb/synth.sta.txt

# ---------------------------------------------------------------- cell record
# The record names the run (RUN_NAME) and the commit of the checkout.
RUN_NAME   ?= local
RUN_COMMIT := $(shell git rev-parse --short HEAD 2>/dev/null || echo none)$(shell git diff --quiet HEAD -- 2>/dev/null || echo -modified)
CELL_RECORD = $(PYTHON) flow/cells/cell_record.py --cells-dir $(CELLS_DIR) --run $(RUN_NAME) --commit $(RUN_COMMIT)
RECORD_MACROS = $(foreach m,$(LANE_MACROS) $(TOP_MACROS) jpb_lane,--macro $(m))

cells-record: $(LANE_NETLIST) $(TOP_NETLIST) $(APPROVED)
	$(CELL_RECORD) $(RECORD_MACROS) --level jpb_lane --stage synth $(LANE_NETLIST)
	$(CELL_RECORD) $(RECORD_MACROS) --level jpb --stage synth $(TOP_NETLIST)

# Every database from the scan swap to the final one, hold and clock
# buffers with them.
LAYOUT_STAGES := 1_scan 7_detail_place 8_cts 9_global_route 10_detail_route 11_eco final

cells-record-layout: $(APPROVED) $(foreach level,jpb_lane jpb,$(BUILD)/$(level)/final.odb)
	for level in jpb_lane jpb; do \
	  for stage in $(LAYOUT_STAGES); do \
	    $(CELL_RECORD) $(RECORD_MACROS) --level $$level --stage $$stage $(BUILD)/$$level/$$stage.odb || exit 1; \
	  done; \
	done

# Each script must stop on a bad input. The record goes to the build tree.
CELLS_FAULT_DIR := $(BUILD)/cells/fault

check-cells-fault: $(APPROVED)
	mkdir -p $(CELLS_FAULT_DIR)
	! $(PYTHON) flow/cells/approved_cells.py --liberty tests/cases/cells_bad_library_RVT.lib \
	    --out $(CELLS_FAULT_DIR) 2> $(CELLS_FAULT_DIR)/library.log
	grep -q 'its name gives 3 input groups, its function 2' $(CELLS_FAULT_DIR)/library.log
	! $(CELL_RECORD) --record $(CELLS_FAULT_DIR)/record.csv --level fault --stage banned \
	    tests/cases/cells_bad_netlist.v > $(CELLS_FAULT_DIR)/banned.log
	grep -q '3 instances outside the approved list' $(CELLS_FAULT_DIR)/banned.log
	! $(CELL_RECORD) --record $(CELLS_FAULT_DIR)/record.csv --level fault --stage slvt \
	    tests/cases/cells_slvt_netlist.v > $(CELLS_FAULT_DIR)/slvt.log
	grep -q 'SLVT 75.0% of cells, over 32%' $(CELLS_FAULT_DIR)/slvt.log
	@echo "check-cells-fault: each script failed on its bad input, as expected"
