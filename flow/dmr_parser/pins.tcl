source [file join [file dirname [info script]] .. common pins.tcl]

# INGRESS
# Above the beat RAM at the left edge
pins_on_edge left {in_*} 0.30 0.98

# RECORD BUS
# Up into the trunk channel, with the clock and reset at the centre
pin_at_centre top clk
pins_on_edge top {rst_n} 0.45 0.55
bus_on_edge top {rec_data[*]} 0.02 0.98
pins_on_edge top {rec_valid[*] rec_line[*] rec_slot[*] rec_seq[*] rec_cmd rec_credit[*]} 0.02 0.98

# PAGE EVENTS AND CONTROL
# Toward the top's egress column on the right
pins_on_edge right {pg_* csr_*} 0.30 0.98

# SCAN
# Below the ingress pins, where the chains start
pins_on_edge left {scan_*} 0.30 0.98
