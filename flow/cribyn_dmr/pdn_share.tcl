# SHARED V5 AND V6 CUTS
# pdngen joins every M2 rail to each M7 strap of its net by a full stack of vias, on every
# rail of the strap's net, so a strap column holds a stack every 0.54 um. Each stack keeps an
# M4 and an M6 pad on a horizontal track. On T23 every horizontal edge over the derated
# capacity lay in the gcell beside a strap; with the stacks' V5 and V6 cuts and M6 pads taken
# out of the trunk, global route on the same placement fell from 194 tracks to 75, and with
# every stack above V2 taken out, to 46 (trial runs Z14 and Z15).
#
# Here the rails of a strap column are taken in groups of $share_rails. Every rail keeps its
# stack up to M5 (V2 to V4 with its M3 to M5 pads); an M5 bar as wide as the M5 pads (0.312 um,
# a width of M5's width table) joins the M5 pads of a group, and only the middle rail of the
# group keeps V5, V6 and its M6 pad. A bar on M3 instead cost more drop and a harder detailed
# route (trial runs Z18 to Z21).
set share_rails 4

# The rows beside a partition's pin edge hold the bus buffers, at two to five times the trunk's
# power density, and four rails sharing one V5 cut raised the drop at their cells to 1.51% on
# B9. The last $end_rails rails at each end of a run keep their own stacks: on B9's layout and
# power, that took the worst drop at the top's cells from 1.51% to 1.36% (trial run Z23).
set end_rails 3

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set m5 [$tech findLayer M5]
# A stack's shapes lie within this distance of its V2 cut's centre.
set reach_x [ord::microns_to_dbu 0.30]
set reach_y [ord::microns_to_dbu 0.06]
set row_gap [ord::microns_to_dbu 0.60]

proc share_via_name { box } {
  set via [$box getBlockVia]
  if { $via ne "NULL" } {
    return [$via getName]
  }
  return [[$box getTechVia] getName]
}

# The box of one layer of a placed via, in the die's coordinates
proc share_via_layer_box { box layer } {
  lassign [$box getViaXY] x y
  set via [$box getBlockVia]
  set shapes [expr { $via ne "NULL" ? [$via getBoxes] : [[$box getTechVia] getBoxes] }]
  foreach shape $shapes {
    set shape_layer [$shape getTechLayer]
    if { $shape_layer ne "NULL" && [$shape_layer getName] eq $layer } {
      return [list [expr { $x + [$shape xMin] }] [expr { $y + [$shape yMin] }] \
        [expr { $x + [$shape xMax] }] [expr { $y + [$shape yMax] }]]
    }
  }
  utl::error FLW 972 "via [share_via_name $box] has no $layer shape"
}

proc share_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set doomed [dict create]
set kept 0
set thinned 0
set bars 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    # V2 cuts by column, and the V5 and V6 cuts and M5 and M6 pads that can belong to their stacks
    array unset column
    set upper {}
    set pads {}
    foreach box [$swire getWires] {
      if { [$box isVia] } {
        set name [share_via_name $box]
        if { [string match VIA23* $name] } {
          lassign [share_centre $box] x y
          lappend column($x) [list $y $box]
        } elseif { [regexp {^(VIA45|via5_6|via6_7)} $name] } {
          lappend upper $box
        }
      } elseif { [lsearch -exact {M5 M6} [[$box getTechLayer] getName]] >= 0 } {
        lappend pads $box
      }
    }
    # index the candidate shapes by their centre's row, to find each stack's shapes
    array unset at_row
    foreach box [concat $upper $pads] {
      lassign [share_centre $box] x y
      lappend at_row([expr { $y / $reach_y }]) $box
    }
    foreach x [array names column] {
      set cuts [lsort -integer -index 0 $column($x)]
      # runs of rails with no gap (a macro or the die's edge ends a run)
      set runs {}
      set run {}
      set last ""
      foreach cut $cuts {
        set y [lindex $cut 0]
        if { $last ne "" && $y - $last < $reach_y } {
          continue
        }
        if { $last ne "" && $y - $last > $row_gap } {
          lappend runs $run
          set run {}
        }
        lappend run $cut
        set last $y
      }
      if { [llength $run] } {
        lappend runs $run
      }
      foreach run $runs {
        set count [llength $run]
        set middle [lrange $run $end_rails [expr { $count - $end_rails - 1 }]]
        incr kept [expr { $count - [llength $middle] }]
        for { set first 0 } { $first < [llength $middle] } { incr first $share_rails } {
          set group [lrange $middle $first [expr { $first + $share_rails - 1 }]]
          set keep [expr { [llength $group] / 2 }]
          set low ""
          set high ""
          set bar_x0 ""
          set bar_x1 ""
          set index 0
          foreach cut $group {
            lassign $cut y cut_box
            # this rail's stack shapes from V4 up
            set mine {}
            foreach key [list [expr { $y / $reach_y - 1 }] [expr { $y / $reach_y }] [expr { $y / $reach_y + 1 }]] {
              if { ![info exists at_row($key)] } {
                continue
              }
              foreach box $at_row($key) {
                lassign [share_centre $box] bx by
                if { abs($bx - $x) <= $reach_x && abs($by - $y) <= $reach_y } {
                  lappend mine $box
                }
              }
            }
            # the bar runs from the group's first M5 shape to its last (pads, and the V4 cuts'
            # top enclosures, which not every rail has a pad around), as wide as they are
            foreach box $mine {
              if { [$box isVia] } {
                if { ![string match VIA45* [share_via_name $box]] } {
                  continue
                }
                set shape [share_via_layer_box $box M5]
              } elseif { [[$box getTechLayer] getName] eq "M5" } {
                set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
              } else {
                continue
              }
              lassign $shape x0 y0 x1 y1
              if { $low eq "" || $y0 < $low } { set low $y0 }
              if { $high eq "" || $y1 > $high } { set high $y1 }
              if { $bar_x0 eq "" || $x0 < $bar_x0 } { set bar_x0 $x0 }
              if { $bar_x1 eq "" || $x1 > $bar_x1 } { set bar_x1 $x1 }
            }
            if { $index == $keep } {
              incr kept
            } else {
              foreach box $mine {
                if { [$box isVia] && [regexp {^(via5_6|via6_7)} [share_via_name $box]] } {
                  dict set doomed $box 1
                } elseif { ![$box isVia] && [[$box getTechLayer] getName] eq "M6" } {
                  dict set doomed $box 1
                }
              }
              incr thinned
            }
            incr index
          }
          if { [llength $group] > 1 && $low ne "" } {
            odb::dbSBox_create $swire $m5 $bar_x0 $low $bar_x1 $high STRIPE
            incr bars
          }
        }
      }
    }
  }
}
foreach box [dict keys $doomed] {
  odb::dbSBox_destroy $box
}
utl::info FLW 971 "shared V5 and V6: $kept rails keep them, $thinned rails joined to them by $bars M5 bars"
