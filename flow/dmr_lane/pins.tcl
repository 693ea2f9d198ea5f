source [file join [file dirname [info script]] .. common pins.tcl]

# RECORD BUS
# From the trunk channel below, with the clock and reset at the centre
pin_at_centre bottom clk
pins_on_edge bottom {rst_n} 0.45 0.55
bus_on_edge bottom {rec_data[*]} 0.02 0.98
pins_on_edge bottom {rec_valid rec_line[*] rec_slot[*] rec_seq[*] rec_cmd rec_credit} 0.02 0.98

# DRAIN PORT AND COUNTER
# Toward the egress column on the right, below the outer page RAM
pins_on_edge right {dr_* csr_record_stale csr_record_write} 0.02 0.60

# SCAN
# The chains start at the left end of their bands, and the top's scan pins
# are on its left edge.
pins_on_edge left {scan_*} 0.02 0.60
