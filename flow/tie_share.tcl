# Shared tie cells
#
# Up to here every constant pin has a tie cell of its own, placed by global
# placement next to its load. Here the loads of each tie kind, but for macro
# pins, are collected
# in square tiles of TIE_TILE um, and each tile's loads, taken from west to
# east, get
# one tie cell for every TIE_FANOUT of them, placed at their centre. The tile
# bounds the wire of a tie net, and with it the net's capacitance. Detailed
# placement then legalizes the new cells.

proc share_ties {block master_name pin_name fanout tile} {
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set master [$db findMaster $master_name]
    set tile_dbu [expr {round($tile * $dbu)}]

    # Loads and old ties
    # A macro pin keeps a tie cell of its own, which repair places at the
    # pin; repair would split such a pin off a shared tie anyway.
    set old_ties {}
    set kept 0
    set tiles [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set net [[$inst findITerm $pin_name] getNet]
        if {$net ne "NULL"} {
            set to_macro 0
            foreach load [$net getITerms] {
                if {[$load getInst] ne $inst && [[[$load getInst] getMaster] isBlock]} {
                    set to_macro 1
                }
            }
            if {$to_macro && [llength [$net getITerms]] == 2} {
                incr kept
                continue
            }
        }
        lappend old_ties $inst
        if {$net eq "NULL"} continue
        foreach load [$net getITerms] {
            if {[$load getInst] eq $inst} continue
            set box [[$load getInst] getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            dict lappend tiles [list [expr {$x / $tile_dbu}] [expr {$y / $tile_dbu}]] [list $load $x $y]
        }
        foreach port [$net getBTerms] {
            error "tie share: $master_name [$inst getName] drives port [$port getName]"
        }
    }

    set loads 0
    foreach inst $old_ties {
        set net [[$inst findITerm $pin_name] getNet]
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            foreach load [$net getITerms] {
                $load disconnect
            }
            odb::dbNet_destroy $net
        }
    }

    # New ties
    set made 0
    set largest 0
    foreach key [lsort [dict keys $tiles]] {
        set members [lsort -integer -index 1 [lsort -integer -index 2 [dict get $tiles $key]]]
        for {set first 0} {$first < [llength $members]} {incr first $fanout} {
            set group [lrange $members $first [expr {$first + $fanout - 1}]]
            set xs 0
            set ys 0
            foreach member $group {
                lassign $member load x y
                incr xs $x
                incr ys $y
            }
            set count [llength $group]
            set name "tie_${master_name}_$made"
            set tie [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$tie findITerm $pin_name] connect $net
            foreach member $group {
                [lindex $member 0] connect $net
            }
            $tie setLocation [expr {$xs / $count}] [expr {$ys / $count}]
            $tie setPlacementStatus PLACED
            incr made
            incr loads $count
            set largest [expr {max($largest, $count)}]
        }
    }
    puts "tie share: $master_name [llength $old_ties] cells to $made for $loads pins, at most $largest pins each; $kept kept at macro pins"
}

set block [ord::get_db_block]
share_ties $block sg13g2_tielo L_LO $::env(TIE_FANOUT) $::env(TIE_TILE)
share_ties $block sg13g2_tiehi L_HI $::env(TIE_FANOUT) $::env(TIE_TILE)
