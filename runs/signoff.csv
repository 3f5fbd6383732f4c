name,figure,value
tegu_bin,bench_appends_per_write,2.49
tegu_bin,bench_crossings_in_window,120
tegu_bin,bench_cycles,9831
tegu_bin,bench_updates_per_kcycle,2016
tegu_bin,cell_area_um2,12271.7
tegu_bin,core_area_um2,37339.7
tegu_bin,die_area_um2,38877.5
tegu_bin,excepted_endpoints,0
tegu_bin,exceptions,1
tegu_bin,hold_slack_ns,0.005778
tegu_bin,period_ns,1.25
tegu_bin,power_mw,86.7261
tegu_bin,setup_slack_ns,0.01565
tegu_bin,synth_cells,65809
tegu_bin,timed_endpoints,86849
tegu_bin,wire_length_um,630648
