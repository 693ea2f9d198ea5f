# SCAN TWINS AT THE TOP
# The floorplan keeps the repair off the far lanes' drain nets, which run over
# the lanes on M6, and some of those nets end on flops that the swap rebuilds.
# The marks are lifted for the swap and put back after it.
set held {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net isDoNotTouch] } {
    lappend held [$net getName]
    $net setDoNotTouch 0
  }
}

source [file join [file dirname [info script]] .. common scan_swap.tcl]

set block [ord::get_db_block]
foreach name $held {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    $net setDoNotTouch 1
  }
}
utl::info FLW 924 "[llength $held] dont_touch nets held across the scan swap"

# RECORD-BUS BUDGET
# Set here, ahead of the floorplan's constraints file, which every later
# stage reads.
source [file join [file dirname [info script]] record_budget.tcl]
