name,figure,value
jpb,bench_backlog_growth,0
jpb,bench_in_flight_peak,70
jpb,bench_mean_walk,4.4478
jpb,bench_probes_per_cycle,1
jpb,bench_result_rate,1
jpb,bench_steals,0
jpb,bench_stream_end_ns,127327
jpb,bench_stream_start_ns,1888.11
jpb,cell_area_um2,2784.55
jpb,core_area_um2,65363.5
jpb,die_area_um2,65881.6
jpb,excepted_endpoints,372
jpb,exceptions,14
jpb,hold_slack_ns,0.015006
jpb,max_delays_ns,1.25
jpb,period_ns,1.25
jpb,power_mw,166.28
jpb,setup_slack_ns,0.013884
jpb,synth_cells,12092
jpb,timed_endpoints,16642
jpb,wire_length_um,253619
jpb_eco1,bench_backlog_growth,0
jpb_eco1,bench_in_flight_peak,70
jpb_eco1,bench_mean_walk,4.4478
jpb_eco1,bench_probes_per_cycle,1
jpb_eco1,bench_result_rate,1
jpb_eco1,bench_steals,0
jpb_eco1,bench_stream_end_ns,127327
jpb_eco1,bench_stream_start_ns,1888.11
jpb_eco1,cell_area_um2,2804.73
jpb_eco1,core_area_um2,65363.5
jpb_eco1,die_area_um2,65881.6
jpb_eco1,excepted_endpoints,1076
jpb_eco1,exceptions,14
jpb_eco1,hold_slack_ns,0.01501
jpb_eco1,max_delays_ns,1.25
jpb_eco1,period_ns,1.25
jpb_eco1,power_mw,166.291
jpb_eco1,setup_slack_ns,0.008902
jpb_eco1,synth_cells,12103
jpb_eco1,timed_endpoints,16646
jpb_eco1,wire_length_um,257026
jpb_lane,bench_backlog_growth,0
jpb_lane,bench_in_flight_peak,70
jpb_lane,bench_mean_walk,4.4478
jpb_lane,bench_probes_per_cycle,1
jpb_lane,bench_result_rate,1
jpb_lane,bench_steals,0
jpb_lane,bench_stream_end_ns,127327
jpb_lane,bench_stream_start_ns,1888.11
jpb_lane,cell_area_um2,1862.94
jpb_lane,core_area_um2,9642.4
jpb_lane,die_area_um2,9836.95
jpb_lane,excepted_endpoints,0
jpb_lane,exceptions,2
jpb_lane,hold_slack_ns,0.006841
jpb_lane,period_ns,1.25
jpb_lane,power_mw,27.3512
jpb_lane,setup_slack_ns,0.010791
jpb_lane,synth_cells,10658
jpb_lane,timed_endpoints,10758
jpb_lane,wire_length_um,101703
