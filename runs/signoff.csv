name,figure,value
orc,bench_checked_per_kcycle,2000
orc,bench_cycles,17543
orc,bench_idle_end_ns,16233
orc,bench_idle_start_ns,6233
orc,bench_load_end_ns,3174
orc,bench_load_start_ns,214
orc,cell_area_um2,10279.4
orc,core_area_um2,24882.6
orc,die_area_um2,26301.9
orc,excepted_endpoints,224
orc,exceptions,16
orc,hold_slack_ns,-0.023127
orc,max_delays_ns,1
orc,period_ns,1
orc,power_mw,73.4348
orc,setup_slack_ns,-0.401998
orc,synth_cells,60262
orc,timed_endpoints,59834
orc,wire_length_um,651045
