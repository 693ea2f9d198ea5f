source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
read_guides $::env(RESULTS_DIR)/route.guide
source [file join [file dirname [info script]] plan.tcl]

# RECORD NETS
# Every net on a record pin of the parser or of a lane, which includes the repeated segments.
set nets {}
foreach inst [concat $::plan(parser) $::plan(lanes)] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { [string match rec_* [[$iterm getMTerm] getName]] && $net ne "NULL" } {
      dict set nets [$net getName] $net
    }
  }
}

# LENGTH BY LAYER AND REGION
set trunk [list 0 $::plan(leg_h) $::plan(die_w) $::plan(band_y)]
set bands [plan_bands]
proc inside { x y rect } {
  lassign $rect x0 y0 x1 y1
  return [expr { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 }]
}
array set length {}
foreach net [dict values $nets] {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set x [plan_um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [plan_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    if { [[$guide getLayer] getDirection] eq "HORIZONTAL" } {
      set run [plan_um [$box dx]]
    } else {
      set run [plan_um [$box dy]]
    }
    set region other
    if { [inside $x $y $trunk] } {
      set region trunk
    } else {
      foreach band $bands {
        if { [inside $x $y $band] } {
          set region band
        }
      }
    }
    set length($region,$layer) [expr { [info exists length($region,$layer)] ? $length($region,$layer) + $run : $run }]
  }
}

set report [open $::env(REPORTS_DIR)/5_1_record_bus.rpt w]
puts $report "record-bus nets: [dict size $nets]"
puts $report [format "%-8s %-6s %12s" region layer guide_um]
foreach key [lsort [array names length]] {
  lassign [split $key ,] region layer
  puts $report [format "%-8s %-6s %12.0f" $region $layer $length($key)]
}
close $report
