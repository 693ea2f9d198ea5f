source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# WORST SETUP PATHS
set report $::env(REPORTS_DIR)/3_place_setup.rpt
report_wns > $report
report_tns >> $report
report_worst_slack -max >> $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report

# RECORD BUS
# Parser pin to lane pin, against its budget of 450 ps at the slow corner.
set record_pins [get_pins -of_objects [get_cells -filter "ref_name == dmr_lane"] -filter "direction == input && name =~ rec_*"]
report_checks -path_delay max -through [get_pins -of_objects [get_cells -filter "ref_name == dmr_parser"] -filter "name =~ rec_*"] \
  -to $record_pins -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
