name,figure,value
msd,bench_credit_latency,3
msd,bench_descriptors_per_cycle,16
msd,bench_dispatch_latency,7
msd,cell_area_um2,24000.6
msd,core_area_um2,47239.2
msd,die_area_um2,50836.4
msd,excepted_endpoints,1288
msd,exceptions,16
msd,hold_slack_ns,0.008095
msd,max_delays_ns,0.952
msd,period_ns,0.952
msd,power_mw,203.843
msd,setup_slack_ns,0.063863
msd,synth_cells,132097
msd,timed_endpoints,124294
msd,wire_length_um,1.45835e+06
