name,figure,value
msd,bench_credit_latency,3
msd,bench_descriptors_per_cycle,16
msd,bench_dispatch_latency,7
msd,bench_residue_wait,38
msd,cell_area_um2,23808.5
msd,core_area_um2,47239.2
msd,die_area_um2,50836.4
msd,excepted_endpoints,1288
msd,exceptions,16
msd,hold_slack_ns,0.006707
msd,max_delays_ns,0.952
msd,period_ns,0.952
msd,power_mw,204.345
msd,setup_slack_ns,0.03323
msd,synth_cells,132159
msd,timed_endpoints,124366
msd,wire_length_um,1.5649e+06
msd-1g10,bench_credit_latency,3
msd-1g10,bench_descriptors_per_cycle,16
msd-1g10,bench_dispatch_latency,7
msd-1g10,cell_area_um2,23756.3
msd-1g10,core_area_um2,47239.2
msd-1g10,die_area_um2,50836.4
msd-1g10,excepted_endpoints,1288
msd-1g10,exceptions,16
msd-1g10,hold_slack_ns,0.007191
msd-1g10,max_delays_ns,0.909
msd-1g10,period_ns,0.909
msd-1g10,power_mw,211.381
msd-1g10,setup_slack_ns,0.042427
msd-1g10,synth_cells,132039
msd-1g10,timed_endpoints,124364
msd-1g10,wire_length_um,1.5376e+06
