# Clock insertion delay at the sinks of a routed layout, at one corner

set_thread_count $::env(THREADS)
set stage_input $::env(STAGE_INPUT)
set corner $::env(CORNER)

# Libraries
# One corner per run, because with several corners loaded the fast
# corner's figures came out with the slow delays. The SRAMs' fast views
# are characterized at -55 C.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$cell_corner.lib
foreach macro $::env(MACROS) {
    read_liberty $::env(SRAM_DIR)/lib/${macro}_$macro_corner.lib
}

read_db $stage_input

# Constraints and wires
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_DIR)/via_resistance.tcl
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# The top balances against nominal delays and applies its own variation,
# so the constraints' derates are taken off before anything is timed.
unset_timing_derate

# Sinks
# The SRAMs' clock pins are among the registers' clock pins. Their cells
# read is_macro 0 here, so they are told apart by their masters.
set sinks {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    dict set sinks "$name flop" {}
    dict set sinks "$name sram" {}
    foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
        set master [get_property [$pin instance] ref_name]
        set class [expr {$master in $::env(MACROS) ? "sram" : "flop"}]
        dict lappend sinks "$name $class" $pin
    }
}

# Report
set report [open $::env(REPORT) w]
puts $report [format "%-9s %-6s %-5s %6s %9s %9s %9s" clock corner sinks count min max mean]
set found 0
dict for {key pins} $sinks {
    lassign $key name class
    if {![llength $pins]} {
        puts $report [format "%-9s %-6s %-5s %6d %9s %9s %9s" $name $corner $class 0 - - -]
        continue
    }
    set early [lmap pin $pins {get_property $pin arrival_min_rise}]
    set late [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean [expr {([tcl::mathop::+ {*}$early] + [tcl::mathop::+ {*}$late]) / (2.0 * [llength $pins])}]
    puts $report [format "%-9s %-6s %-5s %6d %9.3f %9.3f %9.3f" $name $corner $class [llength $pins] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late] $mean]
    incr found [llength $pins]
}
close $report

# A layout or constraint set that gives no sinks must not read as a result.
if {$found == 0} {
    puts "Error: clock_insertion.tcl found no clock sinks"
    exit 1
}
