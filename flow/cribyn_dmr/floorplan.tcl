source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# PARTITIONS
# Without -exact, place_macro moves each corner onto the tracks, which a mirrored copy needs.
place_macro -macro_name [$::plan(parser) getName] \
  -location [list $::plan(parser_x) $::plan(parser_y)] -orientation R0

# L0 is mirrored about x so that its record pins face the trunk channel.
place_macro -macro_name [[lindex $::plan(lanes) 0] getName] \
  -location [list $::plan(lane_x,0) $::plan(lane_y,0)] -orientation MX
foreach index {1 2 3} {
  place_macro -macro_name [[lindex $::plan(lanes) $index] getName] \
    -location [list $::plan(lane_x,$index) $::plan(band_y)] -orientation R0
}
foreach inst [concat $::plan(lanes) $::plan(parser)] {
  $inst setPlacementStatus FIRM
}

# NOTCH
# The die is the bounding box of the L, so the notch is closed to cells and to every metal.
# The supply rails of the trunk's first row lie on the notch's top edge, so the rail layers
# are closed 0.1 um short of it, or the grid would cut those rails off. The ingress pins abut
# its inner edge, so the metal stops 0.2 um short of that edge, where they keep their
# end-of-line spacing (T10: a short and a spacing fault at each of the 259 pins).
set notch [list 0 0 $::plan(notch_w) $::plan(notch_h)]
create_blockage -region $notch
foreach layer [$tech getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    set top $::plan(notch_h)
    if { [$layer getName] in {M1 M2} } {
      set top [expr { $top - 0.1 }]
    }
    odb::dbObstruction_create $block $layer {*}[lmap value [list 0 0 [expr { $::plan(notch_w) - 0.2 }] $top] {
      ord::microns_to_dbu $value
    }]
  }
}

# TRUNK CHANNEL AND B0 STRIP
# No placement blockage here. The trunk holds the record-bus repeaters and the clock trunk,
# the B0 strip (A0 only) the ingress repeaters. The placer inserts repeaters itself while
# it places, so a soft blockage drove them out to the AHB column and the strip, and their
# wires back along the trunk overflowed it. A density limit would cover the taps, which
# the placement check then fails. The top's own logic keeps to the columns by its pins.

# ROWS
# Cells go only in the trunk channel, the AHB and egress columns, the channels between the
# upper lanes and the ingress buffers' place beside the notch: the B0 strip in A0, the B0
# channel in B0. Every other gap is a plain channel, so the rows there are removed. Without
# rows in the B0 channel, B0's ingress buffers stood in the trunk, and each ingress wire ran
# up the channel and back down to the parser (run Z2: 738 tracks of vertical overflow there,
# 67 with the rows, Z3). The drains of L2 and L3 leave their lanes' right edges and run over
# the lanes to their right to the response buffers: L3's took 335 um of unbuffered M6 on the
# resized lanes (T15: 0.62 ns of slew at SS, 46.2 fF on a 46.1 fF driver), so the channels
# between the upper lanes hold rows for their repeaters.
set band_top [expr { $::plan(die_h) - $::plan(top_margin) }]
set regions [list \
  [list 0 $::plan(leg_h) $::plan(die_w) $::plan(band_y)] \
  [list 0 $::plan(band_y) $::plan(lane_x,3) $band_top] \
  [list [expr { $::plan(lane_x,3) + $::plan(lane_w) }] $::plan(band_y) $::plan(lane_x,2) $band_top] \
  [list [expr { $::plan(lane_x,2) + $::plan(lane_w) }] $::plan(band_y) $::plan(lane_x,1) $band_top] \
  [list $::plan(egress_x) 0 $::plan(die_w) $::plan(die_h)]]
if { $::plan(b0) } {
  lappend regions [list $::plan(notch_w) 0 $::plan(parser_x) $::plan(leg_h)]
} else {
  lappend regions [list $::plan(notch_w) 0 [expr { $::plan(notch_w) + $::plan(b0_shift) }] $::plan(leg_h)]
}

set site_w [plan_um [[[lindex [$block getRows] 0] getSite] getWidth]]
set rows {}
foreach row [$block getRows] {
  lappend rows [list [$row getSite] [plan_um [lindex [$row getOrigin] 1]] [$row getOrient]]
  odb::dbRow_destroy $row
}

set count 0
foreach row $rows {
  lassign $row site y orient
  set spans {}
  foreach region $regions {
    lassign $region x0 y0 x1 y1
    if { $y >= $y0 - 1e-6 && $y + $row_h <= $y1 + 1e-6 } {
      lappend spans [list [expr { ceil($x0 / $site_w - 1e-6) }] [expr { floor($x1 / $site_w + 1e-6) }]]
    }
  }
  set merged {}
  foreach span [lsort -real -index 0 $spans] {
    if { [llength $merged] && [lindex $span 0] <= [lindex $merged end 1] } {
      lset merged end 1 [expr { max([lindex $merged end 1], [lindex $span 1]) }]
    } else {
      lappend merged $span
    }
  }
  foreach span $merged {
    lassign $span first last
    odb::dbRow_create $block ROW_$count $site [ord::microns_to_dbu [expr { $first * $site_w }]] \
      [ord::microns_to_dbu $y] $orient HORIZONTAL [expr { int($last - $first) }] [$site getWidth]
    incr count
  }
}
utl::info FLW 902 "$count row pieces in the top's cell regions"

source [file join [file dirname [info script]] pins.tcl]
