# ============================================================================
# eco1.mk : ECO 1 stages on the routed top of release 1.0
# ============================================================================

# The ECO reads release 1.0's final top and writes a level of its own,
# jpb_eco1, with the top's settings followed by its own. Its constraints are
# the patched copies (eco/eco.mk).
ECO_DIR      := $(BUILD)/jpb_eco1
ECO_SETTINGS := $(ECO_DIR)/config.mk
ECO_SDC      := $(ECO_DIR)/src/constraints/jpb.func.sdc
ECO_SCRIPTS  := flow/eco1/eco.py flow/eco1/edit.py flow/eco1/hold.tcl
SDC_jpb_eco1 := $(ECO_SDC)

.PHONY: eco1 eco1-trial

eco1: $(ECO_DIR)/final.gds

# ---------------------------------------------------------------- inputs
# Both copies are rewritten only when their content changes, so that a
# rebuilt release database of the same content reruns nothing.
$(ECO_SETTINGS): flow/jpb/config.mk flow/jpb_eco1/config.mk FORCE
	@mkdir -p $(@D)
	@cat flow/jpb/config.mk flow/jpb_eco1/config.mk > $@.partial
	@if cmp -s $@.partial $@; then rm $@.partial; else mv $@.partial $@; echo "eco1: settings changed"; fi

$(ECO_DIR)/0_start.odb: $(TOP_DIR)/final.odb
	@mkdir -p $(@D)
	@if cmp -s $< $@; then touch -r $@ $@; else cp $< $@.partial && mv $@.partial $@ && echo "eco1: start database copied"; fi

# ---------------------------------------------------------------- stages
$(ECO_DIR)/stamps/1_eco: $(ECO_SETTINGS) $(ECO_SDC) $(DONT_USE) FORCE
	@$(PYTHON) $(PNR)/stamp.py $@ $(PNR_COMMON) $(ECO_SETTINGS) $(ECO_SCRIPTS) $(ECO_SDC) $(DONT_USE)

$(ECO_DIR)/1_eco.odb: $(ECO_DIR)/stamps/1_eco $(ECO_DIR)/0_start.odb
	SETTINGS_FILE=$(ECO_SETTINGS) SDC_FILE=$(ECO_SDC) $(PNR)/run.sh jpb_eco1 1_eco 0_start flow/eco1/eco.py

$(ECO_DIR)/stamps/final: $(ECO_SETTINGS) $(ECO_SDC) FORCE
	@$(PYTHON) $(PNR)/stamp.py $@ $(PNR_COMMON) $(ECO_SETTINGS) $(PNR)/finish.tcl $(ECO_SDC) $(PNR)/picture.tcl $(PNR)/picture.py

$(ECO_DIR)/final.odb: $(ECO_DIR)/stamps/final $(ECO_DIR)/1_eco.odb
	SETTINGS_FILE=$(ECO_SETTINGS) SDC_FILE=$(ECO_SDC) $(PNR)/run.sh jpb_eco1 final 1_eco $(PNR)/finish.tcl

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.odb $(PNR)/gds.sh $(PNR)/gds.py $(LANE_DIR)/final.gds
	SETTINGS_FILE=$(ECO_SETTINGS) $(PNR)/gds.sh jpb_eco1 $(LANE_DIR)/final.gds

$(ECO_DIR)/jpb.v $(ECO_DIR)/jpb.def $(ECO_DIR)/jpb.spef: $(ECO_DIR)/final.odb ;

# ---------------------------------------------------------------- routing trial
# One buffer on a register-port net of the release's routed top, routed in a
# new session: the comparison of the DEF before and after shows whether only
# the touched nets are routed again (route record, ECO 1). TRIAL_TOUCHED_ONLY
# = 0 leaves every net its guides, as the router's incremental mode does.
TRIAL_PIN          ?= u_reg_cfg.we_q/D
TRIAL_ITERATIONS   ?= 1
TRIAL_TOUCHED_ONLY ?= 1
TRIAL_NAME         ?= trial

eco1-trial: $(ECO_DIR)/0_start.odb $(ECO_SETTINGS)
	TRIAL_PIN=$(TRIAL_PIN) TRIAL_ITERATIONS=$(TRIAL_ITERATIONS) TRIAL_TOUCHED_ONLY=$(TRIAL_TOUCHED_ONLY) \
	  SETTINGS_FILE=$(ECO_SETTINGS) SDC_FILE=$(SDC_jpb) TRIAL_NAME=$(TRIAL_NAME) \
	  EXPECT=$(ECO_DIR)/$(TRIAL_NAME).odb $(PNR)/run.sh jpb_eco1 $(TRIAL_NAME) 0_start flow/eco1/route_trial.tcl
	$(PYTHON) flow/eco1/rerouted.py $(ECO_DIR)/reports/$(TRIAL_NAME)/trial_before.def $(ECO_DIR)/reports/$(TRIAL_NAME)/trial_after.def
	grep -E '^trial:|Number of violations' $(ECO_DIR)/logs/$(TRIAL_NAME).log

# ---------------------------------------------------------------- sign-off and own checks
# The release's own scripts, run on the ECO's final top with the release's
# lane. The scan chain description is written from the ECO's database.
ECO_HANDOFF     := $(HANDOFF)/jpb_eco1
ECO_DESCRIPTION := $(ECO_HANDOFF)/jpb_eco1.scan.json
ECO_SIGNOFF_OUT := $(BUILD)/signoff/jpb_eco1

.PHONY: signoff-eco1 release-eco1 scan-shift-eco1 four-state-eco1 flat-timing-eco1 \
        check-floorplan-final-eco1 check-floorplan-final-eco1-fault

signoff-eco1: $(ECO_NETLIST)
	signoff run signoff/jpb_eco1.toml --record -j $(THREADS) --out $(ECO_SIGNOFF_OUT)

release-eco1:
	signoff run signoff/jpb_eco1.toml --release -j $(THREADS) --out $(RELEASE_OUT)/jpb_eco1

$(ECO_DESCRIPTION): $(ECO_DIR)/jpb.v $(ECO_DIR)/jpb.def $(SCAN_LANE_NETLIST) $(SCAN_DESCRIBERS) flow/jpb/config.mk
	@mkdir -p $(@D)
	@$(SCAN_DESCRIBE) --top jpb --netlist $(ECO_DIR)/jpb.v $(SCAN_LANE_NETLIST) --def $(ECO_DIR)/jpb.def \
	  --scan-enable $(call scan_setting,jpb,SCAN_ENABLE_PORT) \
	  --async-ports "$(call scan_setting,jpb,ASYNC_RESET_PORTS)" --out $@

scan-shift-eco1: $(ECO_DESCRIPTION)
	@$(SCAN_SHIFT) --name $@ --top jpb --bench tests/scan/scan_top_tb.sv \
	  --netlist $(ECO_DIR)/jpb.v $(SCAN_LANE_NETLIST) --description $(ECO_DESCRIPTION) \
	  --macros $(TOP_MACRO_MODELS) --domains "$(TOP_DOMAINS)" --children "$(TOP_LANES)" \
	  --async-ports "core_rst_n cfg_rst_n" --out $(SCAN_BUILD)/$@

four-state-eco1: $(ECO_DIR)/jpb.v
	@$(FOUR_STATE) --name $@ --bench tests/scan/four_state_tb.sv --top jpb \
	  --netlist $(ECO_DIR)/jpb.v $(SCAN_LANE_NETLIST) --liberty $(SCAN_LIBERTY) \
	  --macros $(TOP_MACRO_MODELS) --out $(SCAN_BUILD)/$@

flat-timing-eco1:
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(BUILD)/flat_eco1 FLAT_TOP_OUT=$(ECO_SIGNOFF_OUT) \
	  FLAT_SDC_DIR=$(ECO_DIR)/src/constraints

check-floorplan-final-eco1: $(ECO_DIR)/final.odb
	$(CHECK_FLOORPLAN) jpb $(ECO_DIR)/final.odb

# The check of the ECO's database must stop an M2 wire in the keep-out.
check-floorplan-final-eco1-fault: $(ECO_DIR)/final.odb
	mkdir -p $(FAULT_DIR)
	openroad -python -exit $(PNR)/break_final.py keepout $< $(FAULT_DIR)/eco1_keepout.odb > $(FAULT_DIR)/break_eco1_keepout.log
	! $(CHECK_FLOORPLAN) jpb $(FAULT_DIR)/eco1_keepout.odb > $(FAULT_DIR)/eco1_keepout.log
	grep -q 'below M5 in the keep-out' $(FAULT_DIR)/eco1_keepout.log
	@echo "check-floorplan-final-eco1-fault: the check failed on the wire in the keep-out, as expected"

# ---------------------------------------------------------------- views
# The top's views of release 1.1, written as the release's are, one corner a
# session, with the ECO's settings and constraints.
ECO_VIEWS := $(ECO_DIR)/jpb.lef $(ECO_DIR)/jpb_slow.lib $(ECO_DIR)/jpb_typ.lib $(ECO_DIR)/jpb_fast.lib

# $(1) corner of the run, $(2) view, $(3) edge of the boundary tables
define eco_view_corner
SETTINGS_FILE=$(ECO_SETTINGS) THREADS=4 CORNER=$(1) EXPECT=$(ECO_DIR)/jpb_$(2).model.lib SDC_FILE=$(ECO_SDC) \
	  $(PNR)/run.sh jpb_eco1 views_$(2) final $(PNR)/abstract.tcl && \
	VIEW_LOAD_METHOD=fresh SETTINGS_FILE=$(ECO_SETTINGS) THREADS=4 CORNER=$(1) EXPECT=$(ECO_DIR)/jpb_$(2).tables SDC_FILE=$(ECO_SDC) \
	  $(PNR)/run.sh jpb_eco1 tables_$(2) final $(PNR)/view_tables.tcl && \
	VIEW_LOAD_METHOD=fresh PYTHONPATH=$(PNR) $(PYTHON) $(PNR)/view_tables.py $(ECO_DIR)/jpb_$(2).model.lib $(ECO_DIR)/jpb_$(2).tables \
	  $(ECO_DIR)/jpb_$(2).lib $(ECO_SETTINGS) $(3)
endef

$(ECO_VIEWS) &: $(ECO_DIR)/final.odb $(ECO_SDC) $(PNR)/abstract.tcl $(PNR)/view_tables.tcl $(PNR)/view_tables.py
	rm -f $(ECO_DIR)/jpb_*.lib
	mkdir -p $(ECO_DIR)/logs
	( $(call eco_view_corner,SLOW,slow,late) ) > $(ECO_DIR)/logs/views_slow.out 2>&1 & \
	( $(call eco_view_corner,FAST,fast,early) ) > $(ECO_DIR)/logs/views_fast.out 2>&1 & \
	( $(call eco_view_corner,TYP,typ,late) ) > $(ECO_DIR)/logs/views_typ.out 2>&1 & \
	failed=0; for job in 1 2 3; do wait -n || failed=1; done; \
	cat $(ECO_DIR)/logs/views_slow.out $(ECO_DIR)/logs/views_fast.out $(ECO_DIR)/logs/views_typ.out; \
	exit $$failed

# ---------------------------------------------------------------- hand-off SDC
# The stand-alone SDC of each mode and corner from the ECO's database, and
# its check against the ECO's sign-off (flow/handoff/handoff.mk). The
# design's name stays jpb, so the sessions link jpb and the check reads
# sign-off's figures through a folder of that name.
ECO_HANDOFF_WORK := $(BUILD)/handoff_sdc/jpb_eco1

define eco_handoff_sdc
$(ECO_HANDOFF)/jpb_eco1.$(1).$(2).sdc: $(ECO_DIR)/src/constraints/jpb.$(1).sdc flow/handoff/handoff_sdc.tcl \
    $(ECO_DIR)/final.odb $(ECO_DIR)/jpb.spef $(call handoff_libs,jpb,$(2))
	mkdir -p $(ECO_HANDOFF_WORK)/logs $(ECO_HANDOFF)
	LEVEL=jpb MODE=$(1) CORNER=$(2) LIBS="$(call handoff_libs,jpb,$(2))" \
	  ODB=$(ECO_DIR)/final.odb SPEF=$(ECO_DIR)/jpb.spef SDC_FILE=$(ECO_DIR)/src/constraints/jpb.$(1).sdc OUT=$$@ \
	  openroad -no_splash -no_init -threads 1 -exit flow/handoff/handoff_sdc.tcl \
	  > $(ECO_HANDOFF_WORK)/logs/jpb.$(1).$(2).sdc.log 2>&1 \
	  || { tail -20 $(ECO_HANDOFF_WORK)/logs/jpb.$(1).$(2).sdc.log; exit 1; }
	grep '^handoff-sdc:' $(ECO_HANDOFF_WORK)/logs/jpb.$(1).$(2).sdc.log

$(ECO_HANDOFF_WORK)/check/jpb.$(1).$(2).log: $(ECO_HANDOFF)/jpb_eco1.$(1).$(2).sdc FORCE
	mkdir -p $$(@D)
	{ LEVEL=jpb MODE=$(1) CORNER=$(2) LIBS="$(call handoff_libs,jpb,$(2))" \
	  NETLIST=$(ECO_DIR)/jpb.v SPEF=$(ECO_DIR)/jpb.spef SDC_FILE=$$< \
	  timeout 1800 sta -no_init -exit -threads 1 flow/handoff/handoff_timing.tcl > $$@ 2>&1; \
	  echo "handoff-timing: exit $$$$?" >> $$@; }
endef

$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call eco_handoff_sdc,$(mode),$(corner)))))

ECO_HANDOFF_SDC  := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF)/jpb_eco1.$(mode).$(corner).sdc))
ECO_HANDOFF_LOGS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(ECO_HANDOFF_WORK)/check/jpb.$(mode).$(corner).log))

.PHONY: check-handoff-sdc-eco1
check-handoff-sdc-eco1: $(ECO_HANDOFF_LOGS)
	mkdir -p $(ECO_HANDOFF_WORK)/signoff
	ln -sfn $(abspath $(ECO_SIGNOFF_OUT)) $(ECO_HANDOFF_WORK)/signoff/jpb
	$(PYTHON) flow/handoff/handoff_verdict.py --signoff $(ECO_HANDOFF_WORK)/signoff $(ECO_HANDOFF_LOGS)

# ---------------------------------------------------------------- hand-off
# Release 1.1's top: GDS, LEF, Liberty by corner, netlist, SPEF, DEF, SDC by
# mode and corner, and the scan chain description. The lane's views are
# release 1.0's.
.PHONY: handoff-eco1
handoff: handoff-eco1

handoff-eco1: $(ECO_DIR)/final.gds $(ECO_VIEWS) $(ECO_DESCRIPTION) $(ECO_HANDOFF_SDC)
	mkdir -p $(ECO_HANDOFF)
	cp $(ECO_DIR)/final.gds $(ECO_HANDOFF)/jpb_eco1.gds
	for file in jpb.v jpb.def jpb.spef jpb.lef jpb_slow.lib jpb_typ.lib jpb_fast.lib; do \
	  cp $(ECO_DIR)/$$file $(ECO_HANDOFF)/$$(echo $$file | sed 's/^jpb/jpb_eco1/'); \
	done
	@echo "handoff-eco1: release 1.1's top in $(ECO_HANDOFF)"

# ---------------------------------------------------------------- cell record
# The ECO's netlists join the record: the synthesised patched copy, the
# edited and routed database and the final one.
.PHONY: cells-record-eco1
handoff-eco1: cells-record-eco1

cells-record-eco1: $(APPROVED) $(ECO_NETLIST) $(ECO_DIR)/final.odb
	$(CELL_RECORD) $(RECORD_MACROS) --level jpb_eco1 --stage synth $(ECO_NETLIST)
	for stage in 1_eco final; do \
	  $(CELL_RECORD) $(RECORD_MACROS) --level jpb_eco1 --stage $$stage $(ECO_DIR)/$$stage.odb || exit 1; \
	done

.PHONY: handoff-sdc-eco1-files
handoff-sdc-eco1-files: $(ECO_HANDOFF_SDC)

# ---------------------------------------------------------------- top views
# Release 1.1's Liberty views against the ECO's own routed timing by port
# group, as check-top-views does for release 1.0's top, with the ECO's SDC.
ECO_VIEWS_DIR := $(BUILD)/top_views_eco1

$(ECO_VIEWS_DIR)/harness.v: $(ECO_DIR)/final.odb flow/handoff/top_views.py
	mkdir -p $(@D)
	$(PYTHON) flow/handoff/top_views.py harness $(ECO_DIR)/jpb.v $@

define eco_views_own
$(ECO_VIEWS_DIR)/$(1).own.ports: $(ECO_DIR)/final.odb $(ECO_SDC) $(LANE_DIR)/jpb_lane_$(1).lib \
    flow/handoff/top_views.tcl flow/flat/boundary.tcl
	mkdir -p $(ECO_VIEWS_DIR)
	rm -f $$@
	$$(call top_views_session,own,$(1),$(ECO_VIEWS_DIR),$(ECO_DIR),$(ECO_DIR),$(ECO_SDC),$(ECO_VIEWS_DIR)/harness.v)
	grep -q '^top-views: exit 0$$$$' $(ECO_VIEWS_DIR)/$(1).own.log || { tail -20 $(ECO_VIEWS_DIR)/$(1).own.log; rm -f $$@; exit 1; }
endef
$(foreach corner,$(TOP_VIEWS_CORNERS),$(eval $(call eco_views_own,$(corner))))

.PHONY: check-top-views-eco1
check-top-views-eco1: $(foreach corner,$(TOP_VIEWS_CORNERS),$(ECO_VIEWS_DIR)/$(corner).own.ports) \
    $(ECO_VIEWS_DIR)/harness.v $(ECO_VIEWS)
	$(foreach corner,$(TOP_VIEWS_CORNERS),$(call top_views_session,view,$(corner),$(ECO_VIEWS_DIR),$(ECO_DIR),$(ECO_DIR),$(ECO_SDC),$(ECO_VIEWS_DIR)/harness.v);)
	$(TOP_VIEWS_VERDICT) $(ECO_VIEWS_DIR) $(ECO_VIEWS_DIR) $(ECO_VIEWS_DIR)/table.txt $(TOP_VIEWS_CORNERS)
