# Flight ECO on the routed base database: 0.75 ns slew and 60 ps hold uncertainty

set stage_input $::env(STAGE_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
source $::env(TRUNK_LAYERS_TCL)

set block [ord::get_db_block]
set reports $::env(STAGE_OUTPUT)

proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Base state
set base [cell_states $block]
set base_cells 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        incr base_cells
    }
}

# Frozen clock tree
# Every cell on a clock net, tree buffers, clock gates and sinks alike, is
# kept as it is, and the clock nets get no buffers. The repair then works
# on data nets only.
set clock_cells {}
set clock_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    lappend clock_nets $net
    foreach iterm [$net getITerms] {
        lappend clock_cells [$iterm getInst]
    }
}
set clock_cells [lsort -unique $clock_cells]
foreach net $clock_nets {
    $net setDoNotTouch 1
}
foreach inst $clock_cells {
    $inst setDoNotTouch 1
}
puts "clock tree: [llength $clock_nets] nets and [llength $clock_cells] cells held"

# One round of repair on the routed layout
# The round reads the ECO's extraction or the nominal one and runs the
# repairs given. Only the cells that these add or resize may move, and only
# their nets are routed again.
proc repair_round {block round extraction repairs} {
    set reports $::env(STAGE_OUTPUT)
    if {$extraction eq "eco"} {
        source $::env(ECO_EXTRACT_TCL)
    } else {
        extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
    }
    puts "round $round, $extraction extraction"
    report_worst_slack -max
    report_worst_slack -min
    report_check_types -max_slew -max_capacitance -violators > $reports.round$round.electrical.txt
    set slews $reports.round$round.slew.txt
    report_check_types -max_slew -max_count 1000 > $slews

    # The repairs shift neighbours aside to fit their cells, so every cell
    # is locked while they run and new cells take free sites.
    set start [cell_states $block]
    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            lappend placed $inst
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    eval $repairs
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }

    set placed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        lappend placed $inst
        set name [$inst getName]
        if {[dict exists $start $name]
            && [lindex [dict get $start $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst $placed {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set touched {}
    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $start $name]
            && [dict get $start $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched $net
            }
        }
    }
    set touched [lsort -unique $touched]
    puts "round $round: $changed cells changed, [llength $touched] nets routed again"
    foreach net $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $reports.route.rpt
}

# Drivers of the nets whose slew is still above the limit less the margin,
# from the round's report, get the largest buffer or inverter. Cells under
# dont_touch stay.
proc upsize_drivers {block slews} {
    set resized 0
    set report [open $slews]
    foreach line [split [read $report] "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-?[0-9.]+ \((MET|VIOLATED)\)} $line -> pin limit slew]} continue
        if {$slew <= $limit * (100 - $::env(FLIGHT_SLEW_MARGIN)) / 100.0} continue
        set slash [string last / $pin]
        if {$slash < 0} {
            set net [[$block findBTerm $pin] getNet]
        } else {
            # The timer prints bus brackets bare, the database keeps them escaped.
            set name [string range $pin 0 [expr {$slash - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
            }
            if {$inst eq "NULL"} {
                error "detour: no instance $name in the design"
            }
            set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {[$driver isDoNotTouch] || ![regexp {^sg13g2_(buf|inv)_(\d+)$} $master -> kind size]
                || $size >= 16} continue
            puts "detour: [$driver getName] $master -> sg13g2_${kind}_16 for $pin at $slew ns"
            replace_cell [$driver getName] sg13g2_${kind}_16
            incr resized
        }
    }
    close $report
    puts "detour: $resized drivers resized"
}

# Repair rounds
# The first round repairs slew, load, setup and hold on the ECO's extraction.
# Setup repair rebuilds no logic and leaves the clock tree alone, so that
# the netlist stays comparable register by register with the base. Its
# buffers are placed by estimated wires, and a few nets from the result
# registers to the east-edge ports are then routed far around the
# detector's floor memory and read over 1 ns. The later rounds read the
# nominal extraction, which sign-off exceeds by 10 to 14% on the worst slew
# pins, give the drivers of such nets the largest size, and repair what
# remains and hold behind that.
repair_round $block 1 eco {
    repair_design -slew_margin $::env(FLIGHT_SLEW_MARGIN) -cap_margin $::env(FLIGHT_CAP_MARGIN)
    repair_timing -setup -setup_margin $::env(FLIGHT_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_last_gasp
    repair_timing -hold -hold_margin $::env(FLIGHT_HOLD_MARGIN)
    repair_timing -setup -setup_margin $::env(FLIGHT_SETUP_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_last_gasp
}
repair_round $block 2 nominal {
    upsize_drivers $block $slews
    repair_design -slew_margin $::env(FLIGHT_SLEW_MARGIN) -cap_margin $::env(FLIGHT_CAP_MARGIN)
    repair_timing -hold -hold_margin $::env(FLIGHT_HOLD_MARGIN)
}
repair_round $block 3 nominal {
    upsize_drivers $block $slews
    repair_timing -hold -hold_margin $::env(FLIGHT_HOLD_MARGIN)
}

foreach net $clock_nets {
    $net setDoNotTouch 0
}
foreach inst $clock_cells {
    $inst setDoNotTouch 0
}

# Cells disturbed
# Counted after routing, so that any cell that the router's antenna repair
# adds is counted too.
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $base $name]} {
        incr added
    } elseif {[lindex [dict get $base $name] 0] ne [lindex $state 0]} {
        incr resized
    } elseif {[dict get $base $name] ne $state} {
        incr moved
    }
}
set removed 0
dict for {name state} $base {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
set disturbed [expr {$added + $resized + $moved + $removed}]
puts [format "flight ECO: %d standard cells added, %d resized, %d moved, %d removed: %d of %d (%.2f %%)" \
    $added $resized $moved $removed $disturbed $base_cells [expr {100.0 * $disturbed / $base_cells}]]

set final [cell_states $block]
foreach inst $clock_cells {
    set name [$inst getName]
    if {[dict get $final $name] ne [dict get $base $name]} {
        error "clock tree cell $name differs from the base layout"
    }
}

# Remaining markers and antennas
drt::check_drc -output_file $reports.drc.rpt
check_antennas -report_file $reports.antenna.rpt

# Fill
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Results
# The database and DEF go out ahead of extraction, as in the base finish.
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_OUTPUT).v

# Reports on the ECO's extraction
source $::env(ECO_EXTRACT_TCL)
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators > $reports.electrical.txt

# Reports on the nominal extraction
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.nominal.electrical.txt
report_check_types -max_slew -max_count 10 > $reports.slew.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports.hold.txt
report_checks -path_delay min -scenes slow -group_path_count 10 -digits 3 > $reports.hold_slow.txt
