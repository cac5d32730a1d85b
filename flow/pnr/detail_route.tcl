# ============================================================================
# detail_route.tcl : detailed route of the global guides
# ============================================================================

source flow/pnr/load.tcl
load_stage $::env(PREVIOUS_ODB)

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $::env(REPORTS)/detail_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

set violations [detailed_route_num_drvs]
puts "route: $violations violations after detailed route"
# Violations left here go on to sign-off's routing check, which fails on
# any of them.
write_stage $::env(STAGE_ODB)
