name,figure,value
swp_quad,bench_bist_end_ns,223085
swp_quad,bench_bist_start_ns,79725
swp_quad,bench_cycles,58322
swp_quad,bench_line_rate_pct,100
swp_quad,cell_area_um2,767544
swp_quad,core_area_um2,1.46815e+06
swp_quad,die_area_um2,1.48526e+06
swp_quad,excepted_endpoints,32148
swp_quad,exceptions,5
swp_quad,hold_slack_ns,0.03939
swp_quad,max_delays_ns,8
swp_quad,period_ns,8
swp_quad,power_mw,37.5715
swp_quad,setup_slack_ns,0.462307
swp_quad,synth_cells,27608
swp_quad,timed_endpoints,107792
swp_quad,wire_length_um,2.43244e+06
swp_top,bench_bist_end_ns,223085
swp_top,bench_bist_start_ns,79725
swp_top,bench_cycles,58322
swp_top,bench_line_rate_pct,100
swp_top,cell_area_um2,1.18895e+06
swp_top,core_area_um2,1.16185e+07
swp_top,die_area_um2,1.193e+07
swp_top,excepted_endpoints,39787
swp_top,exceptions,15
swp_top,hold_slack_ns,0.041796
swp_top,max_delays_ns,8
swp_top,period_ns,8
swp_top,power_mw,283.875
swp_top,setup_slack_ns,0.277039
swp_top,synth_cells,45059
swp_top,timed_endpoints,136613
swp_top,wire_length_um,9.46566e+06
