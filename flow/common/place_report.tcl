source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
write_def $::env(RESULTS_DIR)/3_place.def

# TIMING
report_wns -max
report_tns -max
report_wns -min
report_tns -min
foreach corner $::env(CORNERS) {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} \
    > $reports/place_paths_$corner.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 200 -format end \
    > $reports/place_ends_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 > $reports/place_hold_$corner.rpt
  report_checks -scenes $corner -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
    -group_path_count 5 > $reports/place_paths_internal_$corner.rpt
}

# AREA AND CELLS
report_design_area
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE"} {
    incr cells
  }
}
puts "Placed core cells: $cells"
puts "scan_en port net loads: [llength [[$block findNet scan_en] getITerms]]"

# CONGESTION
global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt
