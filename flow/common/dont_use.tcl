# CELLS KEPT OUT
# The stock post-placement repair step loads the database without the flow's
# list of cells not to use, which the other stages set, and so does eco.tcl
# unless it sets the list itself. T28's top ended with 8,590 cells of that list,
# 5,461 of them HB1xp67 and HB2xp67 buffers: 4,388 came from the repair after
# placement and about 4,400 from the routed ECO. The list is set here, before
# that repair (PRE_REPAIR_TIMING_POST_PLACE_TCL), and in eco.tcl.
set_dont_use $::env(DONT_USE_CELLS)
