name,figure,value
vfb,bench_cells_per_kcycle,1000
vfb,bench_latency_cycles,14
vfb,cell_area_um2,2.12544e+06
vfb,core_area_um2,4.81356e+06
vfb,die_area_um2,4.88888e+06
vfb,excepted_endpoints,6318
vfb,exceptions,16
vfb,hold_slack_ns,0.047054
vfb,max_delays_ns,26
vfb,period_ns,8
vfb,power_mw,72.0562
vfb,setup_slack_ns,0.353246
vfb,synth_cells,103054
vfb,timed_endpoints,76170
vfb,wire_length_um,1.14019e+07
