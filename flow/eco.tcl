# ECO on the routed database, before fill

set stage_input $::env(STAGE_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
source $::env(TRUNK_LAYERS_TCL)

set block [ord::get_db_block]
set reports $::env(STAGE_OUTPUT)

# Clock trunk
# Every clk_core sink lies behind the four trunk drivers, and three of them
# were sg13g2_buf_8 on 0.12 to 0.15 pF of trunk wire. The largest buffer
# there takes the whole tree earlier by about 0.12 ns (estimated on route3)
# and leaves the skew as it was.
set resized {}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_trunk"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] ne $::env(ECO_TRUNK_BUFFER)} {
            puts "clock trunk: [$inst getName] [[$inst getMaster] getName] -> $::env(ECO_TRUNK_BUFFER)"
            replace_cell [$inst getName] $::env(ECO_TRUNK_BUFFER)
            lappend resized $inst
        }
    }
}

# Legalize the resized cells alone: everything else is held in place.
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        if {[lsearch -exact $resized $inst] < 0} {
            $inst setPlacementStatus LOCKED
        }
    }
}
detailed_placement
foreach inst $placed {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Supply vias over SRAM pins
# The global-routing stage takes these out before routing; on a database
# routed before it did, the ECO takes them out here and routes the pins'
# nets again.
source $::env(FLOW_DIR)/pin_vias.tcl
set reroute [remove_pin_vias $block $::env(PIN_VIA_CLEARANCE)]

# Nets to route again: those of the resized cells, those at the pins above,
# and those that sign-off's extraction read as open (ECO_REROUTE_NETS). A
# name that is not in the design stops the stage.
foreach inst $resized {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend reroute $net
        }
    }
}
foreach name $::env(ECO_REROUTE_NETS) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "ECO_REROUTE_NETS: no net $name in the design"
    }
    lappend reroute $net
}
set reroute [lsort -unique $reroute]
puts "rerouting [llength $reroute] nets: [lmap net $reroute {$net getName}]"

global_route -start_incremental
foreach net $reroute {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $reports.route.rpt

# Repair under sign-off's reading of the wires
# Only cells that the repair adds or resizes may move, and their nets are
# routed again.
source $::env(ECO_EXTRACT_TCL)
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
        && [lindex [dict get $before [$inst getName]] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
set changed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
    set name [$inst getName]
    if {![dict exists $before $name]
        || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        lappend changed $inst
    }
}
set touched {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched $net
        }
    }
}
set touched [lsort -unique $touched]
puts "repair: [llength $changed] cells added, resized or moved, [llength $touched] nets routed again"
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $reports.route.rpt
check_placement -verbose

source $::env(ECO_EXTRACT_TCL)
report_worst_slack -max
report_tns
report_check_types -max_slew -max_capacitance -violators

# Remaining markers and antennas
drt::check_drc -output_file $reports.drc.rpt
check_antennas -report_file $reports.antenna.rpt

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
