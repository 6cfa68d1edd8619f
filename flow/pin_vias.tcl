# Supply vias at SRAM pins
# Global routing cuts each strap's via row back to a 20 um stack every
# 100 um (global_route.tcl). On route3 one such stack from the rail to
# Metal5 sat 1.5 um above lane 1's workspace pins, where their wires must
# leave the macro, and caused all 12 router markers. A stack outside the
# macros that comes within PIN_VIA_CLEARANCE of a macro's signal pin is
# taken out; the vias onto the macros' own supply pins stay, and each strap
# keeps its other stacks. Returns the nets of the pins so cleared.
proc remove_pin_vias {block clearance_um} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clearance [expr {round($clearance_um * $dbu)}]
    set nets {}
    set pin_boxes {}
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            lappend pin_boxes [list $net [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
    set removed 0
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] || [$box getBlockVia] eq "NULL"} continue
                set inside 0
                foreach macro $macro_boxes {
                    lassign $macro x0 y0 x1 y1
                    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        set inside 1
                    }
                }
                if {$inside} continue
                set hit 0
                foreach pin $pin_boxes {
                    lassign $pin net x0 y0 x1 y1
                    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                        lappend nets $net
                        set hit 1
                    }
                }
                if {$hit} {
                    odb::dbSBox_destroy $box
                    incr removed
                }
            }
        }
    }
    puts "supply vias at macro pins: $removed removed"
    return [lsort -unique $nets]
}
