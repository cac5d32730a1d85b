# ============================================================================
# jpb_lane.func.sdc : lane partition, functional mode
# ============================================================================

# ---------------------------------------------------------------- clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ---------------------------------------------------------------- mode
# Functional mode: the scan muxes select D.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
# Their setup and hold both grow by 10%, which takes an early factor above 1.
foreach macro {fakeram7_128x64 fakeram7_256x32 fakeram_256x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_check [get_lib_cells */$macro]
}

# ---------------------------------------------------------------- ports
# Every lane port is a flop, and the lane owns at most a quarter of the
# period on its side of that flop (312.5 ps). The top owns the rest less the
# setup uncertainty, so each port delay is 0.75 x 1250 - 40 = 897.5 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set port_delay 897.5

set inputs [get_ports {core_rst_n dsp_valid dsp_kind* dsp_id* dsp_data* stl_in_* stl_grant* res_ready ctl_* scan_in*}]
set_input_delay  {*}$core -max $port_delay $inputs
set_input_delay  {*}$core -min 0           $inputs

set outputs [all_outputs]
set_output_delay {*}$core -max $port_delay $outputs
set_output_delay {*}$core -min 0           $outputs
