name,figure,value
nsb,bench_bist_cycles,9275
nsb,bench_latency_cycles,8
nsb,bench_refresh_cycles,20225
nsb,bench_solver_lanes,2
nsb,cell_area_um2,1.94741e+06
nsb,core_area_um2,5.5912e+06
nsb,die_area_um2,5.66539e+06
nsb,excepted_endpoints,9248
nsb,exceptions,20
nsb,hold_slack_ns,0.113735
nsb,max_delays_ns,17.692
nsb,period_ns,7.692
nsb,power_mw,179.587
nsb,refresh_lane_cycles,40450
nsb,setup_slack_ns,0.948979
nsb,synth_cells,101194
nsb,timed_endpoints,140655
nsb,wire_length_um,7.56783e+06
