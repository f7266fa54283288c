name,figure,value
pmu_part,bench_events_per_cycle,16
pmu_part,bench_read_latency_max,17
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
pmu_part_b0,bench_events_per_cycle,16
pmu_part_b0,bench_read_latency_max,17
pmu_part_b0,bench_slots_per_cycle,24
pmu_part_b0,cell_area_um2,3533.1
pmu_part_b0,core_area_um2,7743.15
pmu_part_b0,die_area_um2,7936.19
pmu_part_b0,excepted_endpoints,0
pmu_part_b0,exceptions,2
pmu_part_b0,hold_slack_ns,0.00841
pmu_part_b0,period_ns,1
pmu_part_b0,power_mw,20.9264
pmu_part_b0,setup_slack_ns,0.091252
pmu_part_b0,synth_cells,21270
pmu_part_b0,timed_endpoints,14124
pmu_part_b0,wire_length_um,152420
pmu_part_c0,bench_events_per_cycle,16
pmu_part_c0,bench_freeze_skid_worst,109
pmu_part_c0,bench_read_latency_max,19
pmu_part_c0,bench_slots_per_cycle,24
pmu_part_c0,cell_area_um2,3528.91
pmu_part_c0,core_area_um2,7743.15
pmu_part_c0,die_area_um2,7936.19
pmu_part_c0,excepted_endpoints,0
pmu_part_c0,exceptions,2
pmu_part_c0,hold_slack_ns,0.007131
pmu_part_c0,period_ns,0.909
pmu_part_c0,power_mw,22.4882
pmu_part_c0,setup_slack_ns,0.030922
pmu_part_c0,synth_cells,21167
pmu_part_c0,timed_endpoints,14124
pmu_part_c0,wire_length_um,141685
pmu_part_d0,bench_events_per_cycle,16
pmu_part_d0,bench_freeze_skid_worst,109
pmu_part_d0,bench_read_latency_max,19
pmu_part_d0,bench_slots_per_cycle,24
pmu_part_d0,cell_area_um2,3589.22
pmu_part_d0,core_area_um2,7825.96
pmu_part_d0,die_area_um2,8020.17
pmu_part_d0,excepted_endpoints,0
pmu_part_d0,exceptions,2
pmu_part_d0,hold_slack_ns,0.012079
pmu_part_d0,period_ns,0.909
pmu_part_d0,power_mw,22.4233
pmu_part_d0,setup_slack_ns,0.010603
pmu_part_d0,synth_cells,21167
pmu_part_d0,timed_endpoints,14212
pmu_part_d0,wire_length_um,145129
pmu_top,bench_events_per_cycle,16
pmu_top,bench_read_latency_max,17
pmu_top,bench_slots_per_cycle,24
pmu_top,cell_area_um2,2226.86
pmu_top,core_area_um2,86621.9
pmu_top,die_area_um2,88005.9
pmu_top,excepted_endpoints,3630
pmu_top,exceptions,20
pmu_top,hold_slack_ns,0.004154
pmu_top,max_delays_ns,3
pmu_top,period_ns,1
pmu_top,power_mw,178.51
pmu_top,setup_slack_ns,0.037595
pmu_top,synth_cells,6163
pmu_top,timed_endpoints,13290
pmu_top,wire_length_um,422506
pmu_top_b0,bench_events_per_cycle,16
pmu_top_b0,bench_read_latency_max,17
pmu_top_b0,bench_slots_per_cycle,24
pmu_top_b0,cell_area_um2,2247.8
pmu_top_b0,core_area_um2,81357.6
pmu_top_b0,die_area_um2,82716
pmu_top_b0,excepted_endpoints,3630
pmu_top_b0,exceptions,20
pmu_top_b0,hold_slack_ns,0.008556
pmu_top_b0,max_delays_ns,3
pmu_top_b0,period_ns,1
pmu_top_b0,power_mw,178.921
pmu_top_b0,setup_slack_ns,0.002176
pmu_top_b0,synth_cells,6163
pmu_top_b0,timed_endpoints,13290
pmu_top_b0,wire_length_um,431018
pmu_top_b1,bench_events_per_cycle,16
pmu_top_b1,bench_freeze_skid_worst,109
pmu_top_b1,bench_read_latency_max,17
pmu_top_b1,bench_slots_per_cycle,24
pmu_top_b1,cell_area_um2,2261.3
pmu_top_b1,core_area_um2,81357.6
pmu_top_b1,die_area_um2,82716
pmu_top_b1,excepted_endpoints,3662
pmu_top_b1,exceptions,20
pmu_top_b1,hold_slack_ns,0.008794
pmu_top_b1,max_delays_ns,3
pmu_top_b1,period_ns,1
pmu_top_b1,power_mw,178.963
pmu_top_b1,setup_slack_ns,0.002313
pmu_top_b1,synth_cells,6261
pmu_top_b1,timed_endpoints,13354
pmu_top_b1,wire_length_um,432421
pmu_top_c0,bench_events_per_cycle,16
pmu_top_c0,bench_freeze_skid_worst,109
pmu_top_c0,bench_read_latency_max,19
pmu_top_c0,bench_slots_per_cycle,24
pmu_top_c0,cell_area_um2,2270.3
pmu_top_c0,core_area_um2,81357.6
pmu_top_c0,die_area_um2,82716
pmu_top_c0,excepted_endpoints,3662
pmu_top_c0,exceptions,20
pmu_top_c0,hold_slack_ns,0.011702
pmu_top_c0,max_delays_ns,5.727
pmu_top_c0,period_ns,0.909
pmu_top_c0,power_mw,192.787
pmu_top_c0,setup_slack_ns,0.056613
pmu_top_c0,synth_cells,6382
pmu_top_c0,timed_endpoints,13354
pmu_top_c0,wire_length_um,410353
pmu_top_d0,bench_events_per_cycle,16
pmu_top_d0,bench_freeze_skid_worst,109
pmu_top_d0,bench_read_latency_max,19
pmu_top_d0,bench_slots_per_cycle,24
pmu_top_d0,cell_area_um2,2428.93
pmu_top_d0,core_area_um2,81357.6
pmu_top_d0,die_area_um2,82716
pmu_top_d0,excepted_endpoints,3662
pmu_top_d0,exceptions,20
pmu_top_d0,hold_slack_ns,0.010575
pmu_top_d0,max_delays_ns,5.727
pmu_top_d0,period_ns,0.909
pmu_top_d0,power_mw,192.646
pmu_top_d0,setup_slack_ns,0.062664
pmu_top_d0,synth_cells,6382
pmu_top_d0,timed_endpoints,13418
pmu_top_d0,wire_length_um,412739
pmu_top_d1,bench_events_per_cycle,16
pmu_top_d1,bench_freeze_skid_worst,109
pmu_top_d1,bench_read_latency_max,19
pmu_top_d1,bench_slots_per_cycle,24
pmu_top_d1,cell_area_um2,2428.93
pmu_top_d1,core_area_um2,81357.6
pmu_top_d1,die_area_um2,82716
pmu_top_d1,excepted_endpoints,3678
pmu_top_d1,exceptions,20
pmu_top_d1,hold_slack_ns,0.009906
pmu_top_d1,max_delays_ns,5.727
pmu_top_d1,period_ns,0.909
pmu_top_d1,power_mw,192.654
pmu_top_d1,setup_slack_ns,0.062664
pmu_top_d1,synth_cells,6455
pmu_top_d1,timed_endpoints,13434
pmu_top_d1,wire_length_um,414573
