# Insertion delay, skew and hold buffers of a routed layout at the slow corner

set stage_input $::env(STAGE_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/via_resistance.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing

# Insertion delay and skew
# The SRAMs' clock pins are sinks of the same tree and count here too.
set latencies {}
foreach pin [all_registers -clock clk_core -clock_pins] {
    lappend latencies [get_property $pin arrival_max_rise]
}
set latency [tcl::mathfunc::max {*}$latencies]
set skew [expr {$latency - [tcl::mathfunc::min {*}$latencies]}]

# Hold buffer share
# Hold repair names its cells hold<N>; fillers are no cells here.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_cells
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]

set limits [list $::env(LATENCY_LIMIT) $::env(SKEW_LIMIT) $::env(HOLD_SHARE_LIMIT)]
lassign $limits latency_limit skew_limit share_limit
set report [open $::env(REPORT) w]
puts $report [format "clk_core insertion delay  %.3f ns  limit %.3f ns" $latency $latency_limit]
puts $report [format "clk_core skew             %.3f ns  limit %.3f ns  over %d sinks" $skew $skew_limit [llength $latencies]]
puts $report [format "hold buffers              %.2f %%    limit %.2f %%  %d cells, %.0f of %.0f um2" \
    $hold_share $share_limit $hold_cells $hold_area $cell_area]
set failed [expr {$latency > $latency_limit || $skew > $skew_limit || $hold_share > $share_limit}]
puts $report [expr {$failed ? "FAIL" : "PASS"}]
close $report

if {$failed} {
    exit 1
}
