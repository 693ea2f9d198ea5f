# TARGETS
set targets {
  dmr_lane {
    util 0.54 chains 6 top_layer M5 supply_layer M5 clock_edge bottom
    edges {rec_* bottom dr_* right csr_* right}
    layers {rec_* M5 dr_* M4}
  }
  dmr_parser {
    util 0.46 chains 4 top_layer M6 supply_layer M6 clock_edge top
    edges {in_* left rec_* top pg_* right csr_* right}
    layers {in_* {M4 M6} rec_* M5}
  }
}
# The same tolerance holds for the placed and the routed layout: the flow's
# clock tree and repairs must stay inside it.
set util_tolerance 0.03
set tap_reach 30.0
set flush_tolerance 0.1

set level $::env(DESIGN_NAME)
if {![dict exists $targets $level]} {
  puts "FAIL no targets for $level"
  exit 1
}
set target [dict get $targets $level]
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "PASS $message"
}

# DESIGN
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
if {![file exists $::env(CHECK_DEF)]} {
  puts "FAIL no layout at $::env(CHECK_DEF)"
  exit 1
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
proc um {value} {
  return [ord::dbu_to_microns $value]
}
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set die [$block getDieArea]

# FLOW SETTINGS
# The outline is sized below the utilization target, by the growth that the
# clock tree and repairs add, so utilization is judged on the layout alone.
foreach {name key} {MAX_ROUTING_LAYER top_layer SCAN_CHAINS chains} {
  if {$::env($name) ne [dict get $target $key]} {
    fail "$name is $::env($name), target [dict get $target $key]"
  } else {
    pass "$name $::env($name)"
  }
}

# UTILIZATION
set area 0.0
set macros {}
set taps {}
set cells {}
set fillers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  # Fill and decap cells of the routed layout are not utilization
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    incr fillers
    continue
  }
  set area [expr {$area + [um [$box getDX]] * [um [$box getDY]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    lappend taps $inst
  } elseif {[$master isCore]} {
    lappend cells $inst
  }
  if {![$inst isPlaced]} {
    fail "[$inst getName] is not placed"
  }
}
set util [expr {$area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
if {abs($util - [dict get $target util]) > $util_tolerance} {
  fail [format "utilization %.1f%%, target %.0f%% within %.0f points" [expr {100 * $util}] [expr {100 * [dict get $target util]}] [expr {100 * $util_tolerance}]]
} else {
  pass [format "utilization %.1f%% (%d cells, %d taps, %d macros; %d fill cells left out)" [expr {100 * $util}] [llength $cells] [llength $taps] [llength $macros] $fillers]
}

# MACROS
# Flush with a core edge, inside the die, and the pin edge (the master's left
# edge) facing free core a micron out, not another macro or the outline
proc inside_macro {x y macros} {
  foreach other $macros {
    set box [$other getBBox]
    if {$x > [um [$box xMin]] && $x < [um [$box xMax]] && $y > [um [$box yMin]] && $y < [um [$box yMax]]} {
      return 1
    }
  }
  return 0
}
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [um [$box xMin]]
  set y0 [um [$box yMin]]
  set x1 [um [$box xMax]]
  set y1 [um [$box yMax]]
  set name [$inst getName]
  set orient [$inst getOrient]
  set flush [expr {abs($x0 - $core_x0) < $flush_tolerance || abs($x1 - $core_x1) < $flush_tolerance ||
                   abs($y0 - $core_y0) < $flush_tolerance || abs($y1 - $core_y1) < $flush_tolerance}]
  if {!$flush} {
    fail "$name is not flush with a core edge"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "$name lies outside the die"
  }
  switch $orient {
    R0 - MX { set pin_x [expr {$x0 - 1.0}] }
    MY - R180 { set pin_x [expr {$x1 + 1.0}] }
    default {
      fail "$name has orientation $orient"
      continue
    }
  }
  set pin_y [expr {($y0 + $y1) / 2}]
  if {$pin_x < $core_x0 || $pin_x > $core_x1 || [inside_macro $pin_x $pin_y $macros]} {
    fail "$name ($orient) faces its pins away from the logic"
  } else {
    pass "$name ($orient) flush, pins toward the logic"
  }
}

# KEEP-OUTS
# No standard cell overlaps a macro or its row halo
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[um [$box xMin]] - $halo_x}]
  set y0 [expr {[um [$box yMin]] - $halo_y}]
  set x1 [expr {[um [$box xMax]] + $halo_x}]
  set y1 [expr {[um [$box yMax]] + $halo_y}]
  foreach cell [concat $cells $taps] {
    set cbox [$cell getBBox]
    if {[um [$cbox xMax]] > $x0 + 0.001 && [um [$cbox xMin]] < $x1 - 0.001 &&
        [um [$cbox yMax]] > $y0 + 0.001 && [um [$cbox yMin]] < $y1 - 0.001} {
      incr intruders
    }
  }
}
if {$intruders > 0} {
  fail "$intruders cells inside macro keep-outs"
} else {
  pass "macro keep-outs clear"
}

# TAPS
# Every cell within reach of a tap along both of its wells, which lie on its
# lower and upper row boundaries
set taps_at {}
foreach tap $taps {
  set box [$tap getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  dict lappend taps_at [$box yMin] $x
  dict lappend taps_at [$box yMax] $x
}
set far 0
set worst 0.0
foreach cell $cells {
  set box [$cell getBBox]
  set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
  foreach well [list [$box yMin] [$box yMax]] {
    set nearest 1e9
    if {[dict exists $taps_at $well]} {
      foreach tap_x [dict get $taps_at $well] {
        set nearest [expr {min($nearest, abs($tap_x - $x))}]
      }
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $tap_reach} {
      incr far
      break
    }
  }
}
if {$far > 0} {
  fail [format "%d cells beyond %.0f um of a tap" $far $tap_reach]
} else {
  pass [format "taps: farthest cell %.1f um" $worst]
}

# PINS
proc pin_place {bterm} {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return {}
}
proc pin_edge {place die} {
  lassign $place layer x0 y0 x1 y1
  set edges {}
  if {abs($x0 - [um [$die xMin]]) < 0.01} { lappend edges left }
  if {abs($x1 - [um [$die xMax]]) < 0.01} { lappend edges right }
  if {abs($y0 - [um [$die yMin]]) < 0.01} { lappend edges bottom }
  if {abs($y1 - [um [$die yMax]]) < 0.01} { lappend edges top }
  return $edges
}
set top_index [[[ord::get_db_tech] findLayer [dict get $target top_layer]] getRoutingLevel]
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set place [pin_place $bterm]
  if {$place eq ""} {
    fail "pin $name has no shape"
    continue
  }
  set layer [lindex $place 0]
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $top_index} {
    fail "pin $name on $layer, above [dict get $target top_layer]"
  }
  foreach {pattern edge} [dict get $target edges] {
    if {[string match $pattern $name]} {
      incr checked
      if {$edge ni [pin_edge $place $die]} {
        fail "pin $name not on the $edge edge"
        incr misplaced
      }
    }
  }
  foreach {pattern allowed} [dict get $target layers] {
    if {[string match $pattern $name] && $layer ni $allowed} {
      fail "pin $name on $layer, expected $allowed"
      incr misplaced
    }
  }
}
if {$misplaced == 0} {
  pass "$checked interface pins on their edges and layers"
}
set clock_place [pin_place [$block findBTerm clk]]
set clock_edge [dict get $target clock_edge]
set centre [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set clock_x [expr {([lindex $clock_place 1] + [lindex $clock_place 3]) / 2}]
if {$clock_edge ni [pin_edge $clock_place $die] || abs($clock_x - $centre) > 1.0} {
  fail "clk at $clock_place, not at the $clock_edge edge centre"
} else {
  pass [format "clk at the %s edge, %.2f um from the centre" $clock_edge [expr {abs($clock_x - $centre)}]]
}

# SUPPLY PINS
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  if {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set layers [lsort -unique $layers]
  if {$layers ne [list [dict get $target supply_layer]]} {
    fail "$net_name pins on {$layers}, target [dict get $target supply_layer]"
  } else {
    pass "$net_name pins on $layers"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in[i] through SI pins to scan_out[i], passing
# buffers and inverters that the flow added
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $found
}
set scan_flops 0
foreach inst $cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set stitched 0
set chain_count [dict get $target chains]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set ending ""
  while {$length <= $scan_flops} {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -index 0 $loads flop]
    set ports [lsearch -all -inline -index 0 $loads port]
    if {[llength $flops] == 1} {
      incr length
      set net [[[lindex $flops 0 1] findITerm QN] getNet]
      if {$net eq "NULL"} {
        set ending "an open QN"
        break
      }
    } elseif {[llength $flops] == 0 && [lsearch -exact -index 1 $ports "scan_out\[$chain\]"] >= 0} {
      set ending "scan_out\[$chain\]"
      break
    } else {
      set ending "[llength $flops] SI pins and ports {[lmap port $ports {lindex $port 1}]}"
      break
    }
  }
  if {$ending ne "scan_out\[$chain\]"} {
    fail "chain $chain ends at $ending after $length flops"
  } else {
    pass "chain $chain: $length flops to $ending"
  }
  incr stitched $length
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flops on the chains"
}

# Every SE pin hangs on scan_en or on its buffer tree, through an even
# number of inverters
set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
set enabled 0
set inverted 0
while {[llength $nets]} {
  lassign [lindex $nets 0] net parity
  set nets [lrange $nets 1 end]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SE"} {
      if {$parity} {
        incr inverted
      } else {
        incr enabled
      }
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set next [expr {[regexp {INV} $master] ? !$parity : $parity}]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend nets [list [$out getNet] $next]
        }
      }
    }
  }
}
if {$enabled != $scan_flops} {
  fail "$enabled of $scan_flops SE pins on scan_en ($inverted inverted)"
} else {
  pass "scan_en reaches all $enabled SE pins"
}

if {$failures > 0} {
  puts "floorplan check of $level: $failures failures"
  exit 1
}
puts "floorplan check of $level: passed"
