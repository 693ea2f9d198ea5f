# PARTITIONS BY MASTER
set block [ord::get_db_block]
set ::plan(lanes) {}
set ::plan(parser) {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    dmr_lane { lappend ::plan(lanes) $inst }
    dmr_parser { lappend ::plan(parser) $inst }
  }
}
set ::plan(lanes) [lsort -dictionary -command {apply {{a b} {
  string compare -nocase [$a getName] [$b getName]
}}} $::plan(lanes)]
if { [llength $::plan(lanes)] != 4 || [llength $::plan(parser)] != 1 } {
  utl::error FLW 901 "expected four dmr_lane and one dmr_parser instances"
}

proc plan_um { dbu } {
  return [ord::dbu_to_microns $dbu]
}

set lane_master [[lindex $::plan(lanes) 0] getMaster]
set parser_master [$::plan(parser) getMaster]
set lane_w [plan_um [$lane_master getWidth]]
set lane_h [plan_um [$lane_master getHeight]]
set parser_w [plan_um [$parser_master getWidth]]
set parser_h [plan_um [$parser_master getHeight]]

# CHANNELS AND COLUMNS
set ahb_column 12.0
set lane_channel 8.0
# The trunk is 2.5 times the planned 12 um. It holds the record bus, the
# clock trunk and the top's own logic, about 27,000 cells where the plan
# counted 5,000; at 12 um (T8) global routing needed 3,065 tracks beside the
# parser against 2,283, and at 24 um (T10 to T20) it routed with 2,975 to
# 5,387 tracks over the derated capacity. At 30 um, with the trunk's rows
# filled to 30% in global placement, it ends 1,148 over (run Y19), against
# 3,561 at 24 um on the same scripts (Y20).
set trunk 30.0
set band 30.0
set outer_margin 2.0
set top_margin 4.0
set b0_channel 10.0

# Macro corners sit on the common pitch of the M4/M5 (0.048) and M6/M7 (0.064) tracks.
proc plan_snap { value { pitch 0.192 } } {
  return [expr { round(floor($value / $pitch + 1e-6) * $pitch * 1000.0) / 1000.0 }]
}

# DIE
set row_h 0.27
set leg_h [expr { max($parser_h, $lane_h) + 2 * $outer_margin }]
set die_h [expr { $leg_h + $trunk + $lane_h + $top_margin }]
set die_h [expr { ceil($die_h / $row_h) * $row_h }]

# EGRESS COLUMN
# 40 um, sized at the RTL freeze from the synthesized drain, response and
# egress cells (4,637 um2 at 42% over the die's height), and kept since, so
# that the A0 outline stays 434.700 um wide; the column's density is
# reported. After the floorplan the die fixes it, so later buffering cannot
# move anything.
set die [$block getDieArea]
if { [$die dx] > 0 } {
  set die_w [plan_um [$die dx]]
  set egress_column [expr { $die_w - $ahb_column - 3 * ($lane_w + $lane_channel) }]
} else {
  set egress_area 0.0
  # Flops count at their scan twins' size, which they take after the floorplan.
  set db [ord::get_db]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "CORE" && [regexp {^(u_egress|u_drain|g_response)} [$inst getName]] } {
      if { [regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> drive suffix] } {
        set twin [$db findMaster SDFHx${drive}_$suffix]
        if { $twin ne "NULL" } {
          set master $twin
        }
      }
      set egress_area [expr { $egress_area + [plan_um [$master getWidth]] * [plan_um [$master getHeight]] }]
    }
  }
  set egress_column 40.0
  set die_w [expr { $ahb_column + 3 * ($lane_w + $lane_channel) + $egress_column }]
  set die_w [expr { ceil($die_w / 0.054) * 0.054 }]
  utl::info FLW 904 [format "egress column %.1f um for %.0f um2 of drain, response and egress cells, %.0f%% of it" \
    $egress_column $egress_area [expr { 100.0 * $egress_area / ($egress_column * $die_h) }]]
}

# UPPER BAND, LEFT TO RIGHT: AHB COLUMN, L3, L2, L1
set band_y [plan_snap [expr { $leg_h + $trunk }]]
set lane_x(3) [plan_snap $ahb_column]
set lane_x(2) [plan_snap [expr { $lane_x(3) + $lane_w + $lane_channel }]]
set lane_x(1) [plan_snap [expr { $lane_x(2) + $lane_w + $lane_channel }]]
set egress_x [expr { $die_w - $egress_column }]

# LOWER LEG, RIGHT TO LEFT: L0 UNDER L1, PARSER, B0 STRIP, NOTCH
# Both leg partitions hang from the trunk, so their record pins face it whatever their heights.
set lane_x(0) $lane_x(1)
set lane_y(0) [plan_snap [expr { $leg_h - $outer_margin - $lane_h }]]
set parser_y [plan_snap [expr { $leg_h - $outer_margin - $parser_h }]]
set parser_x [plan_snap [expr { $lane_x(0) - $lane_channel - $parser_w }]]
set b0_shift [expr { round(0.1 * $die_w / 0.054) * 0.054 }]
set notch_w [expr { $parser_x - $b0_channel - $b0_shift }]
set notch_h $leg_h

# B0 cedes the strip to the link layer, so the notch edge moves right by a tenth of the width.
set ::plan(b0) [string match *-b0 $::env(DESIGN_NICKNAME)]
if { $::plan(b0) } {
  set notch_w [expr { $notch_w + $b0_shift }]
}
set notch_w [expr { round($notch_w * 1000.0) / 1000.0 }]

# EGRESS PINS
# Centred on the die's height over 100 um of the right edge, beside the trunk
set egress_span 100.0
set egress_low [expr { max($outer_margin, ($die_h - $egress_span) / 2) }]
set egress_high [expr { min($die_h - $outer_margin, ($die_h + $egress_span) / 2) }]

foreach name {lane_w lane_h parser_w parser_h ahb_column egress_column lane_channel trunk band
  outer_margin top_margin b0_channel leg_h die_w die_h band_y egress_x parser_y parser_x b0_shift
  notch_w notch_h egress_low egress_high} {
  set ::plan($name) [set $name]
}
foreach index {0 1 2 3} {
  set ::plan(lane_x,$index) $lane_x($index)
}
set ::plan(lane_y,0) $lane_y(0)

# Read by initialize_floorplan when this file runs as the floorplan's first hook.
set ::env(DIE_AREA) "0 0 $die_w $die_h"
set ::env(CORE_AREA) "0 0 $die_w $die_h"

# Record-bus band of each lane: the strip along its record-pin edge, where the top keeps M6 for the bus.
proc plan_bands { } {
  set rects {}
  foreach lane $::plan(lanes) {
    set box [$lane getBBox]
    set x0 [plan_um [$box xMin]]
    set x1 [plan_um [$box xMax]]
    if { [$lane getOrient] eq "MX" } {
      set y1 [plan_um [$box yMax]]
      lappend rects [list $x0 [expr { $y1 - $::plan(band) }] $x1 $y1]
    } else {
      set y0 [plan_um [$box yMin]]
      lappend rects [list $x0 $y0 $x1 [expr { $y0 + $::plan(band) }]]
    }
  }
  return $rects
}

