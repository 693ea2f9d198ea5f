source [file join [file dirname [info script]] plan.tcl]

# EGRESS FLOPS AT THEIR PINS
# The egress outputs have 470 ps after the clock, so each output flop and the
# inverter and port buffer behind it go beside their pin. The placer alone
# keeps them with the response buffers that feed them, up to 120 um away.
set block [ord::get_db_block]
set die_x [[$block getDieArea] xMax]
set column_x [ord::microns_to_dbu [expr { $::plan(die_w) - 4.0 }]]

proc egress_driver_chain { net } {
  set chain {}
  for { set depth 0 } { $depth < 12 } { incr depth } {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq {} } {
      break
    }
    lappend chain $driver
    set master [$driver getMaster]
    if { [$master isSequential] } {
      return $chain
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs [$iterm getNet]
      }
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set net [lindex $inputs 0]
  }
  return {}
}

set moved 0
set missed {}
set ::egress_placed {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { ![string match eg_* $name] || [$bterm getIoType] ne "OUTPUT" } {
    continue
  }
  set chain [egress_driver_chain [$bterm getNet]]
  if { [llength $chain] == 0 } {
    lappend missed $name
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set x $column_x
  foreach inst $chain {
    set x [expr { $x - [[$inst getMaster] getWidth] }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::egress_placed $inst
    incr moved
  }
}
# eg_valid is gated by the reset, so it has no flop straight behind it.
if { [llength $missed] } {
  utl::warn FLW 907 "egress outputs left where the placer put them: $missed"
}
utl::info FLW 908 "$moved egress flops, inverters and port buffers moved beside their pins"
