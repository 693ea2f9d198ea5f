# SCAN TWINS AT THE TOP
# Nets on the partitions' pins come from the netlist reader marked
# dont_touch. The swap rebuilds flops on them, and the resizer must buffer
# them, since a partition's output drives up to eight response buffers across
# the trunk, so the marks are lifted for good.
set lifted 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net isDoNotTouch] } {
    $net setDoNotTouch 0
    incr lifted
  }
}
utl::info FLW 924 "dont_touch lifted from $lifted nets"

source [file join [file dirname [info script]] .. common scan_swap.tcl]
