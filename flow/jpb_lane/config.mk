# ============================================================================
# config.mk : lane partition flow settings
# ============================================================================

export DESIGN_NAME        = jpb_lane
export LEVEL_KIND         = partition

# ------------------------------------------------------------ inputs
export NETLIST           ?= $(BUILD)/jpb_lane/synth.v
export MACRO_LEFS         = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_128x64.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export MACRO_SLOW_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export MACRO_FAST_LIBS    = $(MACRO_SLOW_LIBS)
export MACRO_TYP_LIBS     = $(MACRO_SLOW_LIBS)

# ------------------------------------------------------------ scan swap
export SCAN_ENABLE_PORT   = scan_en
export ASYNC_RESET_PORTS  =
export SCAN_KEPT_FLOPS    = 0
export SCAN_KEPT_NAMES    =
export SCAN_INVERTER      = INVx2_ASAP7_75t_R
export SCAN_CHAINS        = core_clk:0-5
export SCAN_CHAIN_MAX     = 600

# ------------------------------------------------------------ floorplan
export PLACE_SITE         = asap7sc7p5t
export CORE_UTILIZATION   = 52
export CORE_ASPECT_RATIO  = 1.2
# Core fixed from the first synthesis: 1,490.7 um2 of cells (scan flops
# included) and 3,521.2 um2 of macros at 52% and 1.2:1. Left empty, the
# floorplan derives it again from the netlist.
export CORE_WIDTH        ?= 107.568
export CORE_HEIGHT       ?= 89.640
export CORE_MARGIN        = 0.432 0.54
export WALKER_COLUMN      = 30.0
export MACRO_HALO         = 2.0
# between the directory and the probe-queue SRAM, eight rows
export SRAM_GAP           = 2.16
export TAP_CELL           = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE       = 25

# ------------------------------------------------------------ pins
export PIN_LAYER          = M5
export PIN_ORDER          = dsp_* ctl_* sts_* core_rst_n scan_* stl_* res_*
export PIN_CLOCK          = core_clk

# ------------------------------------------------------------ power grid
export POWER_PIN_LAYER    = M6

# ------------------------------------------------------------ placement
export PORT_BUFFER        = BUFx2_ASAP7_75t_R
export PLACE_DENSITY      = 0.62
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6
export CLOCK_LATENCY      = 300
export PICTURE            = runs/jpb_lane_place.png
export LOOP_MACRO         = fakeram_256x64

# ------------------------------------------------------------ clock tree
export SRAM_MASTERS       = fakeram*
export SRAM_CLOCK_BUFFER  = BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER    = BUFx12_ASAP7_75t_L
export CTS_BUFFERS        = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE   = 10
export CTS_CLUSTER_DIAMETER = 20
export CTS_MACRO_CLUSTER_SIZE = 4
export CTS_MACRO_CLUSTER_DIAMETER = 50
export HOLD_MARGIN        = 15
# Leaves are split by span only (see cts.tcl). A trial with leaves of 8
# registers within 16 um ended global route at -181 ps of setup, against
# +6.8 ps without. In lane-route-3 the leaves over 50 um of width plus
# height (up to 72 um, 9 to 15 registers) held the clock pins over 60 ps of
# slew at TT (63.9 ps at u_slot.older[0]/CLK); no leaf has 24 registers.
export CTS_LEAF_SINKS     = 24
export CTS_LEAF_SPAN      = 50
export CTS_PARENT_SINKS   = 12
# Registers and leaf buffers further apart than this are brought together
# after the tree (cts.tcl, far sinks).
export CTS_LEAF_REACH     = 40
export CTS_REACH_SINKS    = 24

# ------------------------------------------------------------ routing
export MIN_CLOCK_LAYER    = M4
export ROUTE_ADJUSTMENT   = 0.25
export ROUTE_ITERATIONS   = 64
export ROUTE_REPAIR_DESIGN = 1

# ------------------------------------------------------------ finish
# Each threshold flavour needs fill of its own implant.
export FILL_CELLS         = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R \
                            FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
                            FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
export GDS_ALLOW_EMPTY    = fake.*
export ROUTED_PICTURE     = runs/jpb_lane_route.png

# ------------------------------------------------------------ views
# added to the boundary checks of the Liberty views (view_tables.py): the
# largest residual against flat timing in top-route-7 was 2.3 ps
export VIEW_MARGIN        = 3
