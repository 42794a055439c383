name,figure,value
bvsp,bench_bipred_regions_per_us,90.91
bvsp,bench_bipred_regions_per_us_miss100,20.67
bvsp,bench_bipred_regions_per_us_miss200,12.32
bvsp,bench_mbist_cycles,5135
bvsp,bench_workload_hits_from_ns,17460.5
bvsp,bench_workload_hits_to_ns,19572.5
bvsp,cell_area_um2,13804.4
bvsp,core_area_um2,43800.3
bvsp,die_area_um2,44764
bvsp,excepted_endpoints,486
bvsp,exceptions,11
bvsp,hold_slack_ns,0.000438
bvsp,max_delays_ns,1
bvsp,period_ns,1
bvsp,power_mw,112.218
bvsp,setup_slack_ns,0.012002
bvsp,synth_cells,80728
bvsp,timed_endpoints,114503
bvsp,wire_length_um,790936
