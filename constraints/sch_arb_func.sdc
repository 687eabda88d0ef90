# times in ps, capacitance in fF

# clock
set period 1176
create_clock -name clk -period $period [get_ports clk]
set setup_uncertainty 35
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode: the clock gates pass their enables
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set pin_share 200
set registered [expr {$period - $setup_uncertainty - $pin_share}]
# the request and accept inputs give 50 ps of their share to the tiles
set bus_registered [expr {$registered + 50}]

# Least delays across a boundary between partitions. The driving side holds
# its outputs to 30 ps after its mean clock arrival and the receiving side
# counts on 20 ps, which leaves 10 ps for skew between the partitions' trees.
# Inputs from the top take the same 40 ps, which the top's own hold check
# against this level's timing view guarantees.
set least_output 30
set least_input 20
# the request and accept bus takes 5 ps more on both sides, which its
# capture registers behind the per-input clock gates need
set least_bus_input 25
# The grant registers sit behind a clock gate for each input and see the
# clock late at SS, so the grants keep 10 ps less on each side, which their
# setup window at SS needs.
set least_grant_output 20
# the credit ports take the top's 590 ps and 30 ps for its port buffer and wire
set credit [expr {590 + 30}]

# requests and accepts of the four tiles, grants back
set_input_delay {*}$outside -max $bus_registered [get_ports {req_valid* req_key* acc_valid* acc_output*}]
set_input_delay {*}$outside -min $least_bus_input [get_ports {req_valid* req_key* acc_valid* acc_output*}]
set_output_delay {*}$outside -max $registered [get_ports {gnt_valid*}]
set_output_delay {*}$outside -min -$least_grant_output [get_ports {gnt_valid*}]

# egress credit pulses from the top's ports
set_input_delay {*}$outside -max $credit [get_ports {egr_credit*}]
set_input_delay {*}$outside -min $least_input [get_ports {egr_credit*}]

# final matching to the top's registers
set_output_delay {*}$outside -max $registered [get_ports {match_valid* match_input* match_prio*}]
set_output_delay {*}$outside -min 0 [get_ports {match_valid* match_input* match_prio*}]

# reset, cell start and credit registers
set_input_delay {*}$outside -max $registered [get_ports {rst_n cell_start cfg_valid cfg_write cfg_output* cfg_wdata* cfg_overflow_clear}]
set_input_delay {*}$outside -min $least_input [get_ports {rst_n cell_start cfg_valid cfg_write cfg_output* cfg_wdata* cfg_overflow_clear}]
set_output_delay {*}$outside -max $registered [get_ports {cfg_ready cfg_rdata* cfg_overflow}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ready cfg_rdata* cfg_overflow}]

# scan chain ends
set_input_delay {*}$outside -max $registered [get_ports {scan_in*}]
set_input_delay {*}$outside -min $least_input [get_ports {scan_in*}]
set_output_delay {*}$outside -max $registered [get_ports {scan_out*}]
set_output_delay {*}$outside -min -$least_output [get_ports {scan_out*}]
