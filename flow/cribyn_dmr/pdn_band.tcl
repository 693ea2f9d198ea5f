source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# EGRESS PINS
set keepout [lmap value $::plan(egress_keepout) { ord::microns_to_dbu $value }]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [[$box getTechLayer] getName] eq "M7" && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $keepout } {
    odb::dbObstruction_destroy $obstruction
  }
}

# SHARED V5 AND V6 CUTS
source [file join [file dirname [info script]] pdn_share.tcl]
