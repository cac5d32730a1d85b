# ============================================================================
# eco.mk : ECO 1 sources, testbench, synthesis and RTL checks
# ============================================================================

ECO_DIR     := $(BUILD)/jpb_eco1
ECO_SRC     := $(ECO_DIR)/src
ECO_NETLIST := $(ECO_DIR)/synth.v
ECO_DESIGN  := designs/jpb_eco1.json

.PHONY: eco-source synth-eco1 four-state-rtl-eco1 bench-eco1

# ---------------------------------------------------------------- sources
# The release's folders are copied and the patches applied to the copy in
# this order. A patch not written yet is skipped, but a patch under eco/
# that is missing from the list stops the copy.
ECO_FOLDERS  := rtl tb model constraints
ECO_PATCHES  := rtl constraints model tb
ECO_FOUND    := $(wildcard $(foreach name,$(ECO_PATCHES),eco/$(name).patch))
ECO_UNLISTED := $(filter-out $(ECO_FOUND),$(wildcard eco/*.patch))
ECO_SOURCES  := $(sort $(shell find $(ECO_FOLDERS) -type f ! -name '*.pyc' ! -path '*/__pycache__/*'))

eco-source: $(ECO_DIR)/source.log

$(ECO_DIR)/stamps/source: FORCE
	@if [ -n "$(ECO_UNLISTED)" ]; then echo "eco-source: $(ECO_UNLISTED) not in the patch order ($(ECO_PATCHES))"; exit 1; fi
	@for file in $(ECO_SOURCES); do [ -f $(ECO_SRC)/$$file ] || { rm -f $@; break; }; done
	@$(PYTHON) flow/pnr/stamp.py $@ $(ECO_SOURCES) $(ECO_FOUND) "value:order=$(ECO_PATCHES)"

# A hunk that needs fuzz is rejected (--fuzz=0), and so is a patch that is
# already applied (--forward). Either one fails the copy.
$(ECO_DIR)/source.log: $(ECO_DIR)/stamps/source
	rm -rf $(ECO_SRC) $(ECO_SRC).partial $@
	mkdir -p $(ECO_SRC).partial
	@cp --parents $(ECO_SOURCES) $(ECO_SRC).partial/
	@echo "eco-source: $(words $(ECO_SOURCES)) files of $(ECO_FOLDERS) copied"
	@for name in $(ECO_PATCHES); do \
	  if [ ! -f eco/$$name.patch ]; then echo "eco-source: eco/$$name.patch not written yet, skipped"; continue; fi; \
	  echo "eco-source: eco/$$name.patch"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- \
	    -d $(ECO_SRC).partial < eco/$$name.patch > $(ECO_DIR)/$$name.patch.log 2>&1 \
	    || { cat $(ECO_DIR)/$$name.patch.log; echo "eco-source: eco/$$name.patch does not apply"; exit 1; }; \
	  sed 's/^/  /' $(ECO_DIR)/$$name.patch.log; \
	done
	mv $(ECO_SRC).partial $(ECO_SRC)
	@for name in $(ECO_PATCHES); do \
	  if [ -f eco/$$name.patch ]; then echo "applied eco/$$name.patch"; else echo "absent eco/$$name.patch"; fi; \
	done > $@
	@echo "eco-source: $(words $(ECO_FOUND)) of $(words $(ECO_PATCHES)) patches applied in $(ECO_SRC)"

# Every copied file is a product of the copy, so that later stages can name
# it as an input.
$(addprefix $(ECO_SRC)/,$(ECO_SOURCES)): $(ECO_DIR)/source.log ;

# ---------------------------------------------------------------- testbench
# The patched bench, built as tb/tb.mk builds the release's, from the file
# lists of designs/jpb_eco1.json. Every run of release 1.0 runs here, also
# registers, which the design file folds into clear. A nonzero exit fails a
# run as well.
ECO_TB       := $(ECO_DIR)/tb
ECO_TB_RUNS  := $(TB_RUNS) clear
ECO_TB_FILES  = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(ECO_DESIGN)")); \
                  print(" ".join(design["files"] + design["bench"]["files"]))')

bench-eco1: $(ECO_TB)/obj/jpb_tb
	@failed=0; total=0; \
	for run in $(ECO_TB_RUNS); do \
	  $(ECO_TB)/obj/jpb_tb +test=$$run +period_ns=1.25 > $(ECO_TB)/$$run.log 2>&1; status=$$?; \
	  verdict=$$(grep -v -e '^- ' -e '^$$' $(ECO_TB)/$$run.log | tail -n 1); \
	  if [ $$status -ne 0 ] || grep -q -e 'BENCH FAIL' -e '%Error' $(ECO_TB)/$$run.log; then verdict="FAIL, see $(ECO_TB)/$$run.log"; fi; \
	  seconds=$$(sed -n 's/.*walltime \([0-9.]*\) s.*/\1/p' $(ECO_TB)/$$run.log); \
	  printf '%-14s %6s s  %s\n' $$run "$${seconds:--}" "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  total=$$(echo "$$total $${seconds:-0}" | awk '{print $$1 + $$2}'); \
	done; \
	echo "bench-eco1: $$(( $(words $(ECO_TB_RUNS)) - failed )) passed, $$failed failed, $$total s"; \
	[ $$failed -eq 0 ]

$(ECO_TB)/obj/jpb_tb: $(ECO_DIR)/source.log $(ECO_DESIGN)
	mkdir -p $(ECO_TB)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY --top-module jpb_tb -o jpb_tb --Mdir $(ECO_TB)/obj -j $(TB_THREADS) $(ECO_TB_FILES)

# ---------------------------------------------------------------- synthesis
# The recipe of the release's top, on the patched copy. The copy is redone
# with new dates, so its content decides whether synthesis reruns.
ECO_RTL := $(call design_files,$(ECO_DESIGN))

$(ECO_DIR)/stamps/synth: $(ECO_DIR)/source.log $(DONT_USE) FORCE
	@$(PYTHON) flow/pnr/stamp.py $@ $(ECO_RTL) $(ECO_DESIGN) $(SYNTH_DEPS) \
	  "value:abc=$(ABC_DELAY_PS) $(ABC_VT)" "value:macros=$(LANE_MACROS) $(TOP_MACROS)"

$(ECO_NETLIST): $(ECO_DIR)/stamps/synth
	$(call run_yosys,jpb,$(LANE_MACROS) $(TOP_MACROS),$(ECO_RTL),jpb_lane,)

synth_cells = $$(grep -E '^ +[0-9]+ +[0-9.E+]+ cells$$' $(basename $(1)).stat.txt | awk '{print $$1}')

synth-eco1: $(ECO_NETLIST) $(TOP_NETLIST)
	@release=$(call synth_cells,$(TOP_NETLIST)); eco=$(call synth_cells,$(ECO_NETLIST)); \
	[ -n "$$release" ] && [ -n "$$eco" ] || { echo "synth-eco1: no cell count in a stat report"; exit 1; }; \
	printf '%-9s %6d cells\n' jpb $$release jpb_eco1 $$eco; \
	printf '%-9s %+6d cells\n' added $$((eco - release))

# ---------------------------------------------------------------- four-state
four-state-rtl-eco1: $(ECO_DIR)/source.log
	@$(FOUR_STATE) --name $@ --bench tests/scan/four_state_tb.sv --design $(ECO_DESIGN) \
	  --macros $(addprefix $(ECO_SRC)/,$(TOP_MACRO_MODELS)) --out $(ECO_DIR)/four-state-rtl
