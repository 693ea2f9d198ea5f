# TRUNK DENSITY
# Only global placement keeps to the limit. The taps under it would fail the
# legalizer's checks.
odb::dbBlockage_destroy $::trunk_blockage

# SCAN CHAINS, THEN THE EGRESS REGISTERS
# The top's pins are all placed before global placement, so the flops first
# have places here, after it.
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] egress_place.tcl]
