# ROUTED REPAIR
# The repair behind the clock tree judges hold on estimated wires. On the
# first route of this layout, sign-off's extraction left one input path
# (dr_req_line[3]) 0.65 ps short of hold at FF, so the router's repair runs
# again here on the extracted wires (hook of the tool layer), before the
# supply vias beside the page RAMs' pins come out and the fill goes in.
# The stock detailed-route stage sets no list of cells not to use, and the
# repair's hold fix takes HB1xp67 and HB2xp67 from it. With the list set, the
# fix on dr_req_line[3] left it 0.15 ps short of setup at SS (run F14), and a
# hold margin of 2 ps instead of 4 gave the same fix (run F15), so the list
# is left out here.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
report_worst_slack -min
report_worst_slack -max
# Case analysis holds scan_mode, so repair would leave its net alone, and it
# reaches every clock gate's test enable: on run F20 sign-off read 377 ps of
# slew at SS behind one INVx1 of that net, against 320 ps, where the router
# read 195 ps at worst. The case is lifted while the repair runs.
unset_case_analysis [get_ports scan_mode]
source $::env(ROUTED_REPAIR_HOOK)
set_case_analysis 0 [get_ports scan_mode]
report_worst_slack -min
report_worst_slack -max

source [file join [file dirname [info script]] .. common route_pin_vias.tcl]
