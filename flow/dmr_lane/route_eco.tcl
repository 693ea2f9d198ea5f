# ROUTED REPAIR
# The repair behind the clock tree judges hold on estimated wires. On the
# first route of this layout, sign-off's extraction left one input path
# (dr_req_line[3]) 0.65 ps short of hold at FF, so the router's repair runs
# again here on the extracted wires (hook of the tool layer), before the
# supply vias beside the page RAMs' pins come out and the fill goes in.
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
read_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
report_worst_slack -min
report_worst_slack -max
source $::env(ROUTED_REPAIR_HOOK)
report_worst_slack -min
report_worst_slack -max

source [file join [file dirname [info script]] .. common route_pin_vias.tcl]
