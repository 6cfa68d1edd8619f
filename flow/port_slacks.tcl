# Worst setup and hold slack at each signal port of the final netlist, at one corner

set corner [expr {[info exists ::env(SLACK_CORNER)] ? $::env(SLACK_CORNER) : "slow"}]
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
}
read_verilog $::env(NETLIST)
link_design ief
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4

# Unconstrained ports read INF, and the clock ports are left out
set report [open $::env(REPORT) w]
puts $report "# port setup hold (ns), $::env(SLACK_SDC)"
set names [lmap port [concat [all_inputs -no_clocks] [all_outputs]] { get_full_name $port }]
foreach name [lsort -dictionary $names] {
    set port [get_ports $name]
    puts $report "$name [get_property $port slack_max] [get_property $port slack_min]"
}
close $report
