# ============================================================================
# read_netlist.tcl : synthesis netlist into a database
# ============================================================================

source flow/pnr/load.tcl
read_libraries
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
write_stage $::env(STAGE_ODB)
