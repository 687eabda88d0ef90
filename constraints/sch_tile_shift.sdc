# times in ps, capacitance in fF

# clock
set period 10000
create_clock -name clk -period $period [get_ports clk]
set setup_uncertainty 35
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode: every flop loads its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# shift mode: the memories are held idle, so shifting cannot change their words
set_case_analysis 1 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# the memories have a typical view only, so their cell delays carry twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram_32x46 */fakeram7_64x28}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_256x34 */fakeram_32x46 */fakeram7_64x28}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set pin_share 200
set registered [expr {$period - $setup_uncertainty - $pin_share}]
# The request and accept outputs leave from registers that also feed the
# tile's own logic, and the arbiter takes them into a buffer and a register,
# so 50 ps of the arbiter's share of that hop goes to the tile.
set bus_registered [expr {$registered - 50}]

# Least delays across a boundary between partitions. The driving side holds
# its outputs to 30 ps after its mean clock arrival and the receiving side
# counts on 20 ps, which leaves 10 ps for skew between the partitions' trees.
# Inputs from the top take the same 40 ps, which the top's own hold check
# against this level's timing view guarantees.
set least_output 30
set least_input 20
# The request and accept bus guarantees 5 ps more on both sides. The
# arbiter's capture registers sit behind a clock gate for each input and see
# the clock about 20 ps after its mean at FF, so at 20 ps most bus inputs
# there took a hold buffer, while these outputs leave their registers 43 ps
# or more after the mean without padding; at 45 and 35 the tiles' outputs
# took about 1,000 hold buffers each instead.
set least_bus_output 35
set least_bus_input 25
# the arbiter's grants keep 10 ps less on each side, for their setup at SS
set least_grant_input 10
set least_grant_output 20
# ingress ports take the top's 470 ps and 30 ps for its port buffer and wire
set ingress [expr {470 + 30}]

# The bus's 600 ps of top wire are shared as 50 across the channel between
# tiles, 200 through this tile's feedthrough and 350 through the corner band.
# The feedthrough inputs take what the launching side may use: the outer
# tile's requests and accepts leave it up to 250 ps after its clock and the
# arbiter's grants 200 ps, so they arrive here at 300 and 550 ps, and leave
# at 500 and 750 ps, which reach the arbiter at 850 ps (it allows 991) and
# the outer tile at 800 ps (it allows 941).
set channel 50
set feedthrough 200
set corner_band 350
set feedthrough_in [expr {$period - $setup_uncertainty - $bus_registered + $channel}]
set feedthrough_out [expr {$period - $setup_uncertainty - $feedthrough_in - $feedthrough}]
set grant_feedthrough_in [expr {$pin_share + $corner_band}]
set grant_feedthrough_out [expr {$period - $setup_uncertainty - $grant_feedthrough_in - $feedthrough}]

# request and accept bus to the arbiter, grants back
set_output_delay {*}$outside -max $bus_registered [get_ports {req_valid* req_key* acc_valid* acc_output*}]
set_output_delay {*}$outside -min -$least_bus_output [get_ports {req_valid* req_key* acc_valid* acc_output*}]
set_input_delay {*}$outside -max $registered [get_ports {gnt_valid*}]
set_input_delay {*}$outside -min $least_grant_input [get_ports {gnt_valid*}]

# feedthrough of the next tile outward
set_input_delay {*}$outside -max $feedthrough_in [get_ports {ft_req_valid_in* ft_req_key_in* ft_acc_valid_in* ft_acc_output_in*}]
set_input_delay {*}$outside -min $least_bus_input [get_ports {ft_req_valid_in* ft_req_key_in* ft_acc_valid_in* ft_acc_output_in*}]
set_output_delay {*}$outside -max $feedthrough_out [get_ports {ft_req_valid_out* ft_req_key_out* ft_acc_valid_out* ft_acc_output_out*}]
set_output_delay {*}$outside -min -$least_bus_output [get_ports {ft_req_valid_out* ft_req_key_out* ft_acc_valid_out* ft_acc_output_out*}]
set_input_delay {*}$outside -max $grant_feedthrough_in [get_ports {ft_gnt_valid_in*}]
set_input_delay {*}$outside -min $least_grant_input [get_ports {ft_gnt_valid_in*}]
set_output_delay {*}$outside -max $grant_feedthrough_out [get_ports {ft_gnt_valid_out*}]
set_output_delay {*}$outside -min -$least_grant_output [get_ports {ft_gnt_valid_out*}]

# ingress managers
set_input_delay {*}$outside -max $ingress [get_ports {enq_valid* enq_data* deq_ready*}]
set_input_delay {*}$outside -min $least_input [get_ports {enq_valid* enq_data* deq_ready*}]
set_output_delay {*}$outside -max $ingress [get_ports {enq_ready* deq_valid* deq_data*}]
set_output_delay {*}$outside -min 0 [get_ports {enq_ready* deq_valid* deq_data*}]

# reset, cell start and configuration from the top's registers
set_input_delay {*}$outside -max $registered [get_ports {rst_n cell_start cfg_valid cfg_write cfg_input* cfg_flow* cfg_wdata* cfg_input_enable*}]
set_input_delay {*}$outside -min $least_input [get_ports {rst_n cell_start cfg_valid cfg_write cfg_input* cfg_flow* cfg_wdata* cfg_input_enable*}]
set_output_delay {*}$outside -max $registered [get_ports {cfg_ready cfg_error cfg_rdata* cfg_init_done}]
set_output_delay {*}$outside -min 0 [get_ports {cfg_ready cfg_error cfg_rdata* cfg_init_done}]

# scan chain ends
set_input_delay {*}$outside -max $registered [get_ports {scan_in*}]
set_input_delay {*}$outside -min $least_input [get_ports {scan_in*}]
set_output_delay {*}$outside -max $registered [get_ports {scan_out*}]
set_output_delay {*}$outside -min -$least_output [get_ports {scan_out*}]
