source $::env(SCRIPTS_DIR)/load.tcl

# The SDC leaves out the port drivers under SDC_FOR_VIEWS, since the model
# would count the clock port's driver into every arc
set ::env(SDC_FOR_VIEWS) 1
load_design 3_place.odb 3_place_views.sdc
estimate_parasitics -placement

# Ideal clock at placement, so the model carries no insertion delay yet
set_clock_latency -source 0 [all_clocks]

# VIEWS
# CORNERS names one corner in each session
set corner $::env(CORNERS)
file mkdir $::env(ABSTRACT_DIR)
write_timing_model -scene $corner $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
