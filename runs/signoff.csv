name,figure,value
bvsp,bench_bipred_regions_per_us,45.45
bvsp,bench_bipred_regions_per_us_miss100,18.09
bvsp,bench_bipred_regions_per_us_miss200,11.87
bvsp,bench_mbist_cycles,5135
bvsp,bench_workload_hits_from_ns,18687.5
bvsp,bench_workload_hits_to_ns,22911.5
bvsp,cell_area_um2,11993.5
bvsp,core_area_um2,40568
bvsp,die_area_um2,41497.6
bvsp,excepted_endpoints,486
bvsp,exceptions,11
bvsp,hold_slack_ns,0.006868
bvsp,max_delays_ns,1
bvsp,period_ns,1
bvsp,power_mw,112.029
bvsp,setup_slack_ns,0.015376
bvsp,synth_cells,67050
bvsp,timed_endpoints,106536
bvsp,wire_length_um,706893
