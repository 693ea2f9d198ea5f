source [file join [file dirname [info script]] stage_report.tcl]

# PARASITICS
# The stock report reads the extracted file for one corner only
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
report_stage 6_final
report_cell_usage

# ROUTING
# Markers the router left, from its own report
set markers 0
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc
set out [open $::env(REPORTS_DIR)/6_final_summary.rpt a]
puts $out "detailed route violations: $markers"
close $out
puts "6_final detailed route violations: $markers"
