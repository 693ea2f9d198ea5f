source [file join [file dirname [info script]] plan.tcl]

# RECORD-BUS BANDS
# Take away the M6 obstructions that kept the lane straps out of the bands.
set block [ord::get_db_block]
set bands [lmap rect [plan_band_holds] { lmap value $rect { ord::microns_to_dbu $value } }]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if { [[$box getTechLayer] getName] eq "M6" && $rect in $bands } {
    odb::dbObstruction_destroy $obstruction
  }
}

# EGRESS PINS
set keepout [lmap value $::plan(egress_keepout) { ord::microns_to_dbu $value }]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M7" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout } {
    odb::dbObstruction_destroy $obstruction
  }
}
