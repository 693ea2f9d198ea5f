# TRUNK DENSITY
# Only global placement keeps to the limit. The taps under it would fail the
# legalizer's checks.
odb::dbBlockage_destroy $::trunk_blockage

# EGRESS REGISTERS AND DRAIN TABLES
# Held through global placement, then freed for the legalizer
foreach inst $::egress_placed {
  $inst setPlacementStatus PLACED
}
foreach inst $::drain_placed {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]
