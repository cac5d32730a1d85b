# ============================================================================
# config.mk : top-level flow settings
# ============================================================================

export DESIGN_NAME        = jpb
export LEVEL_KIND         = top

# ------------------------------------------------------------ inputs
export MACRO_LEFS         = $(BUILD)/jpb_lane/jpb_lane.lef \
                            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_SLOW_LIBS    = $(BUILD)/jpb_lane/jpb_lane_slow.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export MACRO_FAST_LIBS    = $(BUILD)/jpb_lane/jpb_lane_fast.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export MACRO_TYP_LIBS     = $(BUILD)/jpb_lane/jpb_lane_typ.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
# the lane's register count and mean clock latency at FF (route_hold.tcl)
export LANE_CLOCK_FILE    = $(BUILD)/jpb_lane/jpb_lane_fast.clock
# and at SS (eco.tcl, output port swaps)
export LANE_SLOW_CLOCK_FILE = $(BUILD)/jpb_lane/jpb_lane_slow.clock

# ------------------------------------------------------------ scan swap
export SCAN_ENABLE_PORT   = scan_en
export ASYNC_RESET_PORTS  = core_rst_n cfg_rst_n
export SCAN_KEPT_FLOPS    = 6
export SCAN_KEPT_NAMES    = *_sync.stage1
export SCAN_INVERTER      = INVx2_ASAP7_75t_R
export SCAN_CHAINS        = core_clk:24-30 cfg_clk:31
export SCAN_CHAIN_MAX     = 600
# each chain starts and ends on the flops nearest its ports (scan_stitch.py):
# top-route-5 missed output setup on scan_out[30] by 3.3 ps from a chain end
# in the east band, across the die from the scan ports
export SCAN_ENDS_AT_PORTS = 1

# ------------------------------------------------------------ floorplan
export PLACE_SITE         = asap7sc7p5t
export CORE_MARGIN        = 0.432 0.54
export WEST_BAND          = 20.0
export LANE_CHANNEL       = 10.0
export SPINE              = 30.0
export KEEP_OUT_MARGIN    = 2.0
export LANE_SLOTS         = u_lane0:NW u_lane1:NE u_lane2:SW u_lane3:SE
export ROB_CHANNEL        = 30.0
export WEST_BAND_GROUP    = u_ingress.* u_dispatch.*
export MACRO_HALO         = 2.0
export TAP_CELL           = TAPCELL_ASAP7_75t_R
export TAP_DISTANCE       = 25

# ------------------------------------------------------------ pins
export PIN_LAYER          = M5
export PIN_LAYER_SIDE     = M4
export PINS_WEST          = s_probe_*
export PINS_EAST          = m_result_*
export PINS_SOUTH_CHANNEL = core_clk core_rst_n
export PINS_SOUTH_EAST    = cfg_clk cfg_rst_n reg_*
export PINS_SOUTH_WEST    = scan_*
export PIN_SPINE_REACH    = 20.0

# ------------------------------------------------------------ placement
export PORT_BUFFER        = BUFx2_ASAP7_75t_R
# a repeater at least every 45 um before the repair (see repeaters.tcl)
export MAX_WIRE_LENGTH    = 45
export REPEATER_MARGIN    = 25
# the two buffers that lead a wire round a lane through the spine
export DETOUR_BUFFER      = BUFx4_ASAP7_75t_R
export DETOUR_STEP        = 90
export PLACE_DENSITY      = 0.62
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export CLOCK_LATENCY      = 300
export PICTURE            = runs/jpb_place.png
export LOOP_MACRO         =

# ------------------------------------------------------------ clock tree
export SRAM_MASTERS       = fakeregfile*
export SRAM_CLOCK_BUFFER  = BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER    = BUFx12_ASAP7_75t_L
export CTS_BUFFERS        = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE   = 10
export CTS_CLUSTER_DIAMETER = 20
export CTS_MACRO_CLUSTER_SIZE = 4
export CTS_MACRO_CLUSTER_DIAMETER = 30
export HOLD_MARGIN        = 15
# hold repair held to setup (load.tcl, hold_repair_args)
export HOLD_ALLOW_SETUP   = 0
# leaves split after the tree (see cts.tcl)
export CTS_LEAF_SINKS     = 8
export CTS_LEAF_SPAN      = 16
export CTS_PARENT_SINKS   = 12
# Registers and leaf buffers further apart than this are brought together
# after the tree (cts.tcl, far sinks).
export CTS_LEAF_REACH     = 40
export CTS_REACH_SINKS    = 12
# a leaf still spread over more than the reach is split, not moved (cts.tcl)
export CTS_SPREAD_SPLIT   = 1
# far loads of a tree net on a repeater (cts.tcl)
export CTS_TREE_SLEW      = 200
export CTS_TREE_REACH     = 100
# A register on a port path more than this from its clock's mean arrival
# (placement parasitics) gets a leaf of its own on the tree net that suits
# it best (clock_repair.tcl, port registers). Sign-off allows 62.5 ps on the
# routed layout; the placement estimate put u_egress.result_sent 108 ps off
# the mean where sign-off measured 93.8 ps (top-route-8).
export CLOCK_PORT_SKEW    = 40
# nets tried for each such register, the best ranked first (clock_repair.tcl)
export CLOCK_PORT_TRIES   = 4
# the ECO's hold target (eco.tcl): flat timing read hold 10.9 ps below the
# top's own figure in top-route-5
export ECO_HOLD_TARGET    = 15

# ------------------------------------------------------------ routing
export MIN_CLOCK_LAYER    = M4
export ROUTE_ADJUSTMENT   = 0.25
# In top-route-1 iterations 0 and 1 took 15 and 18 minutes and left 1,131
# violations; the router now runs up to 30 iterations.
export ROUTE_ITERATIONS   = 30
# The electrical repair on the first route's parasitics had not finished
# after 17 minutes at the top (single-threaded), so there the repeaters of
# the placement stage carry a slew and capacitance margin instead.
export ROUTE_REPAIR_DESIGN = 0
# A buffer over this load slew with global-route parasitics is sized up two
# steps (global_route.tcl). In top-route-9 the placement repeater wire4333
# read 358 ps here and 336 ps at sign-off, against 320 ps.
export ROUTE_SLEW_TARGET  = 290

# ------------------------------------------------------------ finish
# Each threshold flavour needs fill of its own implant.
export FILL_CELLS         = FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R \
                            FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L \
                            FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL
export GDS_ALLOW_EMPTY    = fake.*
export ROUTED_PICTURE     = runs/jpb_route.png

# ------------------------------------------------------------ views
# added to the boundary checks of the Liberty views (view_tables.py): the
# largest residual against flat timing in top-route-7 was 2.3 ps
export VIEW_MARGIN        = 3
