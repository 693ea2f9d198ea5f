# SCAN ORDER BY CLOCK ARRIVAL
# Runs once the clock tree stands and before timing repair. The top's chains
# were stitched by location after global placement, when no clock arrival was
# known; behind the tree, flops of different clock gates lie up to some 90 ps
# apart, and a shift hop whose capture flop is clocked later than its launch
# flop needs hold buffers (T20: 10,126 of its 11,296 hold cells sat on shift
# hops). Each chain keeps its flops and its ends; only the order within it
# changes. The chain is cut into tiles of about 10 x 10 um along its own
# column walk, and within a tile the flops go by clock arrival at the fast
# corner, in steps of a few ps, from the latest to the earliest in one tile
# and from the earliest to the latest in the next. A hop inside a tile then
# meets a capture that is clocked earlier, or later by at most about one step;
# the hop between tiles joins two earliest or two latest flops. On T20's
# placement this left 55 of 13,132 hops clocked over 5 ps later at capture,
# against 803 as stitched. Keeping each leaf buffer's flops together over
# the whole chain cut the hold cells further but lengthened the shift wires in
# the trunk and doubled the global route's overflow (runs Y9 and Y10 in the
# top's run record).
#
# Within a tile the flops of one leaf net now go together, the leaves in
# arrival steps. A hold check takes the capture's late arrival against the
# launch's early one, and only a shared leaf gives the derates back; on T42
# 5,400 shift hops needed hold buffers although their early arrivals lay
# within 10 ps.
set block [ord::get_db_block]
set order_column 10.0
set order_tile 10.0
set order_step 4.0
set order_chains {28 29 30 31}

# Follows a net back through buffers to the flop or port that drives it.
proc order_source { net } {
  for { set depth 0 } { $depth < 16 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName]]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      return [list none ""]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      return [list flop $inst]
    }
    if { ![regexp {^(BUF|HB)} $master] } {
      return [list other $inst]
    }
    set net [[$inst findITerm A] getNet]
    if { $net eq "NULL" } {
      return [list none ""]
    }
  }
  return [list none ""]
}

# The element that the restitch moves to the new last flop's QN net: the
# scan-out port itself or the input of the buffer in front of it. The walk
# back from the port stops at a net that drives anything besides the path to
# the port: a buffer there serves the flop's functional loads too, and moving
# its input would hand those loads to another flop. On T25's first build the
# placer's slew repair had put the functional loads of a chain's last flop
# (g_response[0]'s line_high[77] of entry 1) behind the same buffer as the
# scan-out path, and the restitch moved that buffer to the new last flop;
# sign-off's equivalence check failed on two egress registers.
proc order_tail { block port } {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set element $bterm
  for { set depth 0 } { $depth < 16 && $net ne "NULL" } { incr depth } {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
    if { $driver eq "NULL" } {
      break
    }
    set inst [$driver getInst]
    if { [string match SDFH* [[$inst getMaster] getName]] || $loads > 1 } {
      return $element
    }
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      utl::error FLW 967 "[$inst getName] ([[$inst getMaster] getName]) stands between $port and its flop"
    }
    set element [$inst findITerm A]
    set net [$element getNet]
  }
  utl::error FLW 968 "no flop drives $port"
}

# Buffers left driving nothing are removed, back along their inputs.
proc order_prune { block net } {
  while { $net ne "NULL" } {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if { $loads > 0 || [llength [$net getBTerms]] > 0 || $driver eq "NULL" } {
      return
    }
    set inst [$driver getInst]
    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
      return
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::order_pruned
    set net $input
  }
}

proc order_arrival { inst } {
  set pin [get_pins "[$inst getName]/CLK"]
  return [get_property $pin arrival_min_rise]
}

# Hops whose capture is clocked more than 5 ps after their launch.
proc order_late_hops { chain } {
  set late 0
  set previous ""
  foreach flop $chain {
    set arrival [lindex $flop 3]
    if { $previous ne "" && $arrival - $previous > 5.0 } {
      incr late
    }
    set previous $arrival
  }
  return $late
}

# CHAINS AS STITCHED
set next_of [dict create]
set head_of [dict create]
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  lassign [order_source [[$inst findITerm SI] getNet]] kind source
  switch $kind {
    flop { dict set next_of [$source getName] $inst }
    port { dict set head_of $source $inst }
  }
}

set ::order_pruned 0
set total_before 0
set total_after 0
foreach chain $order_chains {
  set port "scan_in\[$chain\]"
  if { ![dict exists $head_of $port] } {
    utl::error FLW 962 "no flop is fed from $port"
  }
  set flops {}
  set inst [dict get $head_of $port]
  set seen [dict create]
  while { 1 } {
    if { [dict exists $seen [$inst getName]] } {
      utl::error FLW 963 "scan chain $chain loops at [$inst getName]"
    }
    dict set seen [$inst getName] 1
    set box [$inst getBBox]
    lappend flops [list $inst [ord::dbu_to_microns [$box xCenter]] \
      [ord::dbu_to_microns [$box yCenter]] [order_arrival $inst] [[[$inst findITerm CLK] getNet] getName]]
    if { ![dict exists $next_of [$inst getName]] } {
      break
    }
    set inst [dict get $next_of [$inst getName]]
  }
  set head_net [[[lindex $flops 0 0] findITerm SI] getNet]
  set tail [order_tail $block "scan_out\[$chain\]"]

  # NEW ORDER
  # Columns as the stitch walked them, alternately up and down; tiles along
  # each column; arrival steps alternately falling and rising from tile to
  # tile, and the walk's direction within a step.
  set columns [dict create]
  foreach flop $flops {
    dict lappend columns [expr { int([lindex $flop 1] / $order_column) }] $flop
  }
  set order {}
  set upward 1
  set falling 1
  foreach column [lsort -integer [dict keys $columns]] {
    set tiles [dict create]
    foreach flop [dict get $columns $column] {
      dict lappend tiles [expr { int([lindex $flop 2] / $order_tile) }] $flop
    }
    set tile_keys [lsort -integer [dict keys $tiles]]
    if { !$upward } {
      set tile_keys [lreverse $tile_keys]
    }
    foreach key $tile_keys {
      set members [lsort -real -index 2 [dict get $tiles $key]]
      if { !$upward } {
        set members [lreverse $members]
      }
      # Flops of one leaf net go together, leaves by their earliest arrival.
      set leaf_arrival [dict create]
      foreach flop $members {
        set leaf [lindex $flop 4]
        set arrival [lindex $flop 3]
        if { ![dict exists $leaf_arrival $leaf] || $arrival < [dict get $leaf_arrival $leaf] } {
          dict set leaf_arrival $leaf $arrival
        }
      }
      set keyed {}
      set position 0
      foreach flop $members {
        set leaf [lindex $flop 4]
        set step [expr { int(floor([dict get $leaf_arrival $leaf] / $order_step)) }]
        if { $falling } {
          set step [expr { -$step }]
        }
        lappend keyed [list $step $leaf $position $flop]
        incr position
      }
      set keyed [lsort -integer -index 2 $keyed]
      set keyed [lsort -dictionary -index 1 $keyed]
      foreach entry [lsort -integer -index 0 $keyed] {
        lappend order [lindex $entry 3]
      }
      set falling [expr { !$falling }]
    }
    set upward [expr { !$upward }]
  }
  # A chain must not end on a synchronizer's first stage.
  if { [llength $order] > 1 && [string match *sync*meta* [[lindex $order end 0] getName]] } {
    set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
  }
  if { [llength $order] != [llength $flops] } {
    utl::error FLW 964 "scan chain $chain: [llength $order] flops ordered of [llength $flops]"
  }
  set before [order_late_hops $flops]
  set after [order_late_hops $order]
  incr total_before $before
  incr total_after $after

  # RESTITCH
  set tail_net [$tail getNet]
  set old_nets {}
  foreach flop $order {
    set si [[lindex $flop 0] findITerm SI]
    if { [$si getNet] ne "NULL" } {
      lappend old_nets [[$si getNet] getName]
    }
    $si disconnect
  }
  $tail disconnect
  lappend old_nets [$tail_net getName]
  set previous $head_net
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  $tail connect $previous
  foreach name [lsort -unique $old_nets] {
    set net [$block findNet $name]
    if { $net ne "NULL" } {
      order_prune $block $net
    }
  }
  utl::info FLW 965 "scan chain $chain: [llength $order] flops reordered by clock arrival; hops clocked over 5 ps later at capture: $before before, $after after"
}
utl::info FLW 966 "scan order: $total_before late hops before, $total_after after; $::order_pruned buffers left driving nothing removed"
