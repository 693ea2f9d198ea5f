# Instances of a master, in name order
proc macros_of {master_name} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lmap name [lsort -dictionary $names] {$block findInst $name}]
}

# Four macros in two facing pairs along a horizontal edge of the core. Their
# pins are all on the left edge of the master, so the outer ones (MY at the
# left edge, R0 at the right edge) face inward, and the middle two stand back
# to back, each facing a channel of logic.
proc place_facing_pairs {master_name edge} {
  set macros [macros_of $master_name]
  if {[llength $macros] != 4} {
    utl::error FLW 930 "Expected four $master_name macros, found [llength $macros]."
  }
  set core [[ord::get_db_block] getCoreArea]
  set x0 [ord::dbu_to_microns [$core xMin]]
  set y0 [ord::dbu_to_microns [$core yMin]]
  set x1 [ord::dbu_to_microns [$core xMax]]
  set y1 [ord::dbu_to_microns [$core yMax]]
  set master [[lindex $macros 0] getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set middle [expr {($x0 + $x1) / 2}]
  set y [expr {$edge eq "top" ? $y1 - $height : $y0}]

  set places [list \
    [list $x0 MY] \
    [list [expr {$middle - $width}] R0] \
    [list $middle MY] \
    [list [expr {$x1 - $width}] R0]]
  foreach inst $macros place $places {
    lassign $place x orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
}
