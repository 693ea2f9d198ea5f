source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set m6 [[[ord::get_db] getTech] findLayer M6]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RECORD-BUS BANDS
# M6 is held over each lane's band while the grid is built, so the lane straps stop short of it,
# but for one VDD and one VSS strap through the band's middle. pdn_band.tcl removes these
# obstructions again after the grid.
foreach rect [plan_band_holds] {
  odb::dbObstruction_create $block $m6 {*}[lmap value $rect { ord::microns_to_dbu $value }]
}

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
add_pdn_connect -grid top -layers {M2 M7}

# LANES
# M6 straps over each lane join its M5 supply pins to the M7 straps.
define_pdn_grid -name lane -macro -cells dmr_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 1.0
add_pdn_connect -grid lane -layers {M5 M6}
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch {0.34 0.08}

# PARSER
define_pdn_grid -name parser -macro -cells dmr_parser -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid parser -layers {M6 M7} -cut_pitch {0.34 0.08}
