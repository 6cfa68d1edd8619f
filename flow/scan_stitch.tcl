# Scan chains by placement, and the scan_en buffer tree

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock domains
# A register's clock is traced back through clock gates and buffers to its port.
proc clock_source {net} {
    while {$net ne "NULL"} {
        foreach port [$net getBTerms] {
            return [$port getName]
        }
        set next NULL
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} continue
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp* $master]} {
                set next [[$inst findITerm CLK] getNet]
            } elseif {[regexp {^sg13g2_(buf|inv|clkbuf|clkinv)_} $master]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set flops [dict create]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {![info exists source($net)]} {
        set source($net) [clock_source $net]
    }
    lassign [$inst getLocation] x y
    dict lappend flops $source($net) [list $inst [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach clock [dict keys $flops] {
    if {$clock ni {clk_core clk_pkt}} {
        error "scan stitch: [llength [dict get $flops $clock]] flip-flops on clock '$clock'"
    }
}

# Chain order
# Each chain walks up the west half of its strip and down the east half, in
# rows of 20 um that alternate in direction, so both ends lie at the bottom.
proc serpentine {members upward} {
    set ordered {}
    set rows [dict create]
    foreach member $members {
        dict lappend rows [expr {int([lindex $member 2] / 20.0)}] $member
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$upward} {
        set keys [lreverse $keys]
    }
    set eastward 1
    foreach key $keys {
        set row [lsort -real -index 1 [dict get $rows $key]]
        if {!$eastward} {
            set row [lreverse $row]
        }
        lappend ordered {*}$row
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

proc chain_order {members} {
    set members [lsort -real -index 1 $members]
    set half [expr {[llength $members] / 2}]
    set order [concat [serpentine [lrange $members 0 [expr {$half - 1}]] 1] \
        [serpentine [lrange $members $half end] 0]]
    # A chain must not end on a synchronizer's first stage, whose output
    # would then reach scan_out as well as the second stage.
    set last [expr {[llength $order] - 1}]
    while {[string match *stage1* [[lindex $order $last 0] getName]]} {
        incr last -1
    }
    return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

set core_flops [lsort -real -index 1 [dict get $flops clk_core]]
set core_chains $::env(CORE_CHAINS)
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * [llength $core_flops] / $core_chains}]
    set last [expr {($chain + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [list clk_core [chain_order [lrange $core_flops $first $last]]]
}
lappend chains [list clk_pkt [chain_order [dict get $flops clk_pkt]]]

# Scan pins
# The scan pins stay on the south edge under the spine, in the order of
# their chains from west to east.
set spine_left 0
set spine_right [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$master getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        set spine_left [expr {max($spine_left, [$box xMax])}]
    } else {
        set spine_right [expr {min($spine_right, [$box xMin])}]
    }
}
set spine_left [expr {double($spine_left) / $dbu + 40.0}]
set spine_right [expr {double($spine_right) / $dbu - 40.0}]
set pin_step [expr {($spine_right - $spine_left) / [llength $chains]}]

proc port_net {block name} {
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $port connect $net
    }
    return $net
}

proc output_net {block inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan"]
        $pin connect $net
    }
    return $net
}

proc remove_unloaded_tie {net} {
    if {$net eq "NULL"} {
        return
    }
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [[[[lindex $pins 0] getInst] getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}} {
        odb::dbInst_destroy [[lindex $pins 0] getInst]
        odb::dbNet_destroy $net
    }
}

# Stitch
set test_mode [[$block findBTerm test_mode] getNet]
set and_master [$db findMaster sg13g2_and2_1]
set report [open $::env(STAGE_OUTPUT).chains.txt w]
puts $report "chain\tclock\tlength\tfirst\tlast"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    lassign [lindex $chains $chain] clock members
    set scan_in [format "scan_in\[%d\]" $chain]
    set scan_out [format "scan_out\[%d\]" $chain]
    set x [expr {round(($spine_left + ($chain + 0.5) * $pin_step) / 0.48) * 0.48}]
    place_pin -pin_name $scan_in -layer Metal2 -location [list $x 0.36] -pin_size {0.2 0.72}
    place_pin -pin_name $scan_out -layer Metal2 -location [list [expr {$x + 4.8}] 0.36] -pin_size {0.2 0.72}

    set previous [port_net $block $scan_in]
    foreach member $members {
        set inst [lindex $member 0]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $block $inst]
    }

    # scan_out is held at 0 outside the scan modes.
    # The RTL ties scan_out low. That driver goes with its net, because a
    # Verilog netlist names the net after the port and would see two drivers.
    set port [$block findBTerm $scan_out]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal] && [llength [$old getITerms]] == 1} {
                set driver [$iterm getInst]
                set input [$driver findITerm A]
                set tie_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
                odb::dbInst_destroy $driver
                remove_unloaded_tie $tie_net
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    set out_net [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $out_net
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm X] connect $out_net
    $gate setLocation [expr {round($x * $dbu)}] [expr {round(20.0 * $dbu)}]
    $gate setPlacementStatus PLACED

    puts $report [format "%d\t%s\t%d\t%s\t%s" $chain $clock [llength $members] \
        [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
}
close $report

# scan_en tree
# Every scan flip-flop and clock gate reads scan_en, far over the fanout
# limit of 8. Timing repair in global placement buffered it without regard
# to test, so that tree is taken out and groups of at most 8 neighbours get
# a buffer each, level by level.
proc split_groups {sinks} {
    if {[llength $sinks] <= 8} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -real -index [expr {$wide >= $tall ? 1 : 2}] $sinks]
    set groups [expr {([llength $sorted] + 7) / 8}]
    set cut [expr {round(double([llength $sorted]) * ($groups / 2) / $groups)}]
    return [concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]]] \
        [split_groups [lrange $sorted $cut end]]]
}

set scan_enable [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set nets [list $scan_enable]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend nets [[$inst findITerm [expr {[string match *buf* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
        } else {
            lassign [$inst getLocation] x y
            lappend sinks [list $pin [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
}
foreach inst $old_buffers {
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net ne "NULL" && [$pin isOutputSignal]} {
            foreach load [$net getITerms] {
                $load disconnect
            }
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
foreach sink $sinks {
    set pin [lindex $sink 0]
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    $pin connect $scan_enable
}

set sink_count [llength $sinks]
set level 0
set buffers 0
while {[llength $sinks] > 8} {
    incr level
    set master [$db findMaster [expr {$level == 1 ? "sg13g2_buf_2" : "sg13g2_buf_4"}]]
    set next {}
    set index 0
    foreach group [split_groups $sinks] {
        # Buffer and net take different names, since a Verilog netlist
        # cannot hold a cell and a wire of one name.
        set buffer [odb::dbInst_create $block $master "scan_en_tree_${level}_$index"]
        set net [odb::dbNet_create $block "scan_en_net_${level}_$index"]
        set x 0.0
        set y 0.0
        foreach sink $group {
            set pin [lindex $sink 0]
            $pin disconnect
            $pin connect $net
            set x [expr {$x + [lindex $sink 1]}]
            set y [expr {$y + [lindex $sink 2]}]
        }
        set x [expr {$x / [llength $group]}]
        set y [expr {$y / [llength $group]}]
        [$buffer findITerm X] connect $net
        set input [$buffer findITerm A]
        $input connect $scan_enable
        $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
        $buffer setPlacementStatus PLACED
        lappend next [list $input $x $y]
        incr index
        incr buffers
    }
    set sinks $next
}
puts "scan stitch: [llength $chains] chains, scan_en tree of $buffers buffers in $level levels for $sink_count sinks, [llength $old_buffers] buffers removed"

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
