# ============================================================================
# handoff_unmatched.sdc : lane hand-off SDC naming a port that does not exist
# ============================================================================
# Written by flow/handoff/handoff_sdc.tcl for lane-route-5 (func, SS), then
# a load put on the port sts_levels, which the lane does not have. The
# hand-off check must see the unmatched object and fail.

# ---------------------------------------------------------------- clock
create_clock -name core_clk -period 1250 [get_ports core_clk]
set_clock_uncertainty -setup 40 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ---------------------------------------------------------------- mode
# Functional mode: the scan muxes select D.
set_case_analysis 0 [get_ports scan_en]

# ---------------------------------------------------------------- drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 4 [get_ports sts_levels]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they carry 10% instead of 5%.
# Their setup and hold both grow by 10%, which takes an early factor above 1.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_128x64]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram7_256x32]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# ---------------------------------------------------------------- ports
# Every lane port is a flop, and the lane owns at most a quarter of the
# period on its side of that flop (312.5 ps). The top owns the rest less the
# setup uncertainty, so each port delay is 0.75 x 1250 - 40 = 897.5 ps.
# Port delays count from the core_clk arrival at
# g_walker[0].u_walker.older_row[3]/CLK, the register nearest the mean
# core_clk arrival at SS (early 210.8 ps, late 244.3 ps). A tool without
# -reference_pin can add the late figure to each -max input delay and
# subtract it from each -max output delay, and likewise the early figure for
# the -min delays.

set_input_delay -clock core_clk -reference_pin [get_pins {g_walker[0].u_walker.older_row[3]/CLK}] -max 897.5 [get_ports {core_rst_n dsp_valid dsp_kind* dsp_id* dsp_data* stl_in_* stl_grant* res_ready ctl_* scan_in*}]
set_input_delay -clock core_clk -reference_pin [get_pins {g_walker[0].u_walker.older_row[3]/CLK}] -min 0 [get_ports {core_rst_n dsp_valid dsp_kind* dsp_id* dsp_data* stl_in_* stl_grant* res_ready ctl_* scan_in*}]

set_output_delay -clock core_clk -reference_pin [get_pins {g_walker[0].u_walker.older_row[3]/CLK}] -max 897.5 [all_outputs]
set_output_delay -clock core_clk -reference_pin [get_pins {g_walker[0].u_walker.older_row[3]/CLK}] -min 0 [all_outputs]

# ---------------------------------------------------------------- routed clocks
set_propagated_clock [all_clocks]
