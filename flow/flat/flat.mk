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
FLAT_SDC_DIR  ?= constraints
FLAT_LANE_VIEW = $(BUILD)/jpb_lane/jpb_lane_$$corner.lib
FLAT_CORNERS  := slow fast
FLAT_KIT_LIBS  = $(foreach lib,$(call kit_libs,$(if $(filter slow,$(1)),SS,FF)),\
                   $(if $(findstring _SEQ_,$(lib)),$(FLAT_DIR)/libs/$(notdir $(lib:.gz=)),$(lib)))
FLAT_SEQ_LIBS  = $(foreach lib,$(call kit_libs,SS) $(call kit_libs,FF),$(if $(findstring _SEQ_,$(lib)),$(lib)))

# ---------------------------------------------------------------- clock gates
# With scan_en held at 1 in shift, OpenSTA passes no edge through an ICG,
# whose clock arc carries the condition (ENA) + (!ENA * SE), and every
# register behind a gate goes untimed. The run-time copies of the kit's
# sequential libraries drop that condition on the clock arc, one in each
# of the ten ICG cells.
FLAT_ICG = awk '/timing_type : combinational_fall;/ {print; clock_arc = 1; next} \
  clock_arc && /when : "\(ENA\) \+ \(!ENA \* SE\)";/ {print ""; dropped++; clock_arc = 0; next} \
  {clock_arc = 0; print} \
  END {if (dropped != 10) {print FILENAME ": " dropped + 0 " ICG clock conditions dropped, not 10" > "/dev/stderr"; exit 1}}'
FLAT_SRAM_LIBS = $(foreach m,fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64,$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# ---------------------------------------------------------------- name clashes
# A flop named after a bus port bit (the lane's sts_level[0] register) hides
# that port's net from OpenSTA's SPEF reader, which tries the name as an
# instance with escaped brackets before it tries a net. The net's inner
# nodes are then dropped and its loads lose their wire. Each level is read
# from copies in which every such instance has _reg appended.
FLAT_CLASHES = awk '/^\*[A-Z]/ {section = ""} \
  /^\*NAME_MAP/ {section = "map"; next} \
  /^\*PORTS/ {section = "ports"; next} \
  /^\*D_NET/ {exit} \
  section == "map" && NF == 2 {mapped[$$2] = 1; plain = $$2; gsub(/\\/, "", plain); if (plain == $$2) named[plain] = 1; else escaped[plain] = $$2} \
  section == "ports" && NF >= 2 {named[$$1] = 1} \
  END {for (plain in escaped) if (plain in named) {if ((escaped[plain] "_reg") in mapped) {print escaped[plain] "_reg exists" > "/dev/stderr"; exit 1} print escaped[plain]}}'
FLAT_RENAME_SPEF = awk 'FILENAME == ARGV[1] {clash[$$1] = 1; wanted++; next} \
  /^\*[0-9]/ && NF == 2 && ($$2 in clash) {$$2 = $$2 "_reg"; renamed++} \
  {print} \
  END {if (renamed != wanted) {print FILENAME ": renamed " renamed + 0 " of " wanted + 0 " clashing names" > "/dev/stderr"; exit 1}}'
FLAT_RENAME_VERILOG = awk 'FILENAME == ARGV[1] {name = $$1; gsub(/\\/, "", name); clash["\\" name] = 1; wanted++; next} \
  NF >= 3 && ($$2 in clash) && $$3 ~ /^\(/ {$$2 = $$2 "_reg"; renamed++} \
  {print} \
  END {if (renamed != wanted) {print FILENAME ": renamed " renamed + 0 " of " wanted + 0 " clashing instances" > "/dev/stderr"; exit 1}}'

# $(1) level, $(2) netlist, $(3) SPEF
flat_copy = $(FLAT_CLASHES) $(3) > $(FLAT_DIR)/$(1).$$rc.clashes && \
  $(FLAT_RENAME_SPEF) $(FLAT_DIR)/$(1).$$rc.clashes $(3) > $(FLAT_DIR)/$(1).$$rc.spef && \
  $(FLAT_RENAME_VERILOG) $(FLAT_DIR)/$(1).$$rc.clashes $(2) > $(FLAT_DIR)/$(1).$$rc.v && \
  echo "flat: $(1) $$rc renamed $$(wc -l < $(FLAT_DIR)/$(1).$$rc.clashes) instances clashing with nets"

# ---------------------------------------------------------------- timing
.PHONY: flat-timing

flat-timing:
	mkdir -p $(FLAT_DIR)/libs
	@for lib in $(FLAT_SEQ_LIBS); do \
	  copy=$(FLAT_DIR)/libs/$$(basename $$lib .gz); \
	  zcat -f $$lib | $(FLAT_ICG) > $$copy || { echo "flat: $$lib: ICG conditions not found"; exit 1; }; \
	done
	@for rc in SS FF; do \
	  $(call flat_copy,jpb,$(FLAT_TOP_NETLIST),$(FLAT_TOP_SPEF)) && \
	  $(call flat_copy,jpb_lane,$(FLAT_LANE_NETLIST),$(FLAT_LANE_SPEF)) || exit 1; \
	done
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    if [ $$corner = slow ]; then libs="$(call FLAT_KIT_LIBS,slow) $(FLAT_SRAM_LIBS)"; rc=SS; \
	    else libs="$(call FLAT_KIT_LIBS,fast) $(FLAT_SRAM_LIBS)"; rc=FF; fi; \
	    MODE=$$mode CORNER=$$corner LIBS="$$libs" SDC_FILE=$(FLAT_SDC_DIR)/jpb.$$mode.sdc \
	      TOP_NETLIST=$(FLAT_DIR)/jpb.$$rc.v LANE_NETLIST=$(FLAT_DIR)/jpb_lane.$$rc.v \
	      TOP_SPEF=$(FLAT_DIR)/jpb.$$rc.spef LANE_SPEF=$(FLAT_DIR)/jpb_lane.$$rc.spef \
	      REPORT=$(FLAT_DIR)/$$mode.$$corner.rpt BOUNDARY=$(FLAT_DIR)/$$mode.$$corner.flat.boundary \
	      sta -no_init -exit flow/flat/flat_timing.tcl > $(FLAT_DIR)/$$mode.$$corner.log 2>&1 || failed=1; \
	    $(PYTHON) flow/flat/flat_verdict.py $(FLAT_DIR)/$$mode.$$corner.log || failed=1; \
	    MODE=$$mode LIBS="$$libs $(FLAT_LANE_VIEW)" SDC_FILE=$(FLAT_SDC_DIR)/jpb.$$mode.sdc \
	      TOP_NETLIST=$(FLAT_DIR)/jpb.$$rc.v TOP_SPEF=$(FLAT_DIR)/jpb.$$rc.spef \
	      BOUNDARY=$(FLAT_DIR)/$$mode.$$corner.view.boundary \
	      sta -no_init -exit flow/flat/view_timing.tcl > $(FLAT_DIR)/$$mode.$$corner.view.log 2>&1 || failed=1; \
	  done; \
	done; \
	$(PYTHON) flow/flat/boundary.py $(FLAT_DIR) $(FLAT_DIR)/boundary.txt || failed=1; \
	exit $$failed
