source [file join [file dirname [info script]] .. common stage_report.tcl]

# CONSTRAINTS BEHIND THE TREE
# Port delays count from the mean arrival at the registers, which the
# constraints find only once the tree is marked as built.
set ::clock_tree_built 1
source [file join [file dirname [info script]] .. common strict_sdc.tcl]
read_strict_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts_tree

# TIMING REPAIR
# Both corners are loaded, so setup and hold are repaired at once
repair_timing_helper
source [file join [file dirname [info script]] .. common port_buffers.tcl]
restore_port_buffers BUFx2_ASAP7_75t_R
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts_repaired
