source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Rails in the cell regions, M7 straps over the whole die, supply pins on M7.
# EGRESS PINS
# No M7 strap stands within 4 um of the egress pins: the strap's stack to the
# rails puts an M4 pad on every row, between the pins' M4 wires (T10: 176
# end-of-line faults there). pdn_band.tcl removes the obstruction.
set m7 [[[ord::get_db] getTech] findLayer M7]
set ::plan(egress_keepout) [list [expr { $::plan(die_w) - 4.0 }] [expr { $::plan(egress_low) - 1.0 }] \
  $::plan(die_w) [expr { $::plan(egress_high) + 1.0 }]]
odb::dbObstruction_create $block $m7 {*}[lmap value $::plan(egress_keepout) { ord::microns_to_dbu $value }]

define_pdn_grid -name top -voltage_domains CORE -pins M7
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# The default V6 arrays put cuts 34 nm apart, under the 45 nm rule (T15: 31,530 markers).
# The stacks' M3 to M6 pads sit on routing tracks, at a cut pitch of 0.288 um, which the M3
# and the M4/M5 pitches both divide. Off the tracks, each M4 and M6 pad blocked two tracks of
# the trunk's horizontal routes on every row: global route ended 1,148 tracks over on T22's
# scripts and 194 with the pads on tracks (run Z1).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.288 0.08} -ongrid {M3 M4 M5 M6}

# LANES
# A VDD and VSS pair of M6 straps every 10.64 um, the lane's height over 11,
# so that pairs lie 0.6 um inside both the record-pin edge and the far edge,
# through the record-bus band too. The lanes' 0.12 um M5 pins carry little
# current along their length: with 10.8 um between single straps and none
# in the band, the top's grid lost up to 11% to the lanes (T13).
# Mirrored, the pattern starts with VSS, which keeps the pair order the same
# counted from the record-pin edge.
foreach {grid orient first} {lane R0 POWER lane_mirrored MX GROUND} {
  define_pdn_grid -name $grid -macro -cells dmr_lane -orient $orient -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.5 -pitch 10.64 -offset 0.6 -starts_with $first
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M6 M7} -cut_pitch {0.34 0.08}
}

# PARSER
define_pdn_grid -name parser -macro -cells dmr_parser -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid parser -layers {M6 M7} -cut_pitch {0.34 0.08}
