name,figure,value
parsley_dtlb,bench_l2_slots_per_cycle,1
parsley_dtlb,bench_ptt_hit_latency,4
parsley_dtlb,bench_translations_per_cycle,2
parsley_dtlb,cell_area_um2,8370.25
parsley_dtlb,core_area_um2,27946.8
parsley_dtlb,die_area_um2,28679.9
parsley_dtlb,die_aspect,1.29583
parsley_dtlb,excepted_endpoints,1416
parsley_dtlb,exceptions,14
parsley_dtlb,hold_slack_ns,0.012389
parsley_dtlb,max_delays_ns,1.176
parsley_dtlb,period_ns,1.176
parsley_dtlb,power_mw,72.5142
parsley_dtlb,setup_slack_ns,0.150265
parsley_dtlb,synth_cells,45607
parsley_dtlb,timed_endpoints,42684
parsley_dtlb,wire_length_um,506740
parsley_dtlb_1ghz,bench_l2_slots_per_cycle,1
parsley_dtlb_1ghz,bench_ptt_hit_latency,4
parsley_dtlb_1ghz,bench_translations_per_cycle,2
parsley_dtlb_1ghz,cell_area_um2,8419.47
parsley_dtlb_1ghz,core_area_um2,27946.8
parsley_dtlb_1ghz,die_area_um2,28679.9
parsley_dtlb_1ghz,die_aspect,1.29583
parsley_dtlb_1ghz,excepted_endpoints,1416
parsley_dtlb_1ghz,exceptions,14
parsley_dtlb_1ghz,hold_slack_ns,0.012463
parsley_dtlb_1ghz,max_delays_ns,1
parsley_dtlb_1ghz,period_ns,1
parsley_dtlb_1ghz,power_mw,84.3827
parsley_dtlb_1ghz,setup_slack_ns,0.034163
parsley_dtlb_1ghz,synth_cells,45874
parsley_dtlb_1ghz,timed_endpoints,42684
parsley_dtlb_1ghz,wire_length_um,507667
parsley_dtlb_eco,bench_l2_slots_per_cycle,1
parsley_dtlb_eco,bench_ptt_hit_latency,4
parsley_dtlb_eco,bench_translations_per_cycle,2
parsley_dtlb_eco,cell_area_um2,8385.24
parsley_dtlb_eco,core_area_um2,27946.8
parsley_dtlb_eco,die_area_um2,28679.9
parsley_dtlb_eco,die_aspect,1.29583
parsley_dtlb_eco,excepted_endpoints,1420
parsley_dtlb_eco,exceptions,14
parsley_dtlb_eco,hold_slack_ns,0.012207
parsley_dtlb_eco,max_delays_ns,1.176
parsley_dtlb_eco,period_ns,1.176
parsley_dtlb_eco,power_mw,72.5525
parsley_dtlb_eco,setup_slack_ns,0.053032
parsley_dtlb_eco,synth_cells,45562
parsley_dtlb_eco,timed_endpoints,42712
parsley_dtlb_eco,wire_length_um,510045
parsley_dtlb_metal,bench_l2_slots_per_cycle,1
parsley_dtlb_metal,bench_ptt_hit_latency,4
parsley_dtlb_metal,bench_translations_per_cycle,2
parsley_dtlb_metal,cell_area_um2,8385.24
parsley_dtlb_metal,core_area_um2,27946.8
parsley_dtlb_metal,die_area_um2,28679.9
parsley_dtlb_metal,die_aspect,1.29583
parsley_dtlb_metal,excepted_endpoints,1424
parsley_dtlb_metal,exceptions,14
parsley_dtlb_metal,hold_slack_ns,0.012165
parsley_dtlb_metal,max_delays_ns,1.176
parsley_dtlb_metal,period_ns,1.176
parsley_dtlb_metal,power_mw,72.5569
parsley_dtlb_metal,setup_slack_ns,0.052958
parsley_dtlb_metal,synth_cells,45583
parsley_dtlb_metal,timed_endpoints,42718
parsley_dtlb_metal,wire_length_um,510650
