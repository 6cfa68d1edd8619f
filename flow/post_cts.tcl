# Repair behind the clock trees

set stage_input $::env(STAGE_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# Clock trunk
# The chain of single buffers from the southwest pin to the first branch
# carries clk_core across most of the die, so its nets get double width and
# spacing.
set block [ord::get_db_block]
set net [[$block findBTerm clk_core] getNet]
set trunk {}
while {1} {
    lappend trunk $net
    set loads [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}]
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm X] getNet]
}
create_ndr -name clock_trunk -width *2 -spacing *2
foreach net $trunk {
    assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk] nets, from [[lindex $trunk 0] getName] to [[lindex $trunk end] getName]"

# Slew and load
# The flight revision lowers the slew limit to 0.75 ns with few cells free
# to change, so the margin leaves few nets above 0.8 ns.
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)

# Setup and hold at both corners
# Hold into the SRAMs reads worse at sign-off than here, and the flight
# revision adds 20 ps of hold uncertainty, hence the hold margin.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

detailed_placement
check_placement -verbose

# Reports
estimate_parasitics -placement
set reports $::env(STAGE_OUTPUT)
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports.hold.txt

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
