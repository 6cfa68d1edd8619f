# Clock power of a routed layout on a workload's activity, at the typical corner

set_thread_count $::env(THREADS)

# Libraries and layout
# MACRO_LIBS can name other typical views of the SRAMs. With the kit's own,
# whose read data arcs are rising_edge, the read data pins and their fanout
# keep no annotated activity.
read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
if {[info exists ::env(MACRO_LIBS)]} {
    set macro_libs $::env(MACRO_LIBS)
} else {
    set macro_libs [lmap macro $::env(MACROS) {expr {"$::env(SRAM_DIR)/lib/${macro}_typ_1p20V_25C.lib"}}]
}
foreach lib $macro_libs {
    read_liberty $lib
}
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $::env(STAGE_INPUT)
read_spef $::env(SPEF)
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Activity
# The file sets a density (toggles per second) and a duty for every pin, as
# the sign-off power run reads it. A pin that it leaves out would silently
# take the default activity, so every connected pin must be annotated.
# The file keeps its table in the namespace ::so, which it does not create.
namespace eval ::so {}
source $::env(ACTIVITY)
set scene [sta::cmd_scene]
set unannotated 0
foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL" || [[$pin instance] liberty_cell] eq "NULL"} continue
    if {[lindex [get_property $pin activity] 2] ne "user"} {
        incr unannotated
    }
}
if {$unannotated > 0} {
    error "clock power: $unannotated pins without activity from $::env(ACTIVITY)"
}

proc output_net {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        return [$pin net]
    }
    return NULL
}

proc pin_named {inst name} {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] eq $name} {
            return $pin
        }
    }
    error "clock power: [get_full_name $inst] has no pin $name"
}

# Clock network
# Each clock net is walked from its port through buffers, inverters and
# clock gates. A sink remembers the nearest gate above it, if any.
set nets {}
set tree {}
set gates {}
set flops {}
set srams {}
set others {}
foreach clock {clk_core clk_pkt} {
    set queue [list [list [get_nets $clock] port "" $clock]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net driver gate clock
        set loads [dict create tree 0.0 below 0.0 gate 0.0 flop 0.0 sram 0.0 other 0.0]
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            set inst [$pin instance]
            set cell [get_property $inst ref_name]
            set port [get_property $pin lib_pin_name]
            set cap [[$pin liberty_port] capacitance $scene max]
            if {[regexp {^sg13g2_(buf|inv)_} $cell]} {
                set kind [expr {$gate eq "" ? "tree" : "below"}]
                lappend tree [list $inst $kind]
                lappend queue [list [output_net $inst] $kind $gate $clock]
            } elseif {[string match sg13g2_slgcp_* $cell] && $port eq "CLK"} {
                set kind gate
                lappend gates [list $inst $clock $gate]
                lappend queue [list [output_net $inst] gate $inst $clock]
            } elseif {[regexp {^sg13g2_s?df} $cell] && $port eq "CLK"} {
                set kind flop
                lappend flops [list $inst $clock $gate]
            } elseif {[string match RM_* $cell]} {
                set kind sram
                lappend srams [list $inst $clock $gate]
            } else {
                set kind other
                lappend others "[get_full_name $pin] ($cell)"
            }
            dict set loads $kind [expr {[dict get $loads $kind] + $cap}]
        }
        lappend nets [list $net $driver $loads]
    }
}
puts "clock network: [llength $nets] nets, [llength $tree] buffers, [llength $gates] gates, [llength $flops] flip-flops, [llength $srams] SRAMs, [llength $others] other loads"
foreach other [lrange $others 0 9] {
    puts "  other load $other"
}

# Every flip-flop of the design must be a sink of a traced clock.
set all_flops 0
foreach inst [get_cells *] {
    if {[regexp {^sg13g2_s?df} [get_property $inst ref_name]]} {
        incr all_flops
    }
}
if {$all_flops != [llength $flops]} {
    error "clock power: [llength $flops] flip-flops reached from the clock ports, $all_flops in the design"
}

# Power by part
# A clock net's switching power goes to the driver for the wire (and its own
# output pin) and to each load's part for the load's pin capacitance, in
# the shares of the capacitances that the timer uses. Internal power and
# leakage stay with the cell that burns them.
set parts {tree below gate flop sram other}
foreach part [concat $parts port] {
    set internal($part) 0.0
    set switching($part) 0.0
    set leakage($part) 0.0
}
proc add_power {part values} {
    lassign $values inside switched leaks
    set ::internal($part) [expr {$::internal($part) + $inside}]
    set ::switching($part) [expr {$::switching($part) + $switched}]
    set ::leakage($part) [expr {$::leakage($part) + $leaks}]
}

foreach part {tree below gate} {
    set wire_power($part) 0.0
}
set voltage 1.2
set wire_total 0.0
set timer_switching 0.0
set estimated_switching 0.0
foreach item $nets {
    lassign $item net driver loads
    set wire [$net wire_capacitance $scene max]
    set pins [$net pin_capacitance $scene max]
    set total [expr {$wire + $pins}]
    set wire_total [expr {$wire_total + $wire}]
    set own $total
    dict for {part cap} $loads {
        set own [expr {$own - $cap}]
    }
    set pins_driven [get_pins -of_objects $net -filter "direction == output"]
    if {$driver eq "port"} {
        set density [lindex [get_property [get_ports [get_full_name $net]] activity] 0]
        set power [expr {0.5 * $voltage * $voltage * $density * $total}]
        add_power port [list 0.0 [expr {$power * $own / $total}] 0.0]
    } else {
        set inst [[lindex $pins_driven 0] instance]
        lassign [sta::instance_power $inst $scene] inside power leaks
        set density [lindex [get_property [lindex $pins_driven 0] activity] 0]
        set timer_switching [expr {$timer_switching + $power}]
        set estimated_switching [expr {$estimated_switching + 0.5 * $voltage * $voltage * $density * $total}]
        add_power $driver [list $inside [expr {$power * $own / $total}] $leaks]
        set wire_power($driver) [expr {$wire_power($driver) + $power * $wire / $total}]
    }
    dict for {part cap} $loads {
        add_power $part [list 0.0 [expr {$power * $cap / $total}] 0.0]
    }
}

# Registers on the workload
set register_internal 0.0
foreach item $flops {
    set values [sta::instance_power [lindex $item 0] $scene]
    set register_internal [expr {$register_internal + [lindex $values 0]}]
}
set sram_internal 0.0
foreach item $srams {
    set sram_internal [expr {$sram_internal + [lindex [sta::instance_power [lindex $item 0] $scene] 0]}]
}

# Gating and enables
# A gate's enable is the probability that its GATE pin is 1. The share of
# edges that it passes is the toggle rate of GCLK against CLK.
set gated_flops 0
set gated_srams 0
foreach item $flops {
    if {[lindex $item 2] ne ""} {
        incr gated_flops
    }
}
foreach item $srams {
    if {[lindex $item 2] ne ""} {
        incr gated_srams
    }
}
set behind [dict create]
foreach item [concat $flops $srams] {
    set gate [lindex $item 2]
    if {$gate ne ""} {
        dict incr behind [get_full_name $gate]
    }
}
set enable_sum 0.0
set passed_sum 0.0
set weighted_sum 0.0
set weight_total 0
set nested 0
set table [open $::env(REPORT).gates.tsv w]
puts $table "gate\tclock\tenable\tedges_passed\tregisters"
foreach item $gates {
    lassign $item inst clock upper
    if {$upper ne ""} {
        incr nested
    }
    set name [get_full_name $inst]
    set enable [lindex [get_property [pin_named $inst GATE] activity] 1]
    set clock_density [lindex [get_property [pin_named $inst CLK] activity] 0]
    set gated_density [lindex [get_property [pin_named $inst GCLK] activity] 0]
    set passed [expr {$clock_density > 0 ? $gated_density / $clock_density : 0.0}]
    set registers [expr {[dict exists $behind $name] ? [dict get $behind $name] : 0}]
    set enable_sum [expr {$enable_sum + $enable}]
    set passed_sum [expr {$passed_sum + $passed}]
    set weighted_sum [expr {$weighted_sum + $enable * $registers}]
    incr weight_total $registers
    puts $table [format "%s\t%s\t%.4f\t%.4f\t%d" $name $clock $enable $passed $registers]
}
close $table

# Clock edges alone
# Every other pin of the registers keeps its duty and loses its toggles.
# What internal power is left is what the clock pin costs on each edge,
# with the data held. For the SRAMs that is the Liberty model's access
# energy, which it books on the clock pin under the enables.
# All duties are read before the first change, because reading an activity
# after a change propagates the whole design's activity again.
set held {}
foreach item [concat $flops $srams] {
    foreach pin [get_pins -of_objects [lindex $item 0]] {
        if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
        if {[get_property $pin lib_pin_name] in {CLK A_CLK}} continue
        lappend held [list $pin [lindex [get_property $pin activity] 1]]
    }
}
foreach item $held {
    sta::set_power_pin_activity {*}[linsert $item 1 0.0]
}
set gated_internal 0.0
foreach item $flops {
    set edges [lindex [sta::instance_power [lindex $item 0] $scene] 0]
    set internal(flop) [expr {$internal(flop) + $edges}]
    if {[lindex $item 2] ne ""} {
        set gated_internal [expr {$gated_internal + $edges}]
    }
}
foreach item $srams {
    set internal(sram) [expr {$internal(sram) + [lindex [sta::instance_power [lindex $item 0] $scene] 0]}]
}

# Report
set gate_count [llength $gates]
set mw 1e3
set report [open $::env(REPORT) w]
proc line {text} {
    puts $::report $text
    puts $text
}
line "Clock power generated by flow/clock_power.tcl"
line "layout $::env(STAGE_INPUT)"
line "parasitics $::env(SPEF)"
line "activity $::env(ACTIVITY)"
line ""
line [format "flip-flops behind a clock gate  %d of %d (%.1f %%)" $gated_flops [llength $flops] \
    [expr {100.0 * $gated_flops / [llength $flops]}]]
line [format "SRAMs behind a clock gate       %d of %d" $gated_srams [llength $srams]]
line [format "clock gates                     %d, %d of them behind another gate" $gate_count $nested]
line [format "tree buffers                    %d, %d of them below a gate" [llength $tree] \
    [llength [lsearch -all -index 1 $tree below]]]
line [format "mean enable over gates          %.3f" [expr {$enable_sum / $gate_count}]]
line [format "mean enable by registers        %.3f over %d registers" [expr {$weighted_sum / $weight_total}] $weight_total]
line [format "mean share of edges passed      %.3f" [expr {$passed_sum / $gate_count}]]
line ""
line [format "%-34s %9s %9s %9s %9s" part internal switching leakage total]
set grand 0.0
foreach {part label} {tree "tree above the gates" below "tree below the gates" gate "clock gates and their wires" \
                      flop "flip-flop clock pins" sram "SRAM clock pins" other "other clock loads"} {
    set inside [expr {$part eq "sram" ? 0.0 : $internal($part)}]
    set sum [expr {$inside + $switching($part) + $leakage($part)}]
    set grand [expr {$grand + $sum}]
    line [format "%-34s %9.3f %9.3f %9.3f %9.3f" $label [expr {$inside * $mw}] \
        [expr {$switching($part) * $mw}] [expr {$leakage($part) * $mw}] [expr {$sum * $mw}]]
}
line [format "%-34s %39.3f" "clock power, SRAM edges apart" [expr {$grand * $mw}]]
line [format "%-34s %39.3f" "clock power with SRAM edges" [expr {($grand + $internal(sram)) * $mw}]]
line ""
set sign_off_group 0.0
foreach part {tree below gate} {
    set sign_off_group [expr {$sign_off_group + $internal($part) + $leakage($part)}]
}
set sign_off_group [expr {$sign_off_group + $timer_switching}]
line [format "tree and gate cells as instances  %.3f mW (the sign-off clock group)" [expr {$sign_off_group * $mw}]]
line [format "flip-flop internal power          %.3f mW on the workload, %.3f mW of it on clock edges" \
    [expr {$register_internal * $mw}] [expr {$internal(flop) * $mw}]]
line [format "  of it behind clock gates        %.3f mW" [expr {$gated_internal * $mw}]]
line [format "SRAM internal power               %.3f mW on the workload, %.3f mW of it on clock edges" \
    [expr {$sram_internal * $mw}] [expr {$internal(sram) * $mw}]]
line [format "clock wire capacitance            %.1f pF" [expr {$wire_total * 1e12}]]
line [format "wire switching                    %.3f mW above the gates, %.3f mW below, %.3f mW on GCLK nets" \
    [expr {$wire_power(tree) * $mw}] [expr {$wire_power(below) * $mw}] [expr {$wire_power(gate) * $mw}]]
line [format "clock port nets, driven outside   %.3f mW, not in the figures above" [expr {$switching(port) * $mw}]]
set ratio [expr {$timer_switching / $estimated_switching}]
line [format "switching by the timer against 0.5 C V2 f at %.2f V: %.4f" $voltage $ratio]
close $report

if {abs($ratio - 1.0) > 0.01} {
    error "clock power: the timer's switching power and the capacitances disagree by [format %.2f [expr {100.0 * ($ratio - 1.0)}]] %"
}
