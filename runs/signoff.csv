name,figure,value
pex_base,bench_cycles,177926
pex_base,bench_cycles_per_path,5527
pex_base,bench_lanes,3
pex_base,cell_area_um2,1.11493e+06
pex_base,core_area_um2,3.45612e+06
pex_base,die_area_um2,3.62499e+06
pex_base,excepted_endpoints,504
pex_base,exceptions,10
pex_base,hold_slack_ns,-1.31888
pex_base,max_delays_ns,8
pex_base,path_bound_margin,34.3333
pex_base,period_ns,8.0128
pex_base,power_mw,90.6307
pex_base,setup_slack_ns,-1.49667
pex_base,synth_cells,53125
pex_base,timed_endpoints,32288
pex_base,wire_length_um,4.05099e+06
