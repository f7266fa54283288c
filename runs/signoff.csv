name,figure,value
pmu_part,bench_events_per_cycle,16
pmu_part,bench_read_latency_max,8
pmu_part,bench_slots_per_cycle,24
pmu_part,cell_area_um2,3534.69
pmu_part,core_area_um2,8244.82
pmu_part,die_area_um2,8442.99
pmu_part,excepted_endpoints,0
pmu_part,exceptions,2
pmu_part,hold_slack_ns,0.011368
pmu_part,period_ns,1
pmu_part,power_mw,20.8514
pmu_part,setup_slack_ns,0.082265
pmu_part,synth_cells,21270
pmu_part,timed_endpoints,14124
pmu_part,wire_length_um,144831
