# CELLS KEPT OUT
# The stock floorplan and post-placement repair steps load the database
# without the flow's list of cells not to use, which the other stages set.
# The list is set here, before each of those repairs, and in the top's ECO.
set_dont_use $::env(DONT_USE_CELLS)
