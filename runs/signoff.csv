name,figure,value
sch_arb,bench_match_interval_cycles,16
sch_arb,cell_area_um2,3599.26
sch_arb,core_area_um2,6262.61
sch_arb,die_area_um2,6609.14
sch_arb,excepted_endpoints,0
sch_arb,exceptions,2
sch_arb,hold_slack_ns,0.001535
sch_arb,period_ns,1.176
sch_arb,power_mw,1.75523
sch_arb,setup_slack_ns,0.003215
sch_arb,synth_cells,18356
sch_arb,timed_endpoints,18950
sch_arb,wire_length_um,177887
sch_tile_s,bench_match_interval_cycles,16
sch_tile_s,cell_area_um2,3744.63
sch_tile_s,core_area_um2,10931.2
sch_tile_s,die_area_um2,11411
sch_tile_s,excepted_endpoints,0
sch_tile_s,exceptions,4
sch_tile_s,hold_slack_ns,9.5e-05
sch_tile_s,period_ns,1.176
sch_tile_s,power_mw,68.487
sch_tile_s,setup_slack_ns,7.5e-05
sch_tile_s,synth_cells,20917
sch_tile_s,timed_endpoints,22720
sch_tile_s,wire_length_um,289334
sch_tile_w,bench_match_interval_cycles,16
sch_tile_w,cell_area_um2,3696.63
sch_tile_w,core_area_um2,10965.5
sch_tile_w,die_area_um2,11445.7
sch_tile_w,excepted_endpoints,0
sch_tile_w,exceptions,4
sch_tile_w,hold_slack_ns,0.00173
sch_tile_w,period_ns,1.176
sch_tile_w,power_mw,68.4139
sch_tile_w,setup_slack_ns,0.001006
sch_tile_w,synth_cells,20917
sch_tile_w,timed_endpoints,22720
sch_tile_w,wire_length_um,282510
sch_top,bench_match_interval_cycles,16
sch_top,cell_area_um2,1055.64
sch_top,core_area_um2,119253
sch_top,die_area_um2,119439
sch_top,excepted_endpoints,388
sch_top,exceptions,16
sch_top,hold_slack_ns,0.013207
sch_top,max_delays_ns,11.176
sch_top,period_ns,1.176
sch_top,power_mw,284.207
sch_top,setup_slack_ns,0.160084
sch_top,synth_cells,4151
sch_top,timed_endpoints,12649
sch_top,wire_length_um,277134
