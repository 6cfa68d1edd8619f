# Clock trunk on the upper signal layers
set trunk_nets {}
foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
        lappend trunk_nets [$net getName]
    }
}
set_net_routing -layers Metal4-Metal5 $trunk_nets
puts "clock trunk: [llength $trunk_nets] nets kept to Metal4 and Metal5"
