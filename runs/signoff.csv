name,figure,value
pmu_part,bench_events_per_cycle,16
pmu_part,bench_read_latency_max,17
pmu_part,bench_slots_per_cycle,24
pmu_part,cell_area_um2,3548.48
pmu_part,core_area_um2,8244.82
pmu_part,die_area_um2,8442.99
pmu_part,excepted_endpoints,0
pmu_part,exceptions,2
pmu_part,hold_slack_ns,0.01344
pmu_part,period_ns,1
pmu_part,power_mw,20.929
pmu_part,setup_slack_ns,0.069318
pmu_part,synth_cells,21293
pmu_part,timed_endpoints,14124
pmu_part,wire_length_um,145496
pmu_part_b0,bench_events_per_cycle,16
pmu_part_b0,bench_read_latency_max,17
pmu_part_b0,bench_slots_per_cycle,24
pmu_part_b0,cell_area_um2,3543.65
pmu_part_b0,core_area_um2,7743.15
pmu_part_b0,die_area_um2,7936.19
pmu_part_b0,excepted_endpoints,0
pmu_part_b0,exceptions,2
pmu_part_b0,hold_slack_ns,0.012091
pmu_part_b0,period_ns,1
pmu_part_b0,power_mw,20.9118
pmu_part_b0,setup_slack_ns,0.083003
pmu_part_b0,synth_cells,21293
pmu_part_b0,timed_endpoints,14124
pmu_part_b0,wire_length_um,150292
pmu_part_c0,bench_events_per_cycle,16
pmu_part_c0,bench_freeze_skid_worst,109
pmu_part_c0,bench_read_latency_max,19
pmu_part_c0,bench_slots_per_cycle,24
pmu_part_c0,cell_area_um2,3505.94
pmu_part_c0,core_area_um2,7743.15
pmu_part_c0,die_area_um2,7936.19
pmu_part_c0,excepted_endpoints,0
pmu_part_c0,exceptions,2
pmu_part_c0,hold_slack_ns,0.004422
pmu_part_c0,period_ns,0.909
pmu_part_c0,power_mw,22.5069
pmu_part_c0,setup_slack_ns,0.035038
pmu_part_c0,synth_cells,21178
pmu_part_c0,timed_endpoints,14124
pmu_part_c0,wire_length_um,150349
pmu_part_d0,bench_events_per_cycle,16
pmu_part_d0,bench_freeze_skid_worst,109
pmu_part_d0,bench_read_latency_max,19
pmu_part_d0,bench_slots_per_cycle,24
pmu_part_d0,cell_area_um2,3571.87
pmu_part_d0,core_area_um2,7825.96
pmu_part_d0,die_area_um2,8020.17
pmu_part_d0,excepted_endpoints,0
pmu_part_d0,exceptions,2
pmu_part_d0,hold_slack_ns,0.008899
pmu_part_d0,period_ns,0.909
pmu_part_d0,power_mw,22.3906
pmu_part_d0,setup_slack_ns,0.026434
pmu_part_d0,synth_cells,21178
pmu_part_d0,timed_endpoints,14212
pmu_part_d0,wire_length_um,142624
pmu_top,bench_events_per_cycle,16
pmu_top,bench_read_latency_max,17
pmu_top,bench_slots_per_cycle,24
pmu_top,cell_area_um2,2271.68
pmu_top,core_area_um2,86621.9
pmu_top,die_area_um2,88005.9
pmu_top,excepted_endpoints,3478
pmu_top,exceptions,20
pmu_top,hold_slack_ns,0.011899
pmu_top,max_delays_ns,3
pmu_top,period_ns,1
pmu_top,power_mw,178.959
pmu_top,setup_slack_ns,0.03203
pmu_top,synth_cells,6190
pmu_top,timed_endpoints,13294
pmu_top,wire_length_um,428610
pmu_top_b0,bench_events_per_cycle,16
pmu_top_b0,bench_read_latency_max,17
pmu_top_b0,bench_slots_per_cycle,24
pmu_top_b0,cell_area_um2,2097.36
pmu_top_b0,core_area_um2,81357.6
pmu_top_b0,die_area_um2,82716
pmu_top_b0,excepted_endpoints,3478
pmu_top_b0,exceptions,20
pmu_top_b0,hold_slack_ns,0.010295
pmu_top_b0,max_delays_ns,3
pmu_top_b0,period_ns,1
pmu_top_b0,power_mw,178.218
pmu_top_b0,setup_slack_ns,0.027644
pmu_top_b0,synth_cells,6190
pmu_top_b0,timed_endpoints,13294
pmu_top_b0,wire_length_um,421253
pmu_top_b1,bench_events_per_cycle,16
pmu_top_b1,bench_freeze_skid_worst,109
pmu_top_b1,bench_read_latency_max,17
pmu_top_b1,bench_slots_per_cycle,24
pmu_top_b1,cell_area_um2,2110.88
pmu_top_b1,core_area_um2,81357.6
pmu_top_b1,die_area_um2,82716
pmu_top_b1,excepted_endpoints,3510
pmu_top_b1,exceptions,20
pmu_top_b1,hold_slack_ns,0.009891
pmu_top_b1,max_delays_ns,3
pmu_top_b1,period_ns,1
pmu_top_b1,power_mw,178.249
pmu_top_b1,setup_slack_ns,0.026521
pmu_top_b1,synth_cells,6226
pmu_top_b1,timed_endpoints,13358
pmu_top_b1,wire_length_um,422285
pmu_top_c0,bench_events_per_cycle,16
pmu_top_c0,bench_freeze_skid_worst,109
pmu_top_c0,bench_read_latency_max,19
pmu_top_c0,bench_slots_per_cycle,24
pmu_top_c0,cell_area_um2,2332.17
pmu_top_c0,core_area_um2,81357.6
pmu_top_c0,die_area_um2,82716
pmu_top_c0,excepted_endpoints,3510
pmu_top_c0,exceptions,20
pmu_top_c0,hold_slack_ns,0.008386
pmu_top_c0,max_delays_ns,5.727
pmu_top_c0,period_ns,0.909
pmu_top_c0,power_mw,193.166
pmu_top_c0,setup_slack_ns,0.065815
pmu_top_c0,synth_cells,6517
pmu_top_c0,timed_endpoints,13358
pmu_top_c0,wire_length_um,415026
pmu_top_d0,bench_events_per_cycle,16
pmu_top_d0,bench_freeze_skid_worst,109
pmu_top_d0,bench_read_latency_max,19
pmu_top_d0,bench_slots_per_cycle,24
pmu_top_d0,cell_area_um2,2451.34
pmu_top_d0,core_area_um2,81357.6
pmu_top_d0,die_area_um2,82716
pmu_top_d0,excepted_endpoints,3510
pmu_top_d0,exceptions,20
pmu_top_d0,hold_slack_ns,0.011056
pmu_top_d0,max_delays_ns,5.727
pmu_top_d0,period_ns,0.909
pmu_top_d0,power_mw,192.436
pmu_top_d0,setup_slack_ns,0.051338
pmu_top_d0,synth_cells,6517
pmu_top_d0,timed_endpoints,13430
pmu_top_d0,wire_length_um,413937
pmu_top_d1,bench_events_per_cycle,16
pmu_top_d1,bench_freeze_skid_worst,109
pmu_top_d1,bench_read_latency_max,19
pmu_top_d1,bench_slots_per_cycle,24
pmu_top_d1,cell_area_um2,2451.34
pmu_top_d1,core_area_um2,81357.6
pmu_top_d1,die_area_um2,82716
pmu_top_d1,excepted_endpoints,3526
pmu_top_d1,exceptions,20
pmu_top_d1,hold_slack_ns,0.011104
pmu_top_d1,max_delays_ns,5.727
pmu_top_d1,period_ns,0.909
pmu_top_d1,power_mw,192.445
pmu_top_d1,setup_slack_ns,0.051338
pmu_top_d1,synth_cells,6490
pmu_top_d1,timed_endpoints,13446
pmu_top_d1,wire_length_um,415903
