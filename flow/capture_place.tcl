# Ring read registers beside their SRAM
#
# A ring's read data leaves the macro 6.4 to 6.6 ns after the clock and must
# go straight into a register beside it (timing budget). Placement put some
# of these registers 150 um from their pin, where a design-rule buffer on the
# long net cost the last 30 ps (route16). Each captured bit moves to just
# outside the halo in front of its A_DOUT pin; detailed placement legalizes.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set gap [expr {round(($::env(HALO) + 1.0) * $dbu)}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

set moved 0
set farthest 0.0
foreach inst [$block getInsts] {
    if {![regexp {^u_ring_port_(\d+)\.captured\\?\[(\d+)\\?\]} [$inst getName] -> ring bit]} continue
    set macro [$block findInst "u_ring_port_$ring.u_ram.macro"]
    if {$macro eq "NULL"} {
        error "capture place: no macro for [$inst getName]"
    }
    set pin NULL
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getName] eq "A_DOUT\[$bit\]"} {
            set pin $iterm
        }
    }
    if {$pin eq "NULL"} {
        error "capture place: u_ring_port_$ring.u_ram.macro has no pin A_DOUT\[$bit\]"
    }
    set pin_box [$pin getBBox]
    set macro_box [$macro getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$y - [$macro_box yMin] > [$macro_box yMax] - $y} {
        set to_y [expr {[$macro_box yMax] + $gap}]
    } else {
        set to_y [expr {[$macro_box yMin] - $gap - $row_height}]
    }
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($old_x - $x) + abs($old_y - $to_y)) / double($dbu)}]
    set farthest [expr {max($farthest, $distance)}]
    $inst setLocation $x $to_y
    incr moved
}
if {$moved != 512} {
    error "capture place: $moved ring read registers found, 512 expected"
}
puts [format "capture place: %d ring read registers moved beside their pins, the farthest by %.1f um" $moved $farthest]
