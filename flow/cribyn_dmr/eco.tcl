source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common stage_report.tcl]

# ROUTED DESIGN
# The constraints written behind the clock tree, whose port delays count
# from the tree's mean arrival
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The extracted wires reach the timer only once read back; T13 and T14
# reported slack from wires without resistance here (+136 ps against -26).
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_eco_before.spef
report_stage 5_eco_before
remove_fillers

# REPAIR
# The last setup and hold misses are mended on the routed layout, by the
# router's repair on extracted wires (hook of the tool layer).
# Case analysis holds scan_mode, so repair would leave its net alone, and it
# reaches every clock gate's test enable (T17 sign-off: 0.48 ns of slew at 23
# of them after routing). The case is lifted while the routed repair runs.
unset_case_analysis [get_ports scan_mode]
source $::env(ROUTED_REPAIR_HOOK)
set_case_analysis 0 [get_ports scan_mode]

# SUPPLIES AND FILL
filler_placement $::env(FILL_CELLS)
global_connect
report_stage 5_eco_after
write_db $::env(RESULTS_DIR)/5_4_eco.odb
