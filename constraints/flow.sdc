# Layout flow: the functional mode with the test pins left free

source constraints/func.sdc

# Test pins
# The layout repair reads only this mode, so the scan and reset-bypass paths
# get repaired only if scan_en, test_mode and the scan inputs are left free
# here. Synthesis reads func.sdc instead and times the reset and test inputs
# in its own script. Sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_case_analysis [get_ports scan_in*]

# Scan ports
# The shift mode gives the tester 10 ns of a 40 ns period. Here the chains
# get the channelizer's budget at the functional clock, which is tighter
# for setup and the same for hold.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 2.7 $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0 $core_scan_inputs
set_output_delay {*}$core_outside -max 2.7 $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0 $core_scan_outputs
set_input_delay {*}$packet_outside -max 9.0 [get_ports {scan_in[15]}]
set_input_delay {*}$packet_outside -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$packet_outside -max 9.0 [get_ports {scan_out[15]}]
set_output_delay {*}$packet_outside -min 0.0 [get_ports {scan_out[15]}]

# Test control
# scan_en and test_mode change only with the clocks stopped, so they are
# bounded like the resets.
set_max_delay 7.692 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
# No hold check on the test controls, for the same reason.
set_false_path -hold -from [get_ports {scan_en test_mode}]
# test_mode only holds scan_out low outside the scan modes, so its path to
# those ports never carries data.
set_false_path -from [get_ports test_mode] -to [get_ports scan_out*]
