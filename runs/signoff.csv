name,figure,value
vfb,bench_cells_per_kcycle,1000
vfb,bench_latency_cycles,14
vfb,bench_prior_lead_beats_max,2052
vfb,bench_prior_lead_lines_mean,2.004
vfb,cell_area_um2,1.62517e+06
vfb,core_area_um2,4.20296e+06
vfb,die_area_um2,4.27335e+06
vfb,excepted_endpoints,5802
vfb,exceptions,16
vfb,hold_slack_ns,0.090177
vfb,max_delays_ns,26
vfb,period_ns,8
vfb,power_mw,35.3999
vfb,setup_slack_ns,1.48694
vfb,synth_cells,77169
vfb,timed_endpoints,61884
vfb,wire_length_um,5.94049e+06
vfb_143,bench_cells_per_kcycle,1000
vfb_143,bench_latency_cycles,14
vfb_143,bench_prior_lead_beats_max,2052
vfb_143,bench_prior_lead_lines_mean,2.004
vfb_143,cell_area_um2,1.62517e+06
vfb_143,core_area_um2,4.20296e+06
vfb_143,die_area_um2,4.27335e+06
vfb_143,excepted_endpoints,5802
vfb_143,exceptions,16
vfb_143,hold_slack_ns,0.090177
vfb_143,max_delays_ns,25
vfb_143,period_ns,7
vfb_143,power_mw,38.9138
vfb_143,setup_slack_ns,0.486945
vfb_143,synth_cells,77169
vfb_143,timed_endpoints,61884
vfb_143,wire_length_um,5.94049e+06
vfb_eco1,bench_cells_per_kcycle,1000
vfb_eco1,bench_latency_cycles,14
vfb_eco1,cell_area_um2,2.04061e+06
vfb_eco1,cells_net_added,0
vfb_eco1,core_area_um2,4.75233e+06
vfb_eco1,die_area_um2,4.82717e+06
vfb_eco1,excepted_endpoints,6376
vfb_eco1,exceptions,16
vfb_eco1,hold_slack_ns,0.098986
vfb_eco1,max_delays_ns,26
vfb_eco1,period_ns,8
vfb_eco1,power_mw,41.9459
vfb_eco1,setup_slack_ns,0.623783
vfb_eco1,synth_cells,98823
vfb_eco1,timed_endpoints,76412
vfb_eco1,wire_length_um,7.33584e+06
