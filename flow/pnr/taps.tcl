# ============================================================================
# taps.tcl : routing tracks and well taps
# ============================================================================

source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB)

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Rows are cut around every macro by its halo; the tap cell also serves as
# the end cap, so every row piece, however short, gets a tap at each end.
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

write_stage $::env(STAGE_ODB)
