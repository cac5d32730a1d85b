# ============================================================================
# pnr.mk : floorplan, power grid, scan swap and placement
# ============================================================================

# A stage reruns when the stamp of its inputs changes. A stamp holds the
# sha256 of every input and is rewritten only when one of them changes, so
# a fresh checkout beside an old build tree rebuilds nothing.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PNR          := flow/pnr
LANE_DIR     := $(BUILD)/jpb_lane
TOP_DIR      := $(BUILD)/jpb
LANE_NETLIST ?= $(LANE_DIR)/synth.v
TOP_NETLIST  ?= $(TOP_DIR)/synth.v
PNR_LANE_NETLIST ?= $(LANE_NETLIST)
PNR_TOP_NETLIST  ?= $(TOP_NETLIST)
LANE_SDC     ?= constraints/jpb_lane.func.sdc
TOP_SDC      ?= constraints/jpb.func.sdc
DONT_USE     ?= $(BUILD)/cells/dont_use.txt

# ---------------------------------------------------------------- kit
LIB_NLDM := $(PLATFORM_DIR)/lib/NLDM
VTS      := RVT LVT SLVT
kit_libs  = $(foreach vt,$(VTS),$(LIB_NLDM)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_NLDM)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
              $(LIB_NLDM)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_NLDM)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
              $(LIB_NLDM)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export PLATFORM_DIR
export TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEFS       = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SLOW_LIBS     = $(call kit_libs,SS)
export FAST_LIBS     = $(call kit_libs,FF)
export TYP_LIBS      = $(call kit_libs,TT)
export DONT_USE_FILE = $(DONT_USE)

# The stamps hold the scripts and settings that a stage reads, and the kit's
# file lists by value, so an edit of this file alone reruns nothing.
PNR_COMMON  = $(PNR)/load.tcl $(PNR)/settings.py $(PNR)/stage.py $(PNR)/run.sh $(PNR)/check_log.py \
              value:threads=$(THREADS) value:platform=$(PLATFORM_DIR) \
              value:openroad=$(shell openroad -version 2>/dev/null) \
              value:libs="$(SC_LEFS) $(SLOW_LIBS) $(FAST_LIBS)"

.PHONY: place-lane place-top route-lane route-top abstract-lane ci-place check-floorplan check-floorplan-fault check-floorplan-final-fault check-place-fault check-eco-fault FORCE
FORCE:

# ---------------------------------------------------------------- stages
# $(call stage,level,stage,previous,scripts,inputs)
define stage
$(BUILD)/$(1)/stamps/$(2): $(5) FORCE
	@$(PYTHON) $(PNR)/stamp.py $$@ $$(PNR_COMMON) flow/$(1)/config.mk $(4) $(5)

$(BUILD)/$(1)/$(2).odb: $(BUILD)/$(1)/stamps/$(2) $(if $(3),$(BUILD)/$(1)/$(3).odb)
	NETLIST=$(NETLIST_$(1)) SDC_FILE=$(SDC_$(1)) $(PNR)/run.sh $(1) $(2) "$(3)" $(4)
endef

NETLIST_jpb_lane := $(PNR_LANE_NETLIST)
NETLIST_jpb      := $(PNR_TOP_NETLIST)
SDC_jpb_lane     := $(LANE_SDC)
SDC_jpb          := $(TOP_SDC)
REPORT_SCRIPTS   := $(PNR)/picture.tcl $(PNR)/picture.py $(PNR)/spine.tcl
LANE_VIEWS       := $(LANE_DIR)/jpb_lane.lef $(LANE_DIR)/jpb_lane_slow.lib $(LANE_DIR)/jpb_lane_fast.lib $(LANE_DIR)/jpb_lane_typ.lib \
                    $(LANE_DIR)/jpb_lane_fast.clock $(LANE_DIR)/jpb_lane_slow.clock

$(eval $(call stage,jpb_lane,1_scan,,$(PNR)/read_netlist.tcl $(PNR)/scan_swap.py,$(PNR_LANE_NETLIST) $(DONT_USE)))
$(eval $(call stage,jpb_lane,2_floorplan,1_scan,$(PNR)/floorplan.py $(PNR)/taps.tcl))
$(eval $(call stage,jpb_lane,3_pdn,2_floorplan,$(PNR)/pdn_lane.tcl))
$(eval $(call stage,jpb_lane,4_pins,3_pdn,$(PNR)/pins.py))
$(eval $(call stage,jpb_lane,5_global_place,4_pins,$(PNR)/global_place.tcl $(PNR)/scan_stitch.py,$(SDC_jpb_lane) $(DONT_USE)))
$(eval $(call stage,jpb_lane,6_resize,5_global_place,$(PNR)/resize.tcl,$(SDC_jpb_lane) $(DONT_USE)))
$(eval $(call stage,jpb_lane,7_detail_place,6_resize,$(PNR)/detail_place.tcl,$(SDC_jpb_lane) $(DONT_USE) $(REPORT_SCRIPTS)))

$(eval $(call stage,jpb,1_scan,,$(PNR)/read_netlist.tcl $(PNR)/scan_swap.py,$(PNR_TOP_NETLIST) $(DONT_USE) $(LANE_VIEWS)))
$(eval $(call stage,jpb,2_floorplan,1_scan,$(PNR)/floorplan.py $(PNR)/taps.tcl))
$(eval $(call stage,jpb,3_pdn,2_floorplan,$(PNR)/pdn_top.tcl))
$(eval $(call stage,jpb,4_pins,3_pdn,$(PNR)/pins.py))
$(eval $(call stage,jpb,5_global_place,4_pins,$(PNR)/global_place.tcl $(PNR)/scan_stitch.py,$(SDC_jpb) $(DONT_USE)))
$(eval $(call stage,jpb,6_resize,5_global_place,$(PNR)/repeaters.tcl $(PNR)/resize.tcl,$(SDC_jpb) $(DONT_USE)))
$(eval $(call stage,jpb,7_detail_place,6_resize,$(PNR)/detail_place.tcl,$(SDC_jpb) $(DONT_USE) $(REPORT_SCRIPTS)))

# ---------------------------------------------------------------- tree and routing
ROUTE_SCRIPTS := $(PNR)/cts.tcl $(PNR)/clock_repair.tcl $(PNR)/shift_hold.tcl
# the top's routing ends with delay cells for hold (route_hold.tcl)
ROUTE_SCRIPT_jpb_lane := $(PNR)/detail_route.tcl
ROUTE_SCRIPT_jpb      := $(PNR)/route_hold.tcl
define routed
$(eval $(call stage,$(1),8_cts,7_detail_place,$(ROUTE_SCRIPTS),$(SDC_$(1)) $(subst func,shift,$(SDC_$(1))) $(DONT_USE)))
$(eval $(call stage,$(1),9_global_route,8_cts,$(PNR)/global_route.tcl,$(SDC_$(1)) $(DONT_USE)))
$(eval $(call stage,$(1),10_detail_route,9_global_route,$(ROUTE_SCRIPT_$(1)),$(PNR)/flat_offset.tcl))
$(eval $(call stage,$(1),11_eco,10_detail_route,$(PNR)/eco.tcl $(PNR)/eco_apply.py,$(SDC_$(1)) $(DONT_USE) $(PNR)/flat_offset.tcl))
$(eval $(call stage,$(1),final,11_eco,$(PNR)/finish.tcl,$(SDC_$(1)) $(PNR)/picture.tcl $(PNR)/picture.py))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.odb $(PNR)/gds.sh $(PNR)/gds.py $(2)
	$(PNR)/gds.sh $(1) $(2)
endef

$(eval $(call routed,jpb_lane,))
$(eval $(call routed,jpb,$(LANE_DIR)/final.gds))

# ---------------------------------------------------------------- views
# One corner a session: with both loaded, the fast view would get the slow
# clock-to-output. write_timing_model's boundary arcs are then replaced by
# tables with the derates and the slews (view_tables.tcl); the three
# corners run side by side.
# The clock-to-output tables of the lane keep release 1.0's measurement,
# since the top of release 1.0 was built and signed off on those views;
# the tops' tables read the parasitics again at every load point and index
# each table by load plus pin capacitance (view_tables.tcl and .py).
VIEW_LOAD_METHOD_jpb_lane := release-1.0
VIEW_LOAD_METHOD_jpb      := fresh

define view_corner
THREADS=4 CORNER=$(2) EXPECT=$(BUILD)/$(1)/$(1)_$(3).model.lib SDC_FILE=$(SDC_$(1)) \
	  $(PNR)/run.sh $(1) views_$(3) final $(PNR)/abstract.tcl && \
	VIEW_LOAD_METHOD=$(VIEW_LOAD_METHOD_$(1)) THREADS=4 CORNER=$(2) EXPECT=$(BUILD)/$(1)/$(1)_$(3).tables SDC_FILE=$(SDC_$(1)) \
	  $(PNR)/run.sh $(1) tables_$(3) final $(PNR)/view_tables.tcl && \
	VIEW_LOAD_METHOD=$(VIEW_LOAD_METHOD_$(1)) PYTHONPATH=$(PNR) $(PYTHON) $(PNR)/view_tables.py $(BUILD)/$(1)/$(1)_$(3).model.lib $(BUILD)/$(1)/$(1)_$(3).tables $(BUILD)/$(1)/$(1)_$(3).lib \
	  flow/$(1)/config.mk $(if $(filter fast,$(3)),early,late)
endef

define views
$(BUILD)/$(1)/stamps/abstract: $(SDC_$(1)) FORCE
	@$(PYTHON) $(PNR)/stamp.py $$@ $$(PNR_COMMON) flow/$(1)/config.mk $(PNR)/abstract.tcl $(PNR)/view_tables.tcl $(PNR)/view_tables.py $(SDC_$(1))

$(BUILD)/$(1)/$(1).lef $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_fast.lib $(BUILD)/$(1)/$(1)_typ.lib $(BUILD)/$(1)/$(1)_fast.clock $(BUILD)/$(1)/$(1)_slow.clock &: $(BUILD)/$(1)/stamps/abstract $(BUILD)/$(1)/final.odb
	rm -f $(BUILD)/$(1)/$(1)_slow.lib $(BUILD)/$(1)/$(1)_fast.lib $(BUILD)/$(1)/$(1)_typ.lib $(BUILD)/$(1)/$(1)_*.clock
	mkdir -p $(BUILD)/$(1)/logs
	( $(call view_corner,$(1),SLOW,slow) ) > $(BUILD)/$(1)/logs/views_slow.out 2>&1 & \
	( $(call view_corner,$(1),FAST,fast) ) > $(BUILD)/$(1)/logs/views_fast.out 2>&1 & \
	( $(call view_corner,$(1),TYP,typ) ) > $(BUILD)/$(1)/logs/views_typ.out 2>&1 & \
	failed=0; for job in 1 2 3; do wait -n || failed=1; done; \
	cat $(BUILD)/$(1)/logs/views_slow.out $(BUILD)/$(1)/logs/views_fast.out $(BUILD)/$(1)/logs/views_typ.out; \
	exit $$$$failed
endef

$(eval $(call views,jpb_lane))
$(eval $(call views,jpb))
TOP_VIEWS := $(TOP_DIR)/jpb.lef $(TOP_DIR)/jpb_slow.lib $(TOP_DIR)/jpb_fast.lib $(TOP_DIR)/jpb_typ.lib $(TOP_DIR)/jpb_fast.clock

# ---------------------------------------------------------------- targets
place-lane: $(LANE_DIR)/7_detail_place.odb
abstract-lane: $(LANE_VIEWS)
place-top: $(TOP_DIR)/7_detail_place.odb
route-lane: $(LANE_DIR)/final.gds
route-top: $(TOP_DIR)/final.gds

# ---------------------------------------------------------------- checks
CHECK_FLOORPLAN := openroad -python -exit flow/check_floorplan.py
FAULT_DIR       := $(BUILD)/pnr/fault

# CI takes the lane through global placement. The stage fails on an
# unconstrained endpoint, an unmatched constraint, an illegal macro or an
# open supply pin; the floorplan check then reads its database.
ci-place: $(LANE_DIR)/5_global_place.odb
	$(CHECK_FLOORPLAN) jpb_lane $(LANE_DIR)/5_global_place.odb

check-floorplan: $(LANE_DIR)/7_detail_place.odb $(TOP_DIR)/7_detail_place.odb
	$(CHECK_FLOORPLAN) jpb_lane $(LANE_DIR)/7_detail_place.odb
	$(CHECK_FLOORPLAN) jpb $(TOP_DIR)/7_detail_place.odb

# The check must fail on a turned node bank and on settings that route the
# lane above its layer limit.
check-floorplan-fault: $(LANE_DIR)/5_global_place.odb
	mkdir -p $(FAULT_DIR)
	openroad -python -exit $(PNR)/break_floorplan.py $< $(FAULT_DIR)/turned_bank.odb > $(FAULT_DIR)/break.log
	! $(CHECK_FLOORPLAN) jpb_lane $(FAULT_DIR)/turned_bank.odb > $(FAULT_DIR)/turned_bank.log
	grep -q 'addr_in is not on the edge facing the walker column' $(FAULT_DIR)/turned_bank.log
	sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER  = M7/' flow/jpb_lane/config.mk > $(FAULT_DIR)/layer.mk
	! $(CHECK_FLOORPLAN) jpb_lane $< $(FAULT_DIR)/layer.mk > $(FAULT_DIR)/layer.log
	grep -q 'settings route signals to M7, the limit is M6' $(FAULT_DIR)/layer.log
	@echo "check-floorplan-fault: the check failed on both broken inputs, as expected"

# The same check on the routed databases must stop an M2 wire in the top's
# keep-out and a scan enable fed from another port through 40 buffers, and
# pass a scan enable behind 40 buffers from scan_en.
check-floorplan-final-fault: $(LANE_DIR)/final.odb $(TOP_DIR)/final.odb
	mkdir -p $(FAULT_DIR)
	openroad -python -exit $(PNR)/break_final.py keepout $(TOP_DIR)/final.odb $(FAULT_DIR)/keepout.odb > $(FAULT_DIR)/break_keepout.log
	! $(CHECK_FLOORPLAN) jpb $(FAULT_DIR)/keepout.odb > $(FAULT_DIR)/keepout.log
	grep -q 'below M5 in the keep-out' $(FAULT_DIR)/keepout.log
	openroad -python -exit $(PNR)/break_final.py deep $(LANE_DIR)/final.odb $(FAULT_DIR)/deep.odb scan_en > $(FAULT_DIR)/break_deep.log
	$(CHECK_FLOORPLAN) jpb_lane $(FAULT_DIR)/deep.odb > $(FAULT_DIR)/deep.log
	openroad -python -exit $(PNR)/break_final.py deep $(LANE_DIR)/final.odb $(FAULT_DIR)/deep_wrong.odb res_ready > $(FAULT_DIR)/break_deep_wrong.log
	! $(CHECK_FLOORPLAN) jpb_lane $(FAULT_DIR)/deep_wrong.odb > $(FAULT_DIR)/deep_wrong.log
	grep -q 'scan flops whose SE is not driven from scan_en' $(FAULT_DIR)/deep_wrong.log
	@echo "check-floorplan-final-fault: the check failed on the wire in the keep-out and the foreign enable, and passed the deep one, as expected"

# Each check of the placement stages must stop a broken lane: an open data
# input, overlapping macros, an unconnected supply pin, a constraint on a
# cell that does not exist, and a scan swap told to expect a synchroniser
# that the lane does not have.
PLACE_FAULTS := endpoint macro supply constraint

check-place-fault: $(LANE_DIR)/5_global_place.odb $(PNR_LANE_NETLIST)
	mkdir -p $(FAULT_DIR)
	cp $(LANE_SDC) $(FAULT_DIR)/unmatched.sdc
	echo 'set_false_path -to [get_pins no_such_register/D]' >> $(FAULT_DIR)/unmatched.sdc
	for fault in $(PLACE_FAULTS); do \
	  sdc=$(LANE_SDC); [ $$fault = constraint ] && sdc=$(FAULT_DIR)/unmatched.sdc; \
	  if FAULT=$$fault EXPECT=$(FAULT_DIR)/never SDC_FILE=$$sdc \
	    $(PNR)/run.sh jpb_lane fault_$$fault 5_global_place $(PNR)/place_fault.tcl > $(FAULT_DIR)/$$fault.log 2>&1; \
	  then echo "check-place-fault: $$fault passed"; exit 1; fi; \
	done
	grep -qE 'unconstrained endpoints?: .*/D$$' $(BUILD)/jpb_lane/logs/fault_endpoint.log
	grep -q 'overlap' $(BUILD)/jpb_lane/logs/fault_macro.log
	grep -q 'has no supply net' $(BUILD)/jpb_lane/logs/fault_supply.log
	grep -q 'no_such_register' $(FAULT_DIR)/constraint.log
	sed 's/^export SCAN_KEPT_FLOPS .*/export SCAN_KEPT_FLOPS    = 1/' flow/jpb_lane/config.mk > $(FAULT_DIR)/kept.mk
	! SETTINGS_FILE=$(FAULT_DIR)/kept.mk NETLIST=$(PNR_LANE_NETLIST) EXPECT=$(FAULT_DIR)/never \
	  $(PNR)/run.sh jpb_lane fault_scan "" $(PNR)/read_netlist.tcl $(PNR)/scan_swap.py > $(FAULT_DIR)/scan.log 2>&1
	grep -q '0 synchroniser first stages found, 1 expected' $(FAULT_DIR)/scan.log
	@echo "check-place-fault: every stage check failed on its broken input, as expected"

# ---------------------------------------------------------------- analysis
# Runs one script of analysis on a stage's database with the level's
# settings, e.g. make pnr-script LEVEL=jpb_lane FROM=8_cts SCRIPT=x.tcl
pnr-script:
	EXPECT=$(BUILD)/$(LEVEL)/logs/script.never SDC_FILE=$(SDC_$(LEVEL)) $(PNR)/run.sh $(LEVEL) script $(FROM) $(SCRIPT)

# ---------------------------------------------------------------- power sources
# The bump feed points for sign-off's IR analysis follow the top's grid.
power-sources: $(TOP_DIR)/3_pdn.odb
	openroad -python -exit flow/power_sources.py $< signoff/jpb.sources.toml

# Runs one stage by hand, outside the stamps, for trials.
pnr-stage:
	NETLIST=$(NETLIST_$(LEVEL)) SDC_FILE=$(SDC_$(LEVEL)) $(PNR)/run.sh $(LEVEL) $(STAGE) "$(FROM)" $(SCRIPTS)

# The ECO step must refuse a swap that changes a cell's pins (a hold buffer
# of lane-route-3 into a BUFx4 of the same footprint).
check-eco-fault: $(LANE_DIR)/11_eco.odb
	mkdir -p $(BUILD)/eco_fault
	cp tests/cases/eco_pin_change.txt $(BUILD)/eco_fault/eco_swaps.txt
	! SETTINGS=flow/jpb_lane/config.mk REPORTS=$(BUILD)/eco_fault PREVIOUS_ODB=$< STAGE_ODB=$(BUILD)/eco_fault/eco.odb \
	  PYTHONPATH=flow/pnr openroad -python -exit flow/pnr/eco_apply.py > $(BUILD)/eco_fault/eco.log 2>&1
	grep -q 'would change pins' $(BUILD)/eco_fault/eco.log
	@echo "check-eco-fault: the ECO step refused the pin change, as expected"
