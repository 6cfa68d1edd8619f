# Clock trees

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/load_corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Clock gates at their registers
# Placement puts each of the 4,689 clock gates near its enable logic, and
# the tree below a gate then starts there: on route6 the latest sink, a flop
# 140 um from the trunk's end, got its clock from a gate about 670 um away. Each
# gate moves to the middle of the cells that it clocks before the tree is
# built, and detailed placement makes room.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs 0.0
    set ys 0.0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
        set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
        incr loads
    }
    if {$loads == 0} continue
    $inst setLocation [expr {round($xs / $loads)}] [expr {round($ys / $loads)}]
    incr moved
}
puts "clock gates moved to their registers: $moved"
detailed_placement
check_placement -verbose

# The Liberty fanout limit of 8 binds the clock nets too, so clusters hold
# at most 8 sinks. The skew bound keeps the builder from trading skew for
# data slack, which the flight revision could not take back on a frozen tree.
# sg13g2_buf_2 is left out: on the latest paths each of its stages cost
# 0.15 to 0.19 ns, also where it drove a buffer 4 um away. So is
# sg13g2_buf_4, whose three stages on the latest path of route12 cost 0.17 to
# 0.21 ns each.
clock_tree_synthesis -buf_list {sg13g2_buf_8 sg13g2_buf_16} \
    -sink_clustering_size 8 -max_skew $::env(CTS_MAX_SKEW) -max_sink_slew $::env(CTS_SINK_SLEW) \
    -apply_ndr none

estimate_parasitics -placement
report_clock_skew
report_wns
report_worst_slack -min

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
