source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc

set block [ord::get_db_block]
set db [ord::get_db]
set util $::env(CORE_TARGET_UTIL)
set aspect $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_EDGE_MARGIN)
set site_width 0.054
set row_height 0.27

# CELL AND MACRO AREA
# Flops count at their scan twin's area, as the flow will place them.
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([0-9]+)_(.*)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}

# TAPS AND OUTLINE
# One tap per 25 um of row and one at each end. CORE_HEIGHT, where set, fixes
# the height and the width follows.
proc core_height {core_area aspect} {
  if {[info exists ::env(CORE_HEIGHT)]} {
    return $::env(CORE_HEIGHT)
  }
  return [expr {sqrt($core_area * $aspect)}]
}
set tap [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {[ord::dbu_to_microns [$tap getWidth]] * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $util}]
for {set pass 0} {$pass < 3} {incr pass} {
  set height [core_height $core_area $aspect]
  set width [expr {$core_area / $height}]
  set taps [expr {($height / $row_height) * (ceil($width / 25.0) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $util}]
}
set height [expr {round([core_height $core_area $aspect] / $row_height) * $row_height}]
set width [expr {round($core_area / $height / $site_width) * $site_width}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

puts [format "cells %d, cell area %.1f um2 (scan twins), macros %.1f um2, taps %.0f" $cells $cell_area $macro_area $taps]
puts [format "core %.3f x %.3f um at %.0f%%" $width $height [expr {100 * $util}]]
puts [format "DIE_AREA = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "CORE_AREA = %.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
