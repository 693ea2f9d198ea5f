set constraints_dir [file dirname [info script]]

# CLOCK
create_clock -name clk -period $clk_period [get_ports clk]

# TEST MODE
# Scan mode is fixed per mode: 0 in function, 1 in shift.
set_case_analysis $scan_mode [get_ports scan_mode]
# Shift holds scan_en at 1. In function sign-off holds it at 0, while the
# layout flow leaves it free so that shift paths also get hold repair.
if {$scan_mode || [info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis $scan_mode [get_ports scan_en]
}

source [file join $constraints_dir common.sdc]

# BEAT BUFFER MACROS
# The register file model has a typical view only, so it carries twice the cell derate,
# and its setup checks carry the late one.
set beat_ram [get_lib_cells */fakeregfile_64x64]
set_timing_derate -early -cell_delay 0.90 $beat_ram
set_timing_derate -late -cell_delay 1.10 $beat_ram
set_timing_derate -late -cell_check 1.10 $beat_ram

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# INGRESS
# 450 ps from the pin to the flop and from the flop to the pin, less the
# 30 ps setup uncertainty that the check takes off too.
set ingress_delay 520
set ingress_in [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$clk_edge -max $ingress_delay $ingress_in
set_input_delay {*}$clk_edge -min 0 $ingress_in
set_output_delay {*}$clk_edge -max $ingress_delay [get_ports in_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports in_ready]

# RECORD BUS, PAGE EVENTS AND COUNTERS
# 170 ps from flop to pin and pin to flop, less the 30 ps setup uncertainty.
set boundary_delay 800
set boundary_in [get_ports {rec_credit[*] pg_free_valid pg_free_slot[*] csr_flush csr_idle_limit[*]}]
set boundary_out [get_ports {rec_valid[*] rec_data[*] rec_line[*] rec_slot[*] rec_seq[*] rec_cmd_valid rec_cmd_code rec_cmd_slot[*] pg_close_valid pg_close_slot[*] pg_close_page[*] pg_close_mask[*] csr_frame csr_frame_stale csr_frame_malformed}]
set_input_delay {*}$clk_edge -max $boundary_delay $boundary_in
set_input_delay {*}$clk_edge -min 0 $boundary_in
set_output_delay {*}$clk_edge -max $boundary_delay $boundary_out
set_output_delay {*}$clk_edge -min 0 $boundary_out

# SCAN
set scan_in [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$clk_edge -max 500 $scan_in
set_input_delay {*}$clk_edge -min 0 $scan_in
set_output_delay {*}$clk_edge -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_edge -min 0 [get_ports {scan_out[*]}]

# RESET
set_input_delay {*}$clk_edge -max 0 [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]
# rst_n is asynchronous and reaches only the reset synchronizer, whose release
# is resynchronized. One clock period bounds the wire to it in place of the
# recovery check, and removal is not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
