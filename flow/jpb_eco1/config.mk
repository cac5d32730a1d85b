# ============================================================================
# config.mk : ECO 1 settings, read after the top's own
# ============================================================================

# ------------------------------------------------------------ edit
# cells of the counter clear (flow/eco1/edit.py)
export ECO_AND            = AND2x2_ASAP7_75t_R
export ECO_OR             = OR2x2_ASAP7_75t_R
export ECO_BUFFER         = BUFx4_ASAP7_75t_R
export ECO_ROOT           = OR2x4_ASAP7_75t_R
export ECO_FANOUT         = 16
export ECO_FLOP           = SDFHx1_ASAP7_75t_L
export ECO_SCAN_CANDIDATES = u_reg_cfg\..*

# ------------------------------------------------------------ finish
export ROUTED_PICTURE     = runs/jpb_eco1_route.png

# ------------------------------------------------------------ routing
# The touched nets route in the first iteration of the one-buffer trial;
# the later ones only revisit the markers that the router reads at its tile
# edges on the release's untouched wires.
export ECO_ROUTE_ITERATIONS = 1
# region: the touched nets and those of every cell within the margin of a
# new cell are routed again; all: every signal net, from its kept guides
export ECO_ROUTE_METHOD   = all
export ECO_ROUTE_MARGIN   = 3.0
