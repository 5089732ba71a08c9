name,figure,value
swp_quad,bench_bist_end_ns,205661
swp_quad,bench_bist_start_ns,62301
swp_quad,bench_cycles,55142
swp_quad,bench_line_rate_pct,100
swp_quad,cell_area_um2,772824
swp_quad,core_area_um2,1.40418e+06
swp_quad,die_area_um2,1.41851e+06
swp_quad,excepted_endpoints,32148
swp_quad,exceptions,5
swp_quad,hold_slack_ns,0.058686
swp_quad,max_delays_ns,8
swp_quad,period_ns,8
swp_quad,power_mw,37.3757
swp_quad,setup_slack_ns,0.446319
swp_quad,synth_cells,27478
swp_quad,timed_endpoints,107792
swp_quad,wire_length_um,2.30109e+06
swp_top,bench_bist_end_ns,205661
swp_top,bench_bist_start_ns,62301
swp_top,bench_cycles,55142
swp_top,bench_line_rate_pct,100
swp_top,cell_area_um2,1.16671e+06
swp_top,core_area_um2,1.12464e+07
swp_top,die_area_um2,1.15509e+07
swp_top,excepted_endpoints,39961
swp_top,exceptions,15
swp_top,hold_slack_ns,0.057119
swp_top,max_delays_ns,8
swp_top,period_ns,8
swp_top,power_mw,281.032
swp_top,setup_slack_ns,0.259632
swp_top,synth_cells,43096
swp_top,timed_endpoints,137133
swp_top,wire_length_um,8.3478e+06
