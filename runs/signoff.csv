name,figure,value
swp_quad,bench_bist_end_ns,204365
swp_quad,bench_bist_start_ns,61005
swp_quad,bench_cycles,54977
swp_quad,bench_line_rate_pct,100
swp_quad,cell_area_um2,834969
swp_quad,core_area_um2,1.48074e+06
swp_quad,die_area_um2,1.49546e+06
swp_quad,excepted_endpoints,34640
swp_quad,exceptions,5
swp_quad,hold_slack_ns,0.054523
swp_quad,max_delays_ns,8
swp_quad,period_ns,8
swp_quad,power_mw,37.8844
swp_quad,setup_slack_ns,0.403524
swp_quad,synth_cells,28995
swp_quad,timed_endpoints,115935
swp_quad,wire_length_um,2.43585e+06
swp_top,bench_bist_end_ns,204365
swp_top,bench_bist_start_ns,61005
swp_top,bench_cycles,54977
swp_top,bench_line_rate_pct,100
swp_top,cell_area_um2,1.37416e+06
swp_top,core_area_um2,1.04191e+07
swp_top,die_area_um2,1.15478e+07
swp_top,excepted_endpoints,45853
swp_top,exceptions,15
swp_top,hold_slack_ns,0.039648
swp_top,max_delays_ns,8
swp_top,period_ns,8
swp_top,power_mw,287.147
swp_top,setup_slack_ns,0.02026
swp_top,synth_cells,51269
swp_top,timed_endpoints,157345
swp_top,wire_length_um,9.78518e+06
