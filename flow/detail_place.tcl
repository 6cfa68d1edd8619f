# Electrical repair and detailed placement

set stage_input $::env(STAGE_INPUT)
source $::env(FLOW_DIR)/load.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

repair_tie_fanout -separation 5 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5 sg13g2_tiehi/L_HI
source $::env(FLOW_DIR)/tie_share.tcl
source $::env(FLOW_DIR)/capture_place.tcl

# Ports
# The scan inputs meet their first flip-flop only after the stitch, so the
# ports are buffered here rather than ahead of placement.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

detailed_placement
improve_placement
check_placement -verbose

# Reports at the slow corner, ideal clocks
estimate_parasitics -placement
set reports $::env(STAGE_OUTPUT)
report_design_area
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports.setup.txt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports.hold.txt

write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
