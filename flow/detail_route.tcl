# Detailed routing and antenna repair

set stage_input $::env(STAGE_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
source $::env(TRUNK_LAYERS_TCL)

set reports $::env(STAGE_OUTPUT)
detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $reports.drc.rpt

# Antennas left by the router
# Each round reroutes the nets around the new diodes, so it runs only where
# the check finds something.
if {[check_antennas -report_file $reports.antenna.rpt] > 0} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route {*}$::env(DETAILED_ROUTE_ARGS) -output_drc $reports.drc.rpt
    check_antennas -report_file $reports.antenna.rpt
}

# Repair on extracted wires
# Routing led some clock and data nets round the crowded lane bands, which
# the estimates before it did not see.
source $::env(ROUTED_REPAIR_TCL)

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
