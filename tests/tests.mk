# ============================================================================
# tests.mk : scan shift and four-state simulations
# ============================================================================

# Netlists default to the flow's final ones. Any stitched netlist can be
# given instead, for example SCAN_LANE_NETLIST=OUT/layout/final.v, with the
# DEF of the same name beside it. A missing netlist, a tool error or a
# time-out fails the target. Scan shift checks the chains against the
# hand-off description, which is written from the same netlists.

SCAN_LANE_NETLIST ?= $(BUILD)/jpb_lane/jpb_lane.v
SCAN_TOP_NETLIST  ?= $(BUILD)/jpb/jpb.v
SCAN_LANE_DEF     ?= $(SCAN_LANE_NETLIST:.v=.def)
SCAN_TOP_DEF      ?= $(SCAN_TOP_NETLIST:.v=.def)
LANE_DESCRIPTION  := $(HANDOFF)/jpb_lane/jpb_lane.scan.json
TOP_DESCRIPTION   := $(HANDOFF)/jpb/jpb.scan.json
SCAN_LANE_DESCRIPTION ?= $(LANE_DESCRIPTION)
SCAN_TOP_DESCRIPTION  ?= $(TOP_DESCRIPTION)
SCAN_BUILD        ?= $(BUILD)/scan
SCAN_TIMEOUT      ?= 1800
SCAN_PLATFORM     ?= $(FLOW_HOME)/platforms/asap7

# ---------------------------------------------------------------- models
# Kit cells are modelled from the slow-corner Liberty, macros by the
# project's own models.
SCAN_NLDM         := $(SCAN_PLATFORM)/lib/NLDM
SCAN_LIBERTY      := $(foreach vt,RVT LVT SLVT,$(SCAN_NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                       $(SCAN_NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                       $(SCAN_NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
                       $(SCAN_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                       $(SCAN_NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
LANE_MACRO_MODELS := tb/macros/fakeram_256x64.v tb/macros/fakeram7_128x64.v tb/macros/fakeram7_256x32.v
TOP_MACRO_MODELS  := $(LANE_MACRO_MODELS) tb/macros/fakeregfile_128x64.v

# ---------------------------------------------------------------- chains
# Domains and lanes of the chains as the interface fixes them, and the
# length limit of the flow settings.
scan_setting       = $(shell sed -n 's/^export $(2) *= *//p' flow/$(1)/config.mk)
SCAN_CHAIN_MAX    := $(call scan_setting,jpb_lane,SCAN_CHAIN_MAX)
LANE_DOMAINS      := core_clk:0-5
TOP_DOMAINS       := core_clk:0-30 cfg_clk:31
TOP_LANES         := u_lane0:0-5 u_lane1:6-11 u_lane2:12-17 u_lane3:18-23
SCAN_SHIFT        := $(PYTHON) tests/scan/scan_shift.py --liberty $(SCAN_LIBERTY) \
                       --max-length $(SCAN_CHAIN_MAX) --timeout $(SCAN_TIMEOUT)
FOUR_STATE        := $(PYTHON) tests/scan/four_state.py --timeout $(SCAN_TIMEOUT)
SCAN_DESCRIBE     := $(PYTHON) tests/scan/scan_description.py --liberty $(SCAN_LIBERTY) --max-length $(SCAN_CHAIN_MAX)
SCAN_DESCRIBERS   := tests/scan/scan_description.py tests/scan/scan_chains.py tests/scan/netlist.py \
                     tests/scan/cell_models.py

.PHONY: scan-description scan-shift-lane scan-shift-top four-state-rtl four-state-lane four-state-top \
        check-scan-fault check-four-state-fault

# ---------------------------------------------------------------- description
# The final stage writes each level's netlist and DEF beside its database.
# The rules below let make see them as its products.
$(LANE_DIR)/jpb_lane.v $(LANE_DIR)/jpb_lane.def: $(LANE_DIR)/final.odb ;
$(TOP_DIR)/jpb.v $(TOP_DIR)/jpb.def: $(TOP_DIR)/final.odb ;

scan-description: $(LANE_DESCRIPTION) $(TOP_DESCRIPTION)

$(LANE_DESCRIPTION): $(SCAN_LANE_NETLIST) $(SCAN_LANE_DEF) $(SCAN_DESCRIBERS) flow/jpb_lane/config.mk
	@$(SCAN_DESCRIBE) --top jpb_lane --netlist $(SCAN_LANE_NETLIST) --def $(SCAN_LANE_DEF) \
	  --scan-enable $(call scan_setting,jpb_lane,SCAN_ENABLE_PORT) \
	  --async-ports "$(call scan_setting,jpb_lane,ASYNC_RESET_PORTS)" --out $@

$(TOP_DESCRIPTION): $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(SCAN_TOP_DEF) $(SCAN_DESCRIBERS) flow/jpb/config.mk
	@$(SCAN_DESCRIBE) --top jpb --netlist $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) --def $(SCAN_TOP_DEF) \
	  --scan-enable $(call scan_setting,jpb,SCAN_ENABLE_PORT) \
	  --async-ports "$(call scan_setting,jpb,ASYNC_RESET_PORTS)" --out $@

# ---------------------------------------------------------------- scan shift
scan-shift-lane: $(SCAN_LANE_DESCRIPTION)
	@$(SCAN_SHIFT) --name $@ --top jpb_lane --bench tests/scan/scan_lane_tb.sv \
	  --netlist $(SCAN_LANE_NETLIST) --description $(SCAN_LANE_DESCRIPTION) --macros $(LANE_MACRO_MODELS) \
	  --domains "$(LANE_DOMAINS)" --out $(SCAN_BUILD)/$@

scan-shift-top: $(SCAN_TOP_DESCRIPTION)
	@$(SCAN_SHIFT) --name $@ --top jpb --bench tests/scan/scan_top_tb.sv \
	  --netlist $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) --description $(SCAN_TOP_DESCRIPTION) \
	  --macros $(TOP_MACRO_MODELS) --domains "$(TOP_DOMAINS)" --children "$(TOP_LANES)" \
	  --async-ports "core_rst_n cfg_rst_n" --out $(SCAN_BUILD)/$@

# ---------------------------------------------------------------- four-state
four-state-rtl:
	@$(FOUR_STATE) --name $@ --bench tests/scan/four_state_tb.sv --design designs/jpb.json \
	  --macros $(TOP_MACRO_MODELS) --out $(SCAN_BUILD)/$@

four-state-lane:
	@$(FOUR_STATE) --name $@ --bench tests/scan/four_state_lane_tb.sv --top jpb_lane \
	  --netlist $(SCAN_LANE_NETLIST) --liberty $(SCAN_LIBERTY) --macros $(LANE_MACRO_MODELS) \
	  --out $(SCAN_BUILD)/$@

four-state-top:
	@$(FOUR_STATE) --name $@ --bench tests/scan/four_state_tb.sv --top jpb \
	  --netlist $(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) --liberty $(SCAN_LIBERTY) \
	  --macros $(TOP_MACRO_MODELS) --out $(SCAN_BUILD)/$@

# ---------------------------------------------------------------- fault runs
# Each passes only when its check fails on every broken input, for the
# expected reason.
SCAN_FAULT        := $(SCAN_BUILD)/fault
SCAN_FAULTS       := open bypass gate clock

check-scan-fault: $(SCAN_LANE_DESCRIPTION)
	@mkdir -p $(SCAN_FAULT)
	@for fault in $(SCAN_FAULTS); do \
	  $(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_LANE_NETLIST) --top jpb_lane --liberty $(SCAN_LIBERTY) \
	    --chain 2 --fault $$fault --out $(SCAN_FAULT)/lane_$$fault.v > $(SCAN_FAULT)/break_$$fault.log 2>&1 \
	    || { echo "$@: FAIL the $$fault netlist was not written (see $(SCAN_FAULT)/break_$$fault.log)"; exit 1; }; \
	  if $(SCAN_SHIFT) --name $$fault --top jpb_lane --bench tests/scan/scan_lane_tb.sv \
	    --netlist $(SCAN_FAULT)/lane_$$fault.v --description $(SCAN_LANE_DESCRIPTION) --macros $(LANE_MACRO_MODELS) --domains "$(LANE_DOMAINS)" \
	    --out $(SCAN_FAULT)/$$fault > $(SCAN_FAULT)/$$fault.log 2>&1; \
	  then echo "$@: FAIL scan shift passed the $$fault fault"; exit 1; fi; \
	done
	@if $(PYTHON) tests/scan/scan_shift.py --liberty $(SCAN_LIBERTY) --max-length 300 --trace-only \
	  --name limit --top jpb_lane --bench tests/scan/scan_lane_tb.sv --netlist $(SCAN_LANE_NETLIST) \
	  --description $(SCAN_LANE_DESCRIPTION) --domains "$(LANE_DOMAINS)" --out $(SCAN_FAULT)/limit > $(SCAN_FAULT)/limit.log 2>&1; \
	  then echo "$@: FAIL the chain trace passed chains over a limit of 300"; exit 1; fi
	@grep -q 'chain 2 is open after' $(SCAN_FAULT)/open/report.txt \
	  && grep -q 'chain 2 FAIL' $(SCAN_FAULT)/open/report.txt \
	  || { echo "$@: FAIL the open SI was not found by trace and simulation"; exit 1; }
	@grep -q 'chain 2 forks after' $(SCAN_FAULT)/bypass/report.txt \
	  && grep -q 'simulated chain 2: length [0-9]*, inverted 1' $(SCAN_FAULT)/bypass/report.txt \
	  || { echo "$@: FAIL the bypassed flop was not found by trace and simulation"; exit 1; }
	@grep -q 'is not driven by scan_en' $(SCAN_FAULT)/gate/report.txt \
	  && grep -q 'chain [0-9]* FAIL' $(SCAN_FAULT)/gate/report.txt \
	  || { echo "$@: FAIL the clock gate held off in shift was not found by trace and simulation"; exit 1; }
	@grep -q 'chain 2 mixes clocks' $(SCAN_FAULT)/clock/report.txt \
	  && grep -q 'chain 2 FAIL' $(SCAN_FAULT)/clock/report.txt \
	  || { echo "$@: FAIL the flop on another clock was not found by trace and simulation"; exit 1; }
	@grep -q 'the limit is 300' $(SCAN_FAULT)/limit/report.txt \
	  || { echo "$@: FAIL the chain length limit was not applied"; exit 1; }
	@# A scan enable through 40 buffers, deeper than the trace's old bound:
	@# from scan_en it must pass, from another port it must fail.
	@$(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_LANE_NETLIST) --top jpb_lane --liberty $(SCAN_LIBERTY) \
	  --chain 2 --fault deep --source scan_en --out $(SCAN_FAULT)/lane_deep.v > $(SCAN_FAULT)/break_deep.log 2>&1 \
	  && $(PYTHON) tests/scan/break_chain.py --netlist $(SCAN_LANE_NETLIST) --top jpb_lane --liberty $(SCAN_LIBERTY) \
	  --chain 2 --fault deep --source res_ready --out $(SCAN_FAULT)/lane_deep_wrong.v > $(SCAN_FAULT)/break_deep_wrong.log 2>&1 \
	  || { echo "$@: FAIL the deep enable netlists were not written (see $(SCAN_FAULT)/break_deep*.log)"; exit 1; }
	@$(SCAN_SHIFT) --name deep --top jpb_lane --bench tests/scan/scan_lane_tb.sv --netlist $(SCAN_FAULT)/lane_deep.v \
	  --description $(SCAN_LANE_DESCRIPTION) --macros $(LANE_MACRO_MODELS) --domains "$(LANE_DOMAINS)" --out $(SCAN_FAULT)/deep > $(SCAN_FAULT)/deep.log 2>&1 \
	  || { echo "$@: FAIL scan shift failed a scan enable behind 40 buffers (see $(SCAN_FAULT)/deep/report.txt)"; exit 1; }
	@if $(SCAN_SHIFT) --name deep_wrong --top jpb_lane --bench tests/scan/scan_lane_tb.sv --netlist $(SCAN_FAULT)/lane_deep_wrong.v \
	  --description $(SCAN_LANE_DESCRIPTION) --macros $(LANE_MACRO_MODELS) --domains "$(LANE_DOMAINS)" --out $(SCAN_FAULT)/deep_wrong > $(SCAN_FAULT)/deep_wrong.log 2>&1; \
	  then echo "$@: FAIL scan shift passed an SE fed from res_ready through 40 buffers"; exit 1; fi
	@grep -q 'is not driven by scan_en' $(SCAN_FAULT)/deep_wrong/report.txt \
	  || { echo "$@: FAIL the SE fed from another port through 40 buffers was not reported"; exit 1; }
	@# The lane-route-5 description with chain 2 one flop short and the ends
	@# of chain 4 swapped must fail on these entries, in trace and
	@# simulation, and on nothing else. Other differences mean that the case
	@# no longer fits the netlist.
	@if $(SCAN_SHIFT) --name description --top jpb_lane --bench tests/scan/scan_lane_tb.sv --netlist $(SCAN_LANE_NETLIST) \
	  --description tests/cases/jpb_lane_broken.scan.json --macros $(LANE_MACRO_MODELS) --domains "$(LANE_DOMAINS)" \
	  --out $(SCAN_FAULT)/description > $(SCAN_FAULT)/description.log 2>&1; \
	  then echo "$@: FAIL scan shift passed a description with a wrong length and swapped end flops"; exit 1; fi
	@grep -q 'chain 2 length is 397 in the description, 398 in the netlist' $(SCAN_FAULT)/description/report.txt \
	  && grep -q 'chain 2 shifts through 398 flops (inverted 0), the description gives 397' $(SCAN_FAULT)/description/report.txt \
	  && grep -q 'chain 2 last flop .* is flop 398 of its chain in the simulation' $(SCAN_FAULT)/description/report.txt \
	  && grep -q 'chain 4 first flop .* is flop 398 of its chain in the simulation' $(SCAN_FAULT)/description/report.txt \
	  && grep -q 'chain 4 last flop .* is flop 1 of its chain in the simulation' $(SCAN_FAULT)/description/report.txt \
	  || { echo "$@: FAIL the wrong length or the swapped end flops were not found by trace and simulation"; exit 1; }
	@grep -q 'FAIL .* (and 6 more)' $(SCAN_FAULT)/description.log \
	  || { echo "$@: FAIL the broken description does not fit the lane netlist apart from its faults (see $(SCAN_FAULT)/description/report.txt)"; exit 1; }
	@# No description may be written from a DEF whose scan flop is on no chain.
	@sed 's/^    - dsp_data_q\\\[15\\\] /    - dsp_data_q_spare /' $(SCAN_LANE_DEF) > $(SCAN_FAULT)/lane_renamed.def
	@if $(SCAN_DESCRIBE) --top jpb_lane --netlist $(SCAN_LANE_NETLIST) --def $(SCAN_FAULT)/lane_renamed.def \
	  --out $(SCAN_FAULT)/renamed.scan.json > $(SCAN_FAULT)/renamed.log 2>&1; \
	  then echo "$@: FAIL a description was written from a DEF with a renamed scan flop"; exit 1; fi
	@grep -q 'scan flop dsp_data_q_spare of .* is on no chain' $(SCAN_FAULT)/renamed.log \
	  && grep -q 'chain flop dsp_data_q\[15\] is not a scan flop of' $(SCAN_FAULT)/renamed.log \
	  && test ! -e $(SCAN_FAULT)/renamed.scan.json \
	  || { echo "$@: FAIL the renamed scan flop was not reported (see $(SCAN_FAULT)/renamed.log)"; exit 1; }
	@echo "$@: PASS scan shift failed on an open SI, a bypassed flop, a gate held off, a second clock, a lower length limit, an SE fed from another port through 40 buffers and a description with a wrong length and swapped end flops, the description writer failed on a renamed scan flop in the DEF, and scan shift passed an SE behind 40 buffers from scan_en"

check-four-state-fault:
	@mkdir -p $(SCAN_FAULT)
	@if $(FOUR_STATE) --name rtl --bench tests/scan/four_state_tb.sv --design designs/jpb.json \
	  --macros $(TOP_MACRO_MODELS) --force-x four_state_tb.dut.u_ingress.ready_q \
	  --out $(SCAN_FAULT)/four_state_rtl > $(SCAN_FAULT)/four_state_rtl.log 2>&1; \
	  then echo "$@: FAIL four-state passed with s_probe_tready's flop held at X"; exit 1; fi
	@grep -q 'FAIL s_probe_tready is x at' $(SCAN_FAULT)/four_state_rtl.log \
	  || { echo "$@: FAIL the RTL run did not fail on s_probe_tready"; exit 1; }
	@if $(FOUR_STATE) --name lane --bench tests/scan/four_state_lane_tb.sv --top jpb_lane \
	  --netlist $(SCAN_LANE_NETLIST) --liberty $(SCAN_LIBERTY) --macros $(LANE_MACRO_MODELS) \
	  --force-driver res_valid --out $(SCAN_FAULT)/four_state_lane > $(SCAN_FAULT)/four_state_lane.log 2>&1; \
	  then echo "$@: FAIL four-state passed with res_valid's flop held at X"; exit 1; fi
	@grep -q 'FAIL res_valid is unknown at' $(SCAN_FAULT)/four_state_lane.log \
	  || { echo "$@: FAIL the lane netlist run did not fail on res_valid"; exit 1; }
	@echo "$@: PASS four-state failed with a control flop held at X, in the RTL and in the lane netlist"
