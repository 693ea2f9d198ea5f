set block [ord::get_db_block]
set column_width 10.0

# CHAINS BY CLOCK
# Chains 28 and 29 take the core clock's flops, 30 and 31 the fabric clock's,
# so no chain changes clock and none needs a lockup latch.
set chain_ports(clk) {28 29}
set chain_ports(hclk) {30 31}

# Follows a clock pin back through buffers, inverters and clock gates to a port.
proc clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 32 && $net ne "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if { $next eq "NULL" } {
      set next [$inst findITerm A]
    }
    if { $next eq "NULL" } {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 920 "scan port $name is missing from the netlist"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SCAN FLOPS
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if { ![info exists flops($root)] } {
    utl::error FLW 921 "scan flop [$inst getName] is clocked from '$root', not from clk or hclk"
  }
  set box [$inst getBBox]
  lappend flops($root) [list $inst [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
}

# ORDER
# Each clock's flops are cut into horizontal bands of equal count, one a
# chain, and each band is walked in 10 um columns, alternately up and down.
proc chain_orders { flops count width } {
  set by_y [lsort -real -index 2 $flops]
  set total [llength $by_y]
  set orders {}
  for { set chain 0 } { $chain < $count } { incr chain } {
    set band [lrange $by_y [expr { $chain * $total / $count }] [expr { ($chain + 1) * $total / $count - 1 }]]
    set columns [dict create]
    foreach flop $band {
      dict lappend columns [expr { int([lindex $flop 1] / $width) }] $flop
    }
    set order {}
    set upward 1
    foreach column [lsort -integer [dict keys $columns]] {
      set members [lsort -real -index 2 [dict get $columns $column]]
      if { !$upward } {
        set members [lreverse $members]
      }
      foreach flop $members {
        lappend order [lindex $flop 0]
      }
      set upward [expr { !$upward }]
    }
    # A chain must not end on a synchronizer's first stage, whose capture is
    # not repeatable: swap it with the flop before it.
    if { [llength $order] > 1 && [string match *sync*meta* [[lindex $order end] getName]] } {
      set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    lappend orders $order
  }
  return $orders
}

# STITCH
# SDFH has only QN, so each flop inverts the shifted data.
set enable_net [port_net $block scan_en]
foreach clock {clk hclk} {
  set ports $chain_ports($clock)
  if { [llength $flops($clock)] < [llength $ports] } {
    utl::error FLW 922 "only [llength $flops($clock)] scan flops on $clock"
  }
  foreach order [chain_orders $flops($clock) [llength $ports] $column_width] chain $ports {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
      [$inst findITerm SE] connect $enable_net
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if { $previous eq "NULL" } {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_QN"]
        $qn connect $previous
      }
    }

    # The RTL ties the port low: drop the tie and hang it on the last QN.
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    if { $old_net ne "NULL" } {
      foreach iterm [$old_net getITerms] {
        if { [string match TIE* [[[$iterm getInst] getMaster] getName]] } {
          $iterm disconnect
        }
      }
      if { [llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0 } {
        odb::dbNet_destroy $old_net
      }
    }
    $out_port connect $previous
    utl::info FLW 923 "scan chain $chain on $clock: [llength $order] flops"
  }
}

# UNUSED TIES
foreach inst [$block getInsts] {
  if { [string match TIE* [[$inst getMaster] getName]] } {
    set used 0
    foreach iterm [$inst getITerms] {
      if { [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL" } {
        set used 1
      }
    }
    if { !$used } {
      odb::dbInst_destroy $inst
    }
  }
}
