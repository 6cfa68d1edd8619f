# Fill, and the final database, netlist and reports

set stage_input $::env(STAGE_INPUT)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load_corners.tcl

set reports $::env(STAGE_OUTPUT)
report_design_area

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Results
# The database and DEF go out ahead of extraction, which drops the router's
# patches from the database.
write_db $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_verilog -remove_cells $::env(FILL_CELLS) $::env(STAGE_OUTPUT).v

# Reports on extracted wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.electrical.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {slew cap fanout} -digits 3 > $reports.setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 3 > $reports.hold.txt
