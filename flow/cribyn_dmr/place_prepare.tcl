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
