# Global routing, and repair on its wires

set stage_input $::env(STAGE_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
source $::env(TRUNK_LAYERS_TCL)

# Supply via rows
# The grid joins each Metal5 strap to the rail under it with one via row
# along the strap's whole length, which closes Metal2 to Metal4 there to
# every vertical wire. Each such row is cut back to a 20 um via every 100 um;
# the rails keep their stacks up to TopMetal1 as well.
set block [ord::get_db_block]
set rows {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] && [$box getBlockVia] ne "NULL"
                && [regexp {^via([1-4])_(\d)_(\d+)_220_} [[$box getBlockVia] getName] -> bottom top length]
                && $length > 20160} {
                lappend rows [list $swire $box [$block findVia via${bottom}_${top}_20160_220_1_49_410_410]]
            }
        }
    }
}
foreach row $rows {
    lassign $row swire box short
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [expr {[$box xMin] + 40000}]} {$x + 10080 < [$box xMax]} {incr x 100000} {
        odb::dbSBox_create $swire $short $x $y STRIPE
    }
    odb::dbSBox_destroy $box
}
puts "supply via rows: [llength $rows] cut back"

# No stack may block the wires that leave a macro's signal pins: with them,
# detailed routing kept 12 to 19 markers at lane 1's workspace pins until its
# time ran out, and where it stopped varied from run to run.
source $::env(FLOW_DIR)/pin_vias.tcl
remove_pin_vias $block $::env(PIN_VIA_CLEARANCE)

check_power_grid -net VDD
check_power_grid -net VSS

# Capacity
# Metal2 carries the pin access of every row and the SRAMs' pins, so it is
# derated most. Crowding Metal2 slows detailed routing far more than it
# helps global routing.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

set reports $::env(STAGE_OUTPUT)
global_route -congestion_report_file $reports.congestion.rpt

# Repair on the routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion.rpt

# Antennas
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose

# Reports
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports.hold.txt

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
