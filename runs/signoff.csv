name,figure,value
sch_arb,bench_match_interval_cycles,16
sch_arb,cell_area_um2,3498.02
sch_arb,core_area_um2,6262.61
sch_arb,die_area_um2,6609.14
sch_arb,excepted_endpoints,0
sch_arb,exceptions,2
sch_arb,hold_slack_ns,0.009006
sch_arb,period_ns,1.176
sch_arb,power_mw,1.68947
sch_arb,setup_slack_ns,0.01563
sch_arb,synth_cells,18354
sch_arb,timed_endpoints,18950
sch_arb,wire_length_um,173844
sch_arb_eco,bench_match_interval_cycles,16
sch_arb_eco,cell_area_um2,3508.52
sch_arb_eco,cells_changed,96
sch_arb_eco,core_area_um2,6262.61
sch_arb_eco,die_area_um2,6609.14
sch_arb_eco,excepted_endpoints,0
sch_arb_eco,exceptions,2
sch_arb_eco,hold_slack_ns,0.008953
sch_arb_eco,period_ns,1.176
sch_arb_eco,power_mw,1.69691
sch_arb_eco,setup_slack_ns,0.015948
sch_arb_eco,synth_cells,18465
sch_arb_eco,timed_endpoints,18950
sch_arb_eco,wire_length_um,176616
sch_tile_s,bench_match_interval_cycles,16
sch_tile_s,cell_area_um2,3738.81
sch_tile_s,core_area_um2,10876.7
sch_tile_s,die_area_um2,11355.7
sch_tile_s,excepted_endpoints,0
sch_tile_s,exceptions,4
sch_tile_s,hold_slack_ns,0.009186
sch_tile_s,period_ns,1.176
sch_tile_s,power_mw,68.4712
sch_tile_s,setup_slack_ns,0.015613
sch_tile_s,synth_cells,20791
sch_tile_s,timed_endpoints,22720
sch_tile_s,wire_length_um,290856
sch_tile_w,bench_match_interval_cycles,16
sch_tile_w,cell_area_um2,3736.46
sch_tile_w,core_area_um2,10887.8
sch_tile_w,die_area_um2,11366.8
sch_tile_w,excepted_endpoints,0
sch_tile_w,exceptions,4
sch_tile_w,hold_slack_ns,0.011736
sch_tile_w,period_ns,1.176
sch_tile_w,power_mw,68.2945
sch_tile_w,setup_slack_ns,0.005994
sch_tile_w,synth_cells,20791
sch_tile_w,timed_endpoints,22720
sch_tile_w,wire_length_um,285918
sch_top,bench_match_interval_cycles,16
sch_top,cell_area_um2,1030.47
sch_top,core_area_um2,118694
sch_top,die_area_um2,118880
sch_top,excepted_endpoints,374
sch_top,exceptions,16
sch_top,hold_slack_ns,0.008237
sch_top,max_delays_ns,11.176
sch_top,period_ns,1.176
sch_top,power_mw,283.89
sch_top,setup_slack_ns,0.147607
sch_top,synth_cells,4129
sch_top,timed_endpoints,12648
sch_top,wire_length_um,275025
sch_top_eco,bench_match_interval_cycles,16
sch_top_eco,cell_area_um2,1030.47
sch_top_eco,core_area_um2,118694
sch_top_eco,die_area_um2,118880
sch_top_eco,excepted_endpoints,374
sch_top_eco,exceptions,16
sch_top_eco,hold_slack_ns,0.008004
sch_top_eco,max_delays_ns,11.176
sch_top_eco,period_ns,1.176
sch_top_eco,power_mw,283.898
sch_top_eco,setup_slack_ns,0.147607
sch_top_eco,synth_cells,4129
sch_top_eco,timed_endpoints,12648
sch_top_eco,wire_length_um,275025
