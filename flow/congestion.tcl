# Global routing stage rerun, with each signal layer's gcell capacity and usage

source $::env(FLOW_DIR)/global_route.tcl

# Gcell table
# The grid holds each layer's tracks before the layer adjustments, and a
# usage that counts the tracks these hold back, so usage above capacity is
# overflow against the adjusted capacity.
set grid [$block getGCellGrid]
set tech [ord::get_db_tech]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set table [open $::env(STAGE_OUTPUT).gcells.txt w]
puts $table "# written by flow/congestion.tcl from [file tail $::env(STAGE_INPUT)]"
puts $table "# layer column row x_um y_um capacity usage"
foreach name [split [string map {- " "} $::env(SIGNAL_LAYERS)] " "] {
    lappend bounds [[$tech findLayer $name] getRoutingLevel]
}
set dbu [$block getDbUnitsPerMicron]
foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {$level < [lindex $bounds 0] || $level > [lindex $bounds 1]} continue
    set name [$layer getName]
    for {set column 0} {$column < [llength $grid_x]} {incr column} {
        set x [expr {[lindex $grid_x $column] / double($dbu)}]
        for {set row 0} {$row < [llength $grid_y]} {incr row} {
            set y [expr {[lindex $grid_y $row] / double($dbu)}]
            puts $table "$name $column $row $x $y [$grid getCapacity $layer $column $row] [$grid getUsage $layer $column $row]"
        }
    }
}
close $table
puts "gcell table: [llength $grid_x] x [llength $grid_y] gcells"
