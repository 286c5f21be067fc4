name,figure,value
yangqin_lom,bench_cycles_per_feature,7.486
yangqin_lom,cell_area_um2,17089.9
yangqin_lom,core_area_um2,44318.8
yangqin_lom,die_area_um2,46171.9
yangqin_lom,excepted_endpoints,0
yangqin_lom,exceptions,1
yangqin_lom,hold_slack_ns,0.01166
yangqin_lom,period_ns,0.888888
yangqin_lom,power_mw,89.0616
yangqin_lom,setup_slack_ns,0.008589
yangqin_lom,synth_cells,95633
yangqin_lom,timed_endpoints,103405
yangqin_lom,wire_length_um,689679
yangqin_lom_compact,bench_cycles_per_feature,7.486
yangqin_lom_compact,cell_area_um2,17294.8
yangqin_lom_compact,core_area_um2,37101.1
yangqin_lom_compact,die_area_um2,38797.5
yangqin_lom_compact,excepted_endpoints,0
yangqin_lom_compact,exceptions,1
yangqin_lom_compact,hold_slack_ns,0.0101
yangqin_lom_compact,period_ns,0.888888
yangqin_lom_compact,power_mw,89.5717
yangqin_lom_compact,setup_slack_ns,0.009905
yangqin_lom_compact,synth_cells,96632
yangqin_lom_compact,timed_endpoints,104035
yangqin_lom_compact,wire_length_um,648657
yangqin_lom_compact_eco2,bench_cycles_per_feature,7.486
yangqin_lom_compact_eco2,cell_area_um2,17294.8
yangqin_lom_compact_eco2,core_area_um2,37101.1
yangqin_lom_compact_eco2,die_area_um2,38797.5
yangqin_lom_compact_eco2,excepted_endpoints,0
yangqin_lom_compact_eco2,exceptions,1
yangqin_lom_compact_eco2,hold_slack_ns,0.0101
yangqin_lom_compact_eco2,period_ns,0.888888
yangqin_lom_compact_eco2,power_mw,89.5751
yangqin_lom_compact_eco2,setup_slack_ns,0.006071
yangqin_lom_compact_eco2,synth_cells,96817
yangqin_lom_compact_eco2,timed_endpoints,104041
yangqin_lom_compact_eco2,wire_length_um,650055
yangqin_lom_compact_eco3,bench_cycles_per_feature,7.486
yangqin_lom_compact_eco3,cell_area_um2,17294.8
yangqin_lom_compact_eco3,core_area_um2,37101.1
yangqin_lom_compact_eco3,die_area_um2,38797.5
yangqin_lom_compact_eco3,excepted_endpoints,0
yangqin_lom_compact_eco3,exceptions,1
yangqin_lom_compact_eco3,hold_slack_ns,0.0101
yangqin_lom_compact_eco3,period_ns,0.888888
yangqin_lom_compact_eco3,power_mw,89.5766
yangqin_lom_compact_eco3,setup_slack_ns,0.006071
yangqin_lom_compact_eco3,synth_cells,97128
yangqin_lom_compact_eco3,timed_endpoints,104043
yangqin_lom_compact_eco3,wire_length_um,651202
yangqin_lom_eco1,bench_cycles_per_feature,7.486
yangqin_lom_eco1,cell_area_um2,17145.1
yangqin_lom_eco1,core_area_um2,44318.8
yangqin_lom_eco1,die_area_um2,46171.9
yangqin_lom_eco1,excepted_endpoints,0
yangqin_lom_eco1,exceptions,1
yangqin_lom_eco1,hold_slack_ns,0.006561
yangqin_lom_eco1,period_ns,0.888888
yangqin_lom_eco1,power_mw,89.1195
yangqin_lom_eco1,setup_slack_ns,0.006573
yangqin_lom_eco1,synth_cells,96632
yangqin_lom_eco1,timed_endpoints,103573
yangqin_lom_eco1,wire_length_um,694984
yangqin_lom_fast,bench_cycles_per_feature,7.486
yangqin_lom_fast,cell_area_um2,18082.5
yangqin_lom_fast,core_area_um2,44318.8
yangqin_lom_fast,die_area_um2,46171.9
yangqin_lom_fast,excepted_endpoints,0
yangqin_lom_fast,exceptions,1
yangqin_lom_fast,hold_slack_ns,0.011604
yangqin_lom_fast,period_ns,0.833333
yangqin_lom_fast,power_mw,98.5024
yangqin_lom_fast,setup_slack_ns,0.008966
yangqin_lom_fast,synth_cells,99212
yangqin_lom_fast,timed_endpoints,104138
yangqin_lom_fast,wire_length_um,719470
