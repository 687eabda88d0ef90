name,figure,value
sch_arb,bench_match_interval_cycles,16
sch_arb,cell_area_um2,3348.25
sch_arb,core_area_um2,6262.61
sch_arb,die_area_um2,6609.14
sch_arb,excepted_endpoints,0
sch_arb,exceptions,2
sch_arb,hold_slack_ns,0.005702
sch_arb,period_ns,1.176
sch_arb,power_mw,1.61719
sch_arb,setup_slack_ns,0.028785
sch_arb,synth_cells,18354
sch_arb,timed_endpoints,18950
sch_arb,wire_length_um,172723
sch_arb_eco,bench_match_interval_cycles,16
sch_arb_eco,cell_area_um2,3358.75
sch_arb_eco,cells_changed,96
sch_arb_eco,core_area_um2,6262.61
sch_arb_eco,die_area_um2,6609.14
sch_arb_eco,excepted_endpoints,0
sch_arb_eco,exceptions,2
sch_arb_eco,hold_slack_ns,0.005418
sch_arb_eco,period_ns,1.176
sch_arb_eco,power_mw,1.6248
sch_arb_eco,setup_slack_ns,0.029118
sch_arb_eco,synth_cells,18465
sch_arb_eco,timed_endpoints,18950
sch_arb_eco,wire_length_um,175501
sch_tile_s,bench_match_interval_cycles,16
sch_tile_s,cell_area_um2,3621.5
sch_tile_s,core_area_um2,10876.7
sch_tile_s,die_area_um2,11355.7
sch_tile_s,excepted_endpoints,0
sch_tile_s,exceptions,4
sch_tile_s,hold_slack_ns,0.006429
sch_tile_s,period_ns,1.176
sch_tile_s,power_mw,32.3629
sch_tile_s,setup_slack_ns,0.039631
sch_tile_s,synth_cells,20811
sch_tile_s,timed_endpoints,21992
sch_tile_s,wire_length_um,287940
sch_tile_w,bench_match_interval_cycles,16
sch_tile_w,cell_area_um2,3661.71
sch_tile_w,core_area_um2,10887.8
sch_tile_w,die_area_um2,11366.8
sch_tile_w,excepted_endpoints,0
sch_tile_w,exceptions,4
sch_tile_w,hold_slack_ns,0.004563
sch_tile_w,period_ns,1.176
sch_tile_w,power_mw,32.5494
sch_tile_w,setup_slack_ns,0.011174
sch_tile_w,synth_cells,20811
sch_tile_w,timed_endpoints,21992
sch_tile_w,wire_length_um,293716
sch_top,bench_match_interval_cycles,16
sch_top,cell_area_um2,1044.88
sch_top,core_area_um2,118694
sch_top,die_area_um2,118880
sch_top,excepted_endpoints,374
sch_top,exceptions,16
sch_top,hold_slack_ns,0.008637
sch_top,max_delays_ns,11.176
sch_top,period_ns,1.176
sch_top,power_mw,135.664
sch_top,setup_slack_ns,0.122596
sch_top,synth_cells,4131
sch_top,timed_endpoints,12577
sch_top,wire_length_um,278079
sch_top_eco,bench_match_interval_cycles,16
sch_top_eco,cell_area_um2,1044.88
sch_top_eco,core_area_um2,118694
sch_top_eco,die_area_um2,118880
sch_top_eco,excepted_endpoints,374
sch_top_eco,exceptions,16
sch_top_eco,hold_slack_ns,0.008637
sch_top_eco,max_delays_ns,11.176
sch_top_eco,period_ns,1.176
sch_top_eco,power_mw,135.671
sch_top_eco,setup_slack_ns,0.122596
sch_top_eco,synth_cells,4131
sch_top_eco,timed_endpoints,12577
sch_top_eco,wire_length_um,278079
