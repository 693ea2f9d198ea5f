set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set column_width 10.0

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 910 "Scan port $name is missing from the netlist."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  utl::error FLW 911 "Only $flop_count scan flops for $chain_count chains."
}
set spread_y [expr {[tcl::mathfunc::max {*}[lmap f $flops {lindex $f 2}]] - [tcl::mathfunc::min {*}[lmap f $flops {lindex $f 2}]]}]
if {$spread_y < 1.0} {
  utl::error FLW 912 "Scan flops are not placed yet; stitching needs a global placement."
}

# BANDS AND COLUMNS
# Flops are cut into horizontal bands of equal count, one band a chain, and
# each band is walked in columns of 10 um, alternately up and down, from its
# left end, where the scan pins sit.
set by_y [lsort -real -index 2 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  set band [lrange $by_y $first $last]
  set columns [dict create]
  foreach flop $band {
    dict lappend columns [expr {int([lindex $flop 1] / $column_width)}] $flop
  }
  set order {}
  set upward 1
  foreach column [lsort -integer [dict keys $columns]] {
    set members [lsort -real -index 2 [dict get $columns $column]]
    if {!$upward} {
      set members [lreverse $members]
    }
    foreach flop $members {
      lappend order [lindex $flop 0]
    }
    set upward [expr {!$upward}]
  }
  lappend chains $order
}

# SCAN ENABLE
set enable_net [scan_port_net $block scan_en]
foreach order $chains {
  foreach inst $order {
    [$inst findITerm SE] connect $enable_net
  }
}

# CHAINS
# SDFH has only QN, so each flop inverts the shifted data.
set chain 0
foreach order $chains {
  set previous [scan_port_net $block "scan_in\[$chain\]"]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $block $inst QN]
  }

  # The RTL ties scan_out low: drop the tie and hang the port on the last QN
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$out_port eq "NULL"} {
    utl::error FLW 913 "Scan port scan_out\[$chain\] is missing from the netlist."
  }
  set old_net [$out_port getNet]
  $out_port disconnect
  if {$old_net ne "NULL"} {
    foreach iterm [$old_net getITerms] {
      if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        $iterm disconnect
      }
    }
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
      odb::dbNet_destroy $old_net
    }
  }
  $out_port connect $previous
  utl::info FLW 914 "Scan chain $chain: [llength $order] flops, scan_in\[$chain\] to scan_out\[$chain\]."
  incr chain
}

# Ties left without a load go
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} {
    set used 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}
