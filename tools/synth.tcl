# gatesyn script: gatesyn tools/synth.tcl OUT_DIR SDC RTL_FILES..

set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
set platform $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

set_thread_count $::env(THREADS)

# Libraries
# The clock gate stays usable although the platform bars it: inferred gates
# need its test enable, which the scan step ties to scan_en.
read_liberty -dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf*} \
    $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}

# Design
read_rtl -top ief $rtl_files
# The sample history is kept in flip-flops, 288 words of 24 bits per macro channel.
set_memory_limit 8192
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -cells sg13g2_slgcp_1 -max_bits $::env(GATE_MAX_BITS)

read_sdc -read_dir /opt/signoff $sdc_file

# gatesyn gates no register whose asynchronous reset it cannot time (SEQ-011
# counts them as untimed), and the mode's reset bounds and case analysis leave
# it so. For the build alone the reset ports and test_mode are timed as
# ordinary clocked inputs.
unset_path_exceptions -from [get_ports {rst_core_n rst_pkt_n}]
set_input_delay -clock clk_core 0 [get_ports {rst_core_n test_mode scan_en}]
set_input_delay -clock clk_pkt 0 [get_ports rst_pkt_n]

synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/ief.v
report_cell_usage > $out_dir/cell_usage.txt
report_checks -path_count 5 > $out_dir/timing.txt
report_wns > $out_dir/wns.txt
