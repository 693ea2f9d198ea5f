source [file join [file dirname [info script]] plan.tcl]

# RESPONSE INPUT STAGE IN THE TRUNK
# Each lane's drain response passes one register on its way to the response
# buffers in the egress column, so the 300 um from the far lanes is split in
# two cycles. The placer alone leaves the register at the lane's pin, so it
# goes to the trunk, halfway along.
set block [ord::get_db_block]
set trunk_y [ord::microns_to_dbu [expr { ($::plan(leg_h) + $::plan(band_y)) / 2 }]]

proc driver_point { iterm } {
  set net [$iterm getNet]
  if { $net eq "NULL" } {
    return {}
  }
  foreach candidate [$net getITerms] {
    if { [$candidate isOutputSignal] } {
      set box [$candidate getBBox]
      return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return {}
}

set moved 0
for { set lane 0 } { $lane < 4 } { incr lane } {
  set prefix "g_response\\\[$lane\\\].u_response."
  set stage {}
  set sum_x 0
  set entries 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![string match "g_response?$lane?.u_response.*" $name] && ![string match "g_response\\\\\\\[$lane\\\\\\\].u_response.*" $name] } {
      continue
    }
    if { [regexp {u_response\.(rdata|rvalid|rzero)} $name] && [[$inst getMaster] isSequential] } {
      lappend stage $inst
    } elseif { [regexp {u_response\.g_entry} $name] && [[$inst getMaster] isSequential] } {
      set sum_x [expr { $sum_x + [lindex [$inst getLocation] 0] }]
      incr entries
    }
  }
  if { [llength $stage] == 0 || $entries == 0 } {
    utl::error FLW 925 "lane $lane: [llength $stage] input-stage flops and $entries buffer flops found"
  }
  set entry_x [expr { $sum_x / $entries }]
  foreach inst $stage {
    set point [driver_point [$inst findITerm D]]
    if { [llength $point] == 0 } {
      continue
    }
    $inst setLocation [expr { ([lindex $point 0] + $entry_x) / 2 }] $trunk_y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
utl::info FLW 926 "$moved response input-stage flops moved into the trunk"
