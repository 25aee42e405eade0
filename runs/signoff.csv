name,figure,value
orc,bench_checked_per_kcycle,2000
orc,bench_cycles,17543
orc,bench_idle_end_ns,16233
orc,bench_idle_start_ns,6233
orc,bench_load_end_ns,3174
orc,bench_load_start_ns,214
orc,cell_area_um2,11900.7
orc,core_area_um2,26929.8
orc,die_area_um2,28405.3
orc,excepted_endpoints,212
orc,exceptions,16
orc,hold_slack_ns,0.00207
orc,max_delays_ns,1
orc,period_ns,1
orc,power_mw,74.4524
orc,setup_slack_ns,0.000358
orc,synth_cells,72663
orc,timed_endpoints,63914
orc,wire_length_um,715686
