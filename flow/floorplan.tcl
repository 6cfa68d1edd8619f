# Outline, macros, keep-outs and pins

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/load.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set site_width 0.48
set row_height 3.78

# Area to fill
# Flip-flops become scan flip-flops after this stage, so each counts at the
# area of its scan twin here.
set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $scan_twin $name]} {
        set master [$db findMaster [dict get $scan_twin $name]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
# Outline
# The outline stays the one that the frozen RTL gave at the planned
# starting utilization (die area, the specification's section RTL freeze).
# A later netlist has to fit into it; the core sits MARGIN inside the die,
# on the site and row grid.
set margin $::env(CORE_MARGIN)
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_left [expr {ceil($margin / $site_width) * $site_width}]
set core_bottom [expr {ceil($margin / $row_height) * $row_height}]
set core_width [expr {$die_width - 2 * $core_left}]
set core_height [expr {$die_height - 2 * $core_bottom}]
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $::env(CORE_UTILIZATION) + 0.01} {
    error [format "floorplan: starting utilization %.3f over %.2f" $utilization $::env(CORE_UTILIZATION)]
}

initialize_floorplan -site CoreSite \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

puts [format "floorplan: cells %.0f um2 with scan, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, starting utilization %.3f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height $utilization]

# Macros
# Every SRAM has its pins on its bottom edge, so N faces them down and FS up.
proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc place_macro_at {pattern x y orientation} {
    set inst [[ord::get_db_block] findInst $pattern]
    if {$inst eq "NULL"} {
        set found [get_cells $pattern]
        if {[llength $found] != 1} {
            error "macro $pattern matches [llength $found] instances"
        }
        set inst [[ord::get_db_block] findInst [get_full_name [lindex $found 0]]]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient $orientation
    $inst setLocation [expr {round([snap $x 0.48] * $dbu)}] [expr {round([snap $y 0.005] * $dbu)}]
    $inst setPlacementStatus FIRM
    return $inst
}

proc macro_size {pattern} {
    set inst [[ord::get_db_block] findInst [get_full_name [lindex [get_cells $pattern] 0]]]
    set master [$inst getMaster]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

lassign [macro_size u_ring_port_0.*macro] ring_width ring_height
lassign [macro_size lanes*.u_lane.*macro] workspace_width workspace_height
lassign [macro_size u_detect.*macro] table_width table_height

# Rings in four rows of two west of the spine. Rows 1 and 2 face macro
# channel A, rows 3 and 4 face channel B, and rows 2 and 3 stand back to
# back, BACK_GAP apart: abutting, their Metal2 shapes at the shared edge are
# 0.05 um apart, under the kit's Metal2 spacing.
# The gap between the two columns is wider than the others, because it is
# the short way between the macro channels for the spine's read buses.
set west_strip $::env(WEST_STRIP)
set macro_gap $::env(MACRO_GAP)
set column_gap $::env(COLUMN_GAP)
set column1 [expr {$core_left + $west_strip}]
set column2 [expr {$column1 + $ring_width + $column_gap}]
set middle [snap [expr {($core_bottom + $core_top) / 2.0}] $row_height]
set back_half [snap [expr {$::env(BACK_GAP) / 2.0}] $row_height]
set ring_rows [list \
    [list [expr {$core_top - $ring_height}] R0] \
    [list [expr {$middle + $back_half}] MX] \
    [list [expr {$middle - $back_half - $ring_height}] R0] \
    [list $core_bottom MX]]
for {set ring 0} {$ring < 8} {incr ring} {
    lassign [lindex $ring_rows [expr {$ring / 2}]] y orientation
    set x [expr {$ring % 2 ? $column2 : $column1}]
    place_macro_at u_ring_port_$ring.*macro $x $y $orientation
}

# East column: workspaces in facing pairs with their lanes between, and the
# floor and mask memories below the first pair, pins towards each other
# across the egress band. Those two stand flush with the column's east
# edge, so the way from the lanes down to the egress band joins the spine.
# The column stands EAST_GAP off the core edge, which leaves a channel for
# the wires that pass round the ends of the macro stack.
set workspaces [lsort -dictionary [lmap cell [get_cells lanes*.u_lane.*macro] {get_full_name $cell}]]
set pairs [expr {[llength $workspaces] / 2}]
set column_right [expr {$core_right - $::env(EAST_GAP)}]
set east [expr {$column_right - $workspace_width}]
set spine_width [expr {$east - $macro_gap - ($column2 + $ring_width + $macro_gap)}]
set free_height [expr {$core_height - [llength $workspaces] * $workspace_height - 2 * $table_height - $macro_gap}]
set middle_band [snap [expr {$free_height * $::env(EGRESS_SHARE)}] $row_height]
set lane_band [expr {($free_height - $middle_band) / $pairs}]
set y $core_top
for {set pair 0} {$pair < $pairs} {incr pair} {
    set y [expr {$y - $workspace_height}]
    place_macro_at [lindex $workspaces [expr {2 * $pair}]] $east $y R0
    set y [expr {$y - $lane_band - $workspace_height}]
    place_macro_at [lindex $workspaces [expr {2 * $pair + 1}]] $east $y MX
    # The floor memory keeps a gap to the workspace above it, since abutting
    # macros short their Metal4 supply pins at the shared edge.
    if {$pair == 0} {
        set table_east [expr {$column_right - $table_width}]
        set y [expr {$y - $macro_gap - $table_height}]
        place_macro_at u_detect.*macro $table_east $y R0
        set floor_bottom $y
        set y [expr {$y - $middle_band - $table_height}]
        place_macro_at u_excise.*macro $table_east $y MX
        set mask_bottom $y
    }
}

puts [format "floorplan: spine %.1f um, macro channels %.1f um, lane bands %.1f um, egress band %.1f um" \
    $spine_width [expr {$core_top - $ring_height - ($middle + $back_half) - $ring_height}] $lane_band $middle_band]

# Keep-outs
# A hard blockage of HALO around each macro keeps cells off its edge, where
# the pin side needs room for the router's access to 350 Metal2 pins.
set halo $::env(HALO)
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x1 [expr {max([$box xMin] - round($halo * $dbu), round($core_left * $dbu))}]
    set y1 [expr {max([$box yMin] - round($halo * $dbu), round($core_bottom * $dbu))}]
    set x2 [expr {min([$box xMax] + round($halo * $dbu), round($core_right * $dbu))}]
    set y2 [expr {min([$box yMax] + round($halo * $dbu), round($core_top * $dbu))}]
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
}
cut_rows -halo_width_x $halo -halo_width_y $halo

# The gap between the ring columns carries wires only, so its rows go.
# Rails there would also need straps of their own.
set gap_left [expr {round(($column1 + $ring_width) * $dbu)}]
set gap_right [expr {round($column2 * $dbu)}]
set gap_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $gap_left && [$box xMax] <= $gap_right} {
        odb::dbRow_destroy $row
        incr gap_rows
    }
}
puts "floorplan: $gap_rows rows removed from the column gap"

# So does the channel east of the column.
set channel_left [expr {round($column_right * $dbu)}]
set channel_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] xMin] >= $channel_left} {
        odb::dbRow_destroy $row
        incr channel_rows
    }
}
puts "floorplan: $channel_rows rows removed from the east channel"

# Pins
set spine_left [expr {$column2 + $ring_width + $macro_gap}]
set spine_right [expr {$spine_left + $spine_width}]
set egress_bottom [expr {$mask_bottom + $table_height}]
set egress_top $floor_bottom
proc port_names {patterns} {
    return [lmap port [get_ports $patterns] {get_full_name $port}]
}

set_io_pin_constraint -pin_names [port_names chan_*] -region left:*
set_io_pin_constraint -pin_names [port_names {res_* clk_pkt rst_pkt_n}] \
    -region [format "right:%.2f-%.2f" $egress_bottom $egress_top]
set_io_pin_constraint -pin_names [port_names {scan_* test_mode}] \
    -region [format "bottom:%.2f-%.2f" $spine_left $spine_right]
set_io_pin_constraint -pin_names [port_names {clk_core rst_core_n}] \
    -region [format "bottom:%.2f-%.2f" $core_left [expr {$core_left + $west_strip}]]
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
