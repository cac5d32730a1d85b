# ============================================================================
# jpb.func.sdc : top level, functional mode
# ============================================================================

# ---------------------------------------------------------------- clocks
create_clock -name core_clk -period 1250  [get_ports core_clk]
create_clock -name cfg_clk  -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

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

# The reorder-buffer macros have a typical view only, so they carry 10%.
# Their setup and hold both grow by 10%, which takes an early factor above 1.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_check [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------- core_clk ports
set core [at_mean_arrival core_clk]

# probe stream, west edge
set_input_delay  {*}$core -max 560 [get_ports {s_probe_tvalid s_probe_tdata* s_probe_tuser*}]
set_input_delay  {*}$core -min 0   [get_ports {s_probe_tvalid s_probe_tdata* s_probe_tuser*}]
set_output_delay {*}$core -max 690 [get_ports s_probe_tready]
set_output_delay {*}$core -min 0   [get_ports s_probe_tready]

# result stream, east edge
set_input_delay  {*}$core -max 560 [get_ports m_result_tready]
set_input_delay  {*}$core -min 0   [get_ports m_result_tready]
set_output_delay {*}$core -max 690 [get_ports {m_result_tvalid m_result_tdata*}]
set_output_delay {*}$core -min 0   [get_ports {m_result_tvalid m_result_tdata*}]

# scan chains 0 to 30, south edge
set core_scan_in  [get_ports {scan_in[*]}  -filter "name != scan_in[31]"]
set core_scan_out [get_ports {scan_out[*]} -filter "name != scan_out[31]"]
# With scan_en at 0 a scan input reaches only scan-mux inputs that are not
# selected, and the tester holds it through capture. It keeps a budget of
# 250 ps, so that its wires to the lanes stay timed at speed, and is timed
# at its full 5 ns in shift.
set_input_delay  {*}$core -max 250 $core_scan_in
set_input_delay  {*}$core -min 0   $core_scan_in
set_output_delay {*}$core -max 690 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ---------------------------------------------------------------- cfg_clk ports
set cfg [at_mean_arrival cfg_clk]

# register port, south edge
set_input_delay  {*}$cfg -max 5000 [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_input_delay  {*}$cfg -min 0    [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set_output_delay {*}$cfg -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$cfg -min 0    [get_ports {reg_ack reg_rdata*}]

# scan chain 31
set_input_delay  {*}$cfg -max 5000 [get_ports {scan_in[31]}]
set_input_delay  {*}$cfg -min 0    [get_ports {scan_in[31]}]
set_output_delay {*}$cfg -max 5000 [get_ports {scan_out[31]}]
set_output_delay {*}$cfg -min 0    [get_ports {scan_out[31]}]

# ---------------------------------------------------------------- resets
# Both reset pins are asynchronous and enter two-flop synchronisers in both
# domains. They are bounded to one core_clk period from the pin.
set_max_delay 1250 -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
# No hold check, as the synchronisers settle whatever arrives near an edge.
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
# A zero input delay gives each pin a launch clock, so the bound above
# applies and the flow's check_setup sees no unconstrained first stage.
set_input_delay 0 -clock [get_clocks core_clk] [get_ports core_rst_n]
set_input_delay 0 -clock [get_clocks cfg_clk]  [get_ports cfg_rst_n]

# ---------------------------------------------------------------- crossings
# The register port crosses between the asynchronous cfg_clk and core_clk by
# a toggle handshake, and its data is held until the far side has taken it.
set to_core [get_cells {u_reg_core.u_request_sync.stage1 u_reg_core.ctl_* u_reg_core.snapshot*}]
set to_cfg  [get_cells {u_reg_cfg.u_ack_sync.stage1 u_reg_cfg.reg_rdata*}]

# Toggle and held data bounded to one core_clk period, without clock latency.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks cfg_clk] -to $to_core
# No hold check, as the synchronised toggle selects the data cycles later.
set_false_path -hold -from [get_clocks cfg_clk] -to $to_core

# Toggle and snapshot bounded to one core_clk period, without clock latency.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks core_clk] -to $to_cfg
# No hold check, as the synchronised toggle selects the data cycles later.
set_false_path -hold -from [get_clocks core_clk] -to $to_cfg
