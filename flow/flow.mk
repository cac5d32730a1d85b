# ============================================================================
# flow.mk : synthesis, floorplan and placement stages
# ============================================================================

# Routing and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are
# not built yet, so the default target stops at the placed databases.
handoff: place-top abstract-lane cells-record

include flow/synth.mk
include flow/pnr.mk
