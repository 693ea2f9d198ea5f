source $::env(PLATFORM_DIR)/setRC.tcl

# TOP-LEVEL WIRE ESTIMATE
# The top's cells sit in channels and columns, and most of its wire is the long
# runs between partitions that bus.tcl steers to M6 and M7. Placement prices
# signal wires on M6 rather than on the platform's average of the lower layers;
# global route then prices each wire on its own layers.
set_wire_rc -signal -layer M6
