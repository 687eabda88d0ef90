name,figure,value
sch_arb,bench_match_interval_cycles,16
sch_arb,bench_run_end_ns,72510.4
sch_arb,bench_run_start_ns,0
sch_arb,bench_traffic_dequeue_words_per_cell,14.25
sch_arb,bench_traffic_end_ns,67826.4
sch_arb,bench_traffic_start_ns,57401.1
sch_arb,cell_area_um2,3336.22
sch_arb,core_area_um2,6262.61
sch_arb,die_area_um2,6609.14
sch_arb,excepted_endpoints,0
sch_arb,exceptions,2
sch_arb,hold_slack_ns,0.005875
sch_arb,period_ns,1.176
sch_arb,power_mw,2.16425
sch_arb,setup_slack_ns,0.041491
sch_arb,synth_cells,18354
sch_arb,timed_endpoints,18950
sch_arb,wire_length_um,172272
sch_arb_eco,bench_match_interval_cycles,16
sch_arb_eco,bench_run_end_ns,72510.4
sch_arb_eco,bench_run_start_ns,0
sch_arb_eco,bench_traffic_dequeue_words_per_cell,14.25
sch_arb_eco,bench_traffic_end_ns,67826.4
sch_arb_eco,bench_traffic_start_ns,57401.1
sch_arb_eco,cell_area_um2,3336.22
sch_arb_eco,cells_changed,0
sch_arb_eco,core_area_um2,6262.61
sch_arb_eco,die_area_um2,6609.14
sch_arb_eco,excepted_endpoints,0
sch_arb_eco,exceptions,2
sch_arb_eco,hold_slack_ns,0.005998
sch_arb_eco,period_ns,1.176
sch_arb_eco,power_mw,2.17557
sch_arb_eco,setup_slack_ns,0.041289
sch_arb_eco,synth_cells,18465
sch_arb_eco,timed_endpoints,18950
sch_arb_eco,wire_length_um,175016
sch_tile_s,bench_match_interval_cycles,16
sch_tile_s,bench_run_end_ns,72510.4
sch_tile_s,bench_run_start_ns,0
sch_tile_s,bench_traffic_dequeue_words_per_cell,14.25
sch_tile_s,bench_traffic_end_ns,67826.4
sch_tile_s,bench_traffic_start_ns,57401.1
sch_tile_s,cell_area_um2,3662.03
sch_tile_s,core_area_um2,10876.7
sch_tile_s,die_area_um2,11355.7
sch_tile_s,excepted_endpoints,0
sch_tile_s,exceptions,4
sch_tile_s,hold_slack_ns,0.007654
sch_tile_s,period_ns,1.176
sch_tile_s,power_mw,37.3585
sch_tile_s,setup_slack_ns,0.036809
sch_tile_s,synth_cells,20811
sch_tile_s,timed_endpoints,21992
sch_tile_s,wire_length_um,288372
sch_tile_w,bench_match_interval_cycles,16
sch_tile_w,bench_run_end_ns,72510.4
sch_tile_w,bench_run_start_ns,0
sch_tile_w,bench_traffic_dequeue_words_per_cell,14.25
sch_tile_w,bench_traffic_end_ns,67826.4
sch_tile_w,bench_traffic_start_ns,57401.1
sch_tile_w,cell_area_um2,3620.81
sch_tile_w,core_area_um2,10887.8
sch_tile_w,die_area_um2,11366.8
sch_tile_w,excepted_endpoints,0
sch_tile_w,exceptions,4
sch_tile_w,hold_slack_ns,0.010247
sch_tile_w,period_ns,1.176
sch_tile_w,power_mw,37.154
sch_tile_w,setup_slack_ns,0.019038
sch_tile_w,synth_cells,20811
sch_tile_w,timed_endpoints,21992
sch_tile_w,wire_length_um,291663
sch_top,bench_match_interval_cycles,16
sch_top,bench_run_end_ns,72510.4
sch_top,bench_run_start_ns,0
sch_top,bench_traffic_dequeue_words_per_cell,14.25
sch_top,bench_traffic_end_ns,67826.4
sch_top,bench_traffic_start_ns,57401.1
sch_top,cell_area_um2,992.985
sch_top,core_area_um2,118694
sch_top,die_area_um2,118880
sch_top,excepted_endpoints,374
sch_top,exceptions,16
sch_top,hold_slack_ns,0.006363
sch_top,max_delays_ns,11.176
sch_top,period_ns,1.176
sch_top,power_mw,155.703
sch_top,setup_slack_ns,0.102454
sch_top,synth_cells,4127
sch_top,timed_endpoints,12577
sch_top,wire_length_um,277798
sch_top_eco,bench_match_interval_cycles,16
sch_top_eco,bench_run_end_ns,72510.4
sch_top_eco,bench_run_start_ns,0
sch_top_eco,bench_traffic_dequeue_words_per_cell,14.25
sch_top_eco,bench_traffic_end_ns,67826.4
sch_top_eco,bench_traffic_start_ns,57401.1
sch_top_eco,cell_area_um2,992.985
sch_top_eco,core_area_um2,118694
sch_top_eco,die_area_um2,118880
sch_top_eco,excepted_endpoints,374
sch_top_eco,exceptions,16
sch_top_eco,hold_slack_ns,0.006363
sch_top_eco,max_delays_ns,11.176
sch_top_eco,period_ns,1.176
sch_top_eco,power_mw,155.714
sch_top_eco,setup_slack_ns,0.102454
sch_top_eco,synth_cells,4127
sch_top_eco,timed_endpoints,12577
sch_top_eco,wire_length_um,277798
