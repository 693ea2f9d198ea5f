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

# SCAN ORDER
# The top's chains are ordered again by clock arrival, now that the tree
# stands, before hold repair pads their hops.
source [file join [file dirname [info script]] scan_order.tcl]
estimate_parasitics -placement

# TEST MODE
# Case analysis holds scan_mode, so repair leaves its net alone, and it
# reaches every clock gate's test enable (T11: 0.85 ns of slew at 170 of
# them). The case is lifted for one repair of slew and load.
unset_case_analysis [get_ports scan_mode]
repair_design
set_case_analysis 0 [get_ports scan_mode]

# TIMING REPAIR
# Both corners are loaded, so setup and hold are repaired at once. The tool
# layer's hook sets the repair's prices.
source $::env(REPAIR_SETTINGS_HOOK)
repair_timing_helper
source [file join [file dirname [info script]] .. common port_buffers.tcl]
restore_port_buffers BUFx2_ASAP7_75t_R
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts_repaired
