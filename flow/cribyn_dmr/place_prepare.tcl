source [file join [file dirname [info script]] bus.tcl]

# TRUNK DENSITY
# Global placement fills the trunk to 30% at most. Left to the target density,
# it put some 60% of the top's cells there (22,000 cells over half its rows),
# and their short wires overflowed the trunk's M2 and M4 beside the record bus;
# the egress column stood a quarter full. At 40% the 30 um trunk's global
# route ended 3,006 tracks over (run Y18), at 30% 1,148 (Y19).
# post_place.tcl removes the limit.
set ::trunk_blockage [create_blockage -region [list 0 $::plan(leg_h) $::plan(egress_x) $::plan(band_y)] \
  -max_density 30]

# EGRESS FLOPS
# The output flops go beside their pins before global placement and are held
# there, so that the placer puts their input logic near them. Moved after it
# (T10 to T16), they left that logic some 180 um away in the trunk, and the
# paths from eg_ready, which have half the cycle, missed by 17 to 41 ps.
# post_place.tcl frees them for legalization.
source [file join [file dirname [info script]] egress_place.tcl]
foreach inst $::egress_placed {
  $inst setPlacementStatus FIRM
}

# DRAIN TABLES
# The slot tables are held in the trunk's left part through global placement,
# where the drain lay before its credit loops joined the egress. Left free,
# the drain's 1,800 cells settled in the egress column and pushed some 4,700
# response-buffer cells out along the trunk, and global route ended 1,131
# tracks over (T43) against 122 with the tables held (run Z30).
set ::drain_placed {}
set drain_tables {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [regexp {^u_drain\.(page_table|mask_table|lowest_table|single_table)} [$inst getName]] } {
    lappend drain_tables $inst
  }
}
set row_height [ord::microns_to_dbu 0.27]
set trunk_low [ord::microns_to_dbu [expr { $::plan(leg_h) + 3.0 }]]
set rows_used 48
set column_pitch [ord::microns_to_dbu 2.0]
# B0's notch reaches the channel beside the parser, and tables at 80 um
# crowded its mouth (global route 1,055 over, 162 edges short, at 101, 120 um),
# so there they start 20 um right of the notch edge.
set start_x [ord::microns_to_dbu [expr { $::plan(b0) ? $::plan(notch_w) + 20.0 : 80.0 }]]
set index 0
foreach inst [lsort -dictionary -index 0 [lmap i $drain_tables {list [$i getName] $i}]] {
  set inst [lindex $inst 1]
  set column [expr { $index / $rows_used }]
  set row [expr { $index % $rows_used }]
  $inst setLocation [expr { $start_x + $column * $column_pitch }] [expr { $trunk_low + 2 * $row * $row_height }]
  $inst setPlacementStatus FIRM
  lappend ::drain_placed $inst
  incr index
}
utl::info FLW 980 "[llength $::drain_placed] drain table flops held in the trunk"
