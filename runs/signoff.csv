name,figure,value
jpb_lane,bench_backlog_growth,0
jpb_lane,bench_in_flight_peak,70
jpb_lane,bench_mean_walk,4.4478
jpb_lane,bench_probes_per_cycle,1
jpb_lane,bench_result_rate,1
jpb_lane,bench_steals,0
jpb_lane,bench_stream_end_ns,127327
jpb_lane,bench_stream_start_ns,1888.11
jpb_lane,cell_area_um2,1854.18
jpb_lane,core_area_um2,9642.4
jpb_lane,die_area_um2,9836.95
jpb_lane,excepted_endpoints,0
jpb_lane,exceptions,2
jpb_lane,hold_slack_ns,0.008785
jpb_lane,period_ns,1.25
jpb_lane,setup_slack_ns,0.022031
jpb_lane,synth_cells,10723
jpb_lane,timed_endpoints,10758
jpb_lane,wire_length_um,103045
