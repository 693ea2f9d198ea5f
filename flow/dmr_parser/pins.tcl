source [file join [file dirname [info script]] .. common pins.tcl]

# INGRESS
# Above the beat RAM at the left edge, in the order of the top's ingress pins,
# which face them across the B0 strip
spread_pins left [port_names in_*] M4 {{0.30 0.96}}

# RECORD BUS
# Up into the trunk channel, in the lanes' order, with the clock and reset in
# the gap at the centre
set record [concat [port_names {rec_data[*]}] [port_names {rec_line[*]}] [port_names {rec_slot[*]}] \
  [port_names {rec_seq[*]}] [port_names {rec_cmd_valid rec_cmd_code rec_cmd_slot[*]}] [port_names {rec_valid[*]}] [port_names {rec_credit[*]}]]
spread_pins top $record M5 {{0.02 0.48} {0.52 0.98}}
pin_at_centre top clk
pins_on_edge top {rst_n} 0.48 0.52

# PAGE EVENTS AND CONTROL
# Toward the top's egress column on the right
pins_on_edge right {pg_* csr_*} 0.30 0.98

# SCAN
# Above the ingress pins, nearest the top's scan pins on its upper left edge
pins_on_edge left {scan_*} 0.965 0.995
