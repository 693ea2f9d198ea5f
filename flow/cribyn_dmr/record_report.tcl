source $::env(SCRIPTS_DIR)/load.tcl
# RECORD BUS ON THE ROUTED TOP
# Pin to pin, as the plan's budget counts it: the arrival at each lane's
# record pin less the arrival at the parser's pin on the same path, on the
# worst setup path through each lane pin at the slow corner, with the final
# extracted wires and the partitions' timing views.
load_design 6_final.odb 6_final.sdc
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set_propagated_clock [all_clocks]
set report [open $::env(REPORTS_DIR)/6_record_bus.rpt w]
set lanes {}
foreach cell [get_cells -filter "ref_name == dmr_lane"] {
  lappend lanes [get_full_name $cell]
}
foreach lane [lsort $lanes] {
  set pins [get_pins -of_objects [get_cells $lane] -filter "direction == input && name =~ rec_*"]
  set worst 0.0
  set worst_pin ""
  set paths 0
  foreach end [find_timing_paths -path_delay max -through $pins -group_path_count 2000 -endpoint_path_count 1 -scenes slow] {
    set from ""
    set to ""
    foreach point [$end points] {
      set name [get_full_name [$point pin]]
      if { [string match u_parser/rec_* $name] } {
        set from [$point arrival]
      } elseif { $to eq "" && [string match $lane/rec_* $name] } {
        set to [$point arrival]
        set to_pin $name
      }
    }
    if { $from eq "" || $to eq "" } {
      continue
    }
    incr paths
    set delay [sta::time_sta_ui [expr { $to - $from }]]
    if { $delay > $worst } {
      set worst $delay
      set worst_pin $to_pin
    }
  }
  set line [format "%s: %d record paths, longest %.1f ps from the parser's pin to %s (budget 450 ps)" \
    $lane $paths $worst $worst_pin]
  puts $line
  puts $report $line
}
close $report
