# ============================================================================
# config.mk : top-level flow settings
# ============================================================================

export DESIGN_NAME        = jpb
export LEVEL_KIND         = top

# ------------------------------------------------------------ inputs
# The lane's views are estimates from its placed database (not routed).
export MACRO_LEFS         = $(BUILD)/jpb_lane/jpb_lane.lef \
                            $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export MACRO_SLOW_LIBS    = $(BUILD)/jpb_lane/jpb_lane_slow.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export MACRO_FAST_LIBS    = $(BUILD)/jpb_lane/jpb_lane_fast.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# ------------------------------------------------------------ scan swap
export SCAN_ENABLE_PORT   = scan_en
export ASYNC_RESET_PORTS  = core_rst_n cfg_rst_n
export SCAN_KEPT_FLOPS    = 4
export SCAN_INVERTER      = INVx2_ASAP7_75t_R
export SCAN_CHAINS        = core_clk:24-30 cfg_clk:31
export SCAN_CHAIN_MAX     = 600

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
export PLACE_DENSITY      = 0.62
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M7
export CLOCK_LATENCY      = 300
export PICTURE            = runs/jpb_place.png
export LOOP_MACRO         =
