name,figure,value
syrk_tile,bench_cycles,15562
syrk_tile,bench_slice_products_pct,90.68
syrk_tile,bench_window_end_ns,20943.8
syrk_tile,bench_window_start_ns,12867.9
syrk_tile,cell_area_um2,4810.93
syrk_tile,core_area_um2,6835.57
syrk_tile,die_area_um2,7202.75
syrk_tile,excepted_endpoints,0
syrk_tile,exceptions,5
syrk_tile,hold_slack_ns,0.008524
syrk_tile,period_ns,0.714
syrk_tile,power_mw,19.9725
syrk_tile,setup_slack_ns,0.016729
syrk_tile,synth_cells,28122
syrk_tile,timed_endpoints,21788
syrk_tile,wire_length_um,114482
syrk_top,bench_cycles,15562
syrk_top,bench_slice_products_pct,90.68
syrk_top,bench_window_end_ns,20943.8
syrk_top,bench_window_start_ns,12867.9
syrk_top,cell_area_um2,23326.8
syrk_top,core_area_um2,145983
syrk_top,die_area_um2,147742
syrk_top,excepted_endpoints,30295
syrk_top,exceptions,21
syrk_top,hold_slack_ns,0.006216
syrk_top,max_delays_ns,2.142
syrk_top,period_ns,0.714
syrk_top,power_mw,431.219
syrk_top,setup_slack_ns,0.00093
syrk_top,synth_cells,90958
syrk_top,timed_endpoints,172215
syrk_top,wire_length_um,1.66833e+06
