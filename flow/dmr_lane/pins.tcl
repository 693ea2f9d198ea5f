source [file join [file dirname [info script]] .. common pins.tcl]

# RECORD BUS
# From the trunk channel below, in the parser's order, so that the top's
# wires to the four lanes and the parser run side by side. Clock and reset
# take the gap at the centre.
set record [concat [port_names {rec_data[*]}] [port_names {rec_line[*]}] [port_names {rec_slot[*]}] \
  [port_names {rec_seq[*]}] [port_names {rec_cmd_valid rec_cmd_code rec_cmd_slot[*]}] [port_names rec_valid] [port_names rec_credit]]
spread_pins bottom $record M5 {{0.02 0.48} {0.52 0.98}}
pin_at_centre bottom clk
pins_on_edge bottom {rst_n} 0.48 0.52

# DRAIN PORT AND COUNTER
# Toward the egress column on the right, below the outer page RAM. The top
# runs L2's and L3's drains over the lanes to their right on M6, so the pins
# are spread over the whole stretch, one every few M6 tracks.
set drain [concat [port_names {dr_req_valid dr_req_slot[*] dr_req_line[*] dr_credit dr_rvalid dr_rzero}] \
  [port_names {dr_rdata[*]}] [port_names {dr_done_valid dr_done_slot[*] csr_*}]]
spread_pins right $drain M4 {{0.02 0.62}}

# SCAN
# The chains start at the left end of their bands, and the top's scan pins
# are on its left edge.
pins_on_edge left {scan_*} 0.02 0.60
