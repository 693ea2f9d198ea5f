# ROUTED REPAIR
# The router's own round of repair on extracted wires: it resizes and buffers,
# routes the changed nets, extracts again and keeps a round only if it gains.
# ECO_SETUP_MARGIN and ECO_HOLD_MARGIN are in ps.
source [file join [file dirname [info script]] repair_settings.tcl]
repair_routed_timing -rounds 4 \
  -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -route_args [list -droute_end_iter 20]
