name,figure,value
swp_quad,bench_bist_end_ns,204365
swp_quad,bench_bist_start_ns,61005
swp_quad,bench_cycles,54977
swp_quad,bench_line_rate_pct,100
swp_quad,cell_area_um2,837641
swp_quad,core_area_um2,1.48419e+06
swp_quad,die_area_um2,1.49893e+06
swp_quad,excepted_endpoints,34764
swp_quad,exceptions,5
swp_quad,hold_slack_ns,0.023962
swp_quad,max_delays_ns,8
swp_quad,period_ns,8
swp_quad,power_mw,38.3694
swp_quad,setup_slack_ns,0.369739
swp_quad,synth_cells,29321
swp_quad,timed_endpoints,116338
swp_quad,wire_length_um,2.55155e+06
swp_top,bench_bist_end_ns,204365
swp_top,bench_bist_start_ns,61005
swp_top,bench_cycles,54977
swp_top,bench_line_rate_pct,100
swp_top,cell_area_um2,1.38583e+06
swp_top,core_area_um2,1.04107e+07
swp_top,die_area_um2,1.15419e+07
swp_top,excepted_endpoints,46284
swp_top,exceptions,15
swp_top,hold_slack_ns,0.0598
swp_top,max_delays_ns,8
swp_top,period_ns,8
swp_top,power_mw,289.285
swp_top,setup_slack_ns,0.085411
swp_top,synth_cells,51664
swp_top,timed_endpoints,158806
swp_top,wire_length_um,9.9135e+06
