name,figure,value
swp_quad,bench_bist_end_ns,204365
swp_quad,bench_bist_start_ns,61005
swp_quad,bench_cycles,54977
swp_quad,bench_line_rate_pct,100
swp_quad,cell_area_um2,839345
swp_quad,core_area_um2,1.4835e+06
swp_quad,die_area_um2,1.49824e+06
swp_quad,excepted_endpoints,34772
swp_quad,exceptions,5
swp_quad,hold_slack_ns,0.028905
swp_quad,max_delays_ns,8
swp_quad,period_ns,8
swp_quad,power_mw,38.5831
swp_quad,setup_slack_ns,0.320862
swp_quad,synth_cells,29230
swp_quad,timed_endpoints,116364
swp_quad,wire_length_um,2.53033e+06
swp_top,bench_bist_end_ns,204365
swp_top,bench_bist_start_ns,61005
swp_top,bench_cycles,54977
swp_top,bench_line_rate_pct,100
swp_top,cell_area_um2,1.36022e+06
swp_top,core_area_um2,1.0406e+07
swp_top,die_area_um2,1.15367e+07
swp_top,excepted_endpoints,45857
swp_top,exceptions,15
swp_top,hold_slack_ns,0.022263
swp_top,max_delays_ns,8
swp_top,period_ns,8
swp_top,power_mw,289.273
swp_top,setup_slack_ns,0.055143
swp_top,synth_cells,51604
swp_top,timed_endpoints,157347
swp_top,wire_length_um,9.74103e+06
