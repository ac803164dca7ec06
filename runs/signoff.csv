name,figure,value
vfb,bench_cells_per_kcycle,1000
vfb,bench_latency_cycles,14
vfb,cell_area_um2,2.03115e+06
vfb,core_area_um2,4.81356e+06
vfb,die_area_um2,4.88888e+06
vfb,excepted_endpoints,6334
vfb,exceptions,16
vfb,hold_slack_ns,0.091151
vfb,max_delays_ns,26
vfb,period_ns,8
vfb,power_mw,63.4671
vfb,setup_slack_ns,0.574516
vfb,synth_cells,103054
vfb,timed_endpoints,76218
vfb,wire_length_um,7.85604e+06
