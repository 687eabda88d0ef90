# times in ps, capacitance in fF

# core clock
set period 1176
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AHB-Lite clock
set bus_period 4000
create_clock -name hclk -period $bus_period [get_ports hclk]
set_clock_uncertainty -setup 120 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# functional mode: the clock gates pass their enables
set_case_analysis 0 [get_ports scan_en]
# functional mode: the reset synchronizers are in use and the memories run
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the count RAM has a typical view only, so its cell delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# clock crossing: the request and acknowledge pass through sch_sync, and the
# address, data and answer are held from before the request (or acknowledge)
# rises until the other side has seen it; each path is bounded to one core
# period, well inside the two destination cycles of the synchronizer
set crossing_bound $period
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# hold between the asynchronous clocks has no meaning: the data is held for
# several cycles of both clocks around each capture
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

# asynchronous resets: each enters sch_sync in every domain it resets, so
# only the delay to the first stages is bounded, to one core period so that
# both domains see an edge within the cycles that the reset length allows for
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n hresetn}]
# the first stages resample the reset, so an early edge is no hold fault
set_false_path -hold -from [get_ports {rst_n hresetn}]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set bus_outside [at_mean_arrival hclk]

# ingress managers
set ingress 470
set_input_delay {*}$outside -max $ingress [get_ports {enq_valid* enq_data* deq_ready*}]
set_input_delay {*}$outside -min 0 [get_ports {enq_valid* enq_data* deq_ready*}]
set_output_delay {*}$outside -max $ingress [get_ports {enq_ready* deq_valid* deq_data*}]
set_output_delay {*}$outside -min 0 [get_ports {enq_ready* deq_valid* deq_data*}]

# egress credits and crossbar selects
set_input_delay {*}$outside -max 590 [get_ports {egr_credit*}]
set_input_delay {*}$outside -min 0 [get_ports {egr_credit*}]
set_output_delay {*}$outside -max 650 [get_ports {xbar_sel*}]
set_output_delay {*}$outside -min 0 [get_ports {xbar_sel*}]

# AHB-Lite slave
set bus_budget 1800
set_input_delay {*}$bus_outside -max $bus_budget [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_input_delay {*}$bus_outside -min 0 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set_output_delay {*}$bus_outside -max $bus_budget [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$bus_outside -min 0 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# scan chain ends: chain 11 is the top's hclk chain, the rest are on clk
set scan_share [expr {0.4 * $period}]
set_input_delay {*}$outside -max $scan_share [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set_output_delay {*}$outside -max $scan_share [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set bus_scan_share [expr {0.4 * $bus_period}]
set_input_delay {*}$bus_outside -max $bus_scan_share [get_ports {scan_in[11]}]
set_input_delay {*}$bus_outside -min 0 [get_ports {scan_in[11]}]
set_output_delay {*}$bus_outside -max $bus_scan_share [get_ports {scan_out[11]}]
set_output_delay {*}$bus_outside -min 0 [get_ports {scan_out[11]}]
