name,figure,value
vfb,bench_cells_per_kcycle,1000
vfb,bench_latency_cycles,14
vfb,cell_area_um2,2.04061e+06
vfb,core_area_um2,4.75233e+06
vfb,die_area_um2,4.82717e+06
vfb,excepted_endpoints,6376
vfb,exceptions,16
vfb,hold_slack_ns,0.098953
vfb,max_delays_ns,26
vfb,period_ns,8
vfb,power_mw,41.9358
vfb,setup_slack_ns,0.623783
vfb,synth_cells,98586
vfb,timed_endpoints,76406
vfb,wire_length_um,7.33391e+06
