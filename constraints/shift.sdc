# Scan shift mode

# Clocks
# Both clocks shift at 25 MHz from the tester.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_pkt -period 40.0 [get_ports clk_pkt]
set_clock_uncertainty -setup 0.23 [all_clocks]
set_clock_uncertainty -hold 0.04 [all_clocks]

# Scan is shifting and the reset synchronizers are bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Electrical limits and the outside of the ports
set_max_transition 1.0 [current_design]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan ports
# Chains 0 to 14 shift on clk_core and chain 15 on clk_pkt.
set core_outside [at_mean_arrival clk_core]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 10.0 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 10.0 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs

set packet_outside [at_mean_arrival clk_pkt]
set_input_delay {*}$packet_outside -max 10.0 [get_ports {scan_in[15]}]
set_input_delay {*}$packet_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$packet_outside -max 10.0 [get_ports {scan_out[15]}]
set_output_delay {*}$packet_outside -min 0.0 [get_ports {scan_out[15]}]

# Channelizer port
# The functional ports keep their budgets while the chains shift.
set channel_inputs [get_ports {chan_valid chan_data[*]}]
set_input_delay {*}$core_outside -max 2.7 $channel_inputs
set_input_delay {*}$core_outside -min 0.0 $channel_inputs
set_output_delay {*}$core_outside -max 2.7 [get_ports chan_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports chan_ready]

# Result port
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$packet_outside -max 9.0 [get_ports res_ready]
set_input_delay {*}$packet_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$packet_outside -max 9.0 $result_outputs
set_output_delay {*}$packet_outside -min 0.0 $result_outputs

# Resets
# With the synchronizers bypassed each reset port drives the clear pins of
# its domain directly; the ports stay asynchronous and are held to one
# clk_core period.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {rst_core_n rst_pkt_n}]
# No hold check on the raw resets.
set_false_path -hold -from [get_ports {rst_core_n rst_pkt_n}]

# Result FIFO crossing
# The pointer and entry paths between the clocks exist in shift too, and
# keep the functional bound. The peer resets come straight from the ports
# here, under the reset bounds above.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells -hierarchical u_egress.pointer_sync*u_write_sync.stage1*]
# The read pointer crosses back the same way.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_pkt] -to [get_cells -hierarchical u_egress.pointer_sync*u_read_sync.stage1*]
# FIFO entries are written on clk_core and read into the result register on clk_pkt.
set_max_delay 7.692 -ignore_clock_latency -from [get_clocks clk_core] -to [get_cells -hierarchical *res_data*]
# No hold check into the clk_pkt side of the FIFO.
set_false_path -hold -from [get_clocks clk_core] -to [get_cells -hierarchical {u_egress.pointer_sync*u_write_sync.stage1* *res_data*}]
# No hold check into the clk_core side of the FIFO.
set_false_path -hold -from [get_clocks clk_pkt] -to [get_cells -hierarchical u_egress.pointer_sync*u_read_sync.stage1*]
