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

# PAGE BUFFER MACROS
# The SRAM model has a typical view only, so it carries twice the cell derate,
# and its setup checks carry the late one.
set page_ram [get_lib_cells */fakeram_256x64]
set_timing_derate -early -cell_delay 0.90 $page_ram
set_timing_derate -late -cell_delay 1.10 $page_ram
set_timing_derate -late -cell_check 1.10 $page_ram

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]

# RECORD BUS AND DRAIN PORT
# The plan gives 170 ps from flop to pin and from pin to flop. The check takes
# the 30 ps setup uncertainty off as well, so the outside share is 800 ps.
set boundary_delay 800
set record_in [get_ports {rec_valid rec_data[*] rec_line[*] rec_slot[*] rec_seq[*] rec_cmd_valid rec_cmd_code rec_cmd_slot[*]}]
set drain_in [get_ports {dr_req_valid dr_req_slot[*] dr_req_line[*] dr_credit}]
set boundary_out [get_ports {rec_credit dr_rvalid dr_rzero dr_rdata[*] dr_done_valid dr_done_slot[*] csr_record_stale csr_record_write}]
set_input_delay {*}$clk_edge -max $boundary_delay [concat $record_in $drain_in]
set_input_delay {*}$clk_edge -min 0 $drain_in
# The parser's record-bus flops change their outputs at least 70 ps after its
# mean clock arrival at the fast corner; less 30 ps of skew between the
# levels, the record bus arrives no earlier than 40 ps.
set_input_delay {*}$clk_edge -min 40 $record_in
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
