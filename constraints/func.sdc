# Functional mode

# Clocks
create_clock -name clk_core -period 7.692 [get_ports clk_core]
create_clock -name clk_pkt -period 20.0 [get_ports clk_pkt]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Scan is idle in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits and the outside of the ports
set_max_transition 1.0 [current_design]
set channel_inputs [get_ports {chan_valid chan_data[*]}]
set result_outputs [get_ports {res_valid res_data[*]}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Channelizer port
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 2.7 $channel_inputs
set_input_delay {*}$core_outside -min 0.0 $channel_inputs
set_output_delay {*}$core_outside -max 2.7 [get_ports chan_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports chan_ready]

# Result port
set packet_outside [at_mean_arrival clk_pkt]
set_input_delay {*}$packet_outside -max 9.0 [get_ports res_ready]
set_input_delay {*}$packet_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$packet_outside -max 9.0 $result_outputs
set_output_delay {*}$packet_outside -min 0.0 $result_outputs

# Scan ports
# The scan inputs are held low outside the scan modes, like scan_en.
set_case_analysis 0 [get_ports scan_in*]

# Resets
# Both reset ports are asynchronous and enter through synchronizers, so each
# path from them is held to one clk_core period instead of a clocked check.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {rst_core_n rst_pkt_n}]
# No hold check on the raw resets, for the same reason.
set_false_path -hold -from [get_ports {rst_core_n rst_pkt_n}]

# Result FIFO crossing
# The write pointer reaches clk_pkt as a Gray code through a two-flop
# synchronizer, so one clk_core period bounds its skew across bits.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells -hierarchical u_egress.pointer_sync*u_write_sync.stage1*]
# The read pointer crosses back the same way.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_cells -hierarchical u_egress.pointer_sync*u_read_sync.stage1*]
# An entry is written at least four clk_pkt edges before the synchronized
# write pointer lets the read side load it, so its data path only needs a bound.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells -hierarchical *res_data*]
# The Gray pointers and FIFO entries hold still for the synchronizer, so no hold check applies.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells -hierarchical {u_egress.pointer_sync*u_write_sync.stage1* *res_data*}]
# The same for the read pointer.
set_false_path -hold -from [get_clocks clk_pkt] -to [get_cells -hierarchical u_egress.pointer_sync*u_read_sync.stage1*]

# Peer resets
# Each synchronized reset enters the other domain through a local synchronizer.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells -hierarchical u_egress.u_core_reset_sync.stage1*]
# The result-side reset enters clk_core the same way.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_cells -hierarchical u_egress.u_pkt_reset_sync.stage1*]
# No hold check into the peer-reset synchronizers.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells -hierarchical u_egress.u_core_reset_sync.stage1*]
# The same for the result-side reset.
set_false_path -hold -from [get_clocks clk_pkt] -to [get_cells -hierarchical u_egress.u_pkt_reset_sync.stage1*]
