# ============================================================================
# tb.mk : testbench runs
# ============================================================================

# ---------------------------------------------------------------- testbench
# Built by Verilator from the file lists in designs/jpb.json.

TB_BUILD   := $(BUILD)/tb
TB_THREADS ?= 3
TB_RUNS    := workload directed split steal_queue rob_conflict reload tag_wrap lanes \
              core_reset cfg_reset both_resets registers
TB_FILES    = $(shell $(PYTHON) -c 'import glob, json; design = json.load(open("designs/jpb.json")); \
                print(" ".join(path for entry in design["files"] + design["bench"]["files"] for path in sorted(glob.glob(entry))))')

.PHONY: bench

bench: $(TB_BUILD)/obj/jpb_tb
	@failed=0; \
	for run in $(TB_RUNS); do \
	  $(TB_BUILD)/obj/jpb_tb +test=$$run +period_ns=1.25 > $(TB_BUILD)/$$run.log 2>&1; \
	  verdict=$$(grep -v -e '^- ' -e '^$$' $(TB_BUILD)/$$run.log | tail -n 1); \
	  if grep -q -e 'BENCH FAIL' -e '%Error' $(TB_BUILD)/$$run.log; then verdict="FAIL, see $(TB_BUILD)/$$run.log"; fi; \
	  printf '%-14s %s\n' $$run "$$verdict"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

$(TB_BUILD)/obj/jpb_tb: designs/jpb.json $(wildcard rtl/*/*.sv tb/*.sv tb/macros/*.v)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
	  -Wno-ZERODLY --top-module jpb_tb -o jpb_tb --Mdir $(TB_BUILD)/obj -j $(TB_THREADS) $(TB_FILES)
