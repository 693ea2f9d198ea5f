set constraints_dir [file dirname [info script]]

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]

# TEST MODE
# Scan mode is fixed per mode: 0 in function, 1 in shift.
set_case_analysis $scan_mode [get_ports scan_mode]
# Shift holds scan_en at 1. In function sign-off holds it at 0, while the
# layout flow leaves it free so that shift paths also get hold repair.
if {$scan_mode || [info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis $scan_mode [get_ports scan_en]
}

source [file join $constraints_dir common.sdc]

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set hclk_edge [at_mean_arrival hclk]

# INGRESS
set ingress_in [get_ports {in_valid in_data[*] in_last}]
set_input_delay {*}$clk_edge -max 400 $ingress_in
set_input_delay {*}$clk_edge -min 0 $ingress_in
set_output_delay {*}$clk_edge -max 400 [get_ports in_ready]
set_output_delay {*}$clk_edge -min 0 [get_ports in_ready]

# EGRESS
set egress_out [get_ports {eg_valid eg_data[*] eg_page[*] eg_line[*] eg_mask[*] eg_last}]
set_input_delay {*}$clk_edge -max 500 [get_ports eg_ready]
set_input_delay {*}$clk_edge -min 0 [get_ports eg_ready]
set_output_delay {*}$clk_edge -max 500 $egress_out
set_output_delay {*}$clk_edge -min 0 $egress_out

# AHB-LITE
set ahb_in [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_out [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay {*}$hclk_edge -max 900 $ahb_in
set_input_delay {*}$hclk_edge -min 0 $ahb_in
set_output_delay {*}$hclk_edge -max 900 $ahb_out
set_output_delay {*}$hclk_edge -min 0 $ahb_out

# SCAN
# Chains 30 and 31 hold hclk registers, the others clk registers. scan_en
# reaches both domains, so it carries a delay on each clock.
set scan_clk_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23] scan_in[24] scan_in[25] scan_in[26] scan_in[27] scan_in[28] scan_in[29]}]
set scan_clk_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23] scan_out[24] scan_out[25] scan_out[26] scan_out[27] scan_out[28] scan_out[29]}]
set scan_hclk_in [get_ports {scan_in[30] scan_in[31]}]
set scan_hclk_out [get_ports {scan_out[30] scan_out[31]}]
set_input_delay {*}$clk_edge -max 100 $scan_clk_in
set_input_delay {*}$clk_edge -min 0 $scan_clk_in
# Each delay on scan_en names its clock with -add_delay, so that a second
# reading of this file, behind the clock tree, keeps both.
foreach edge [list $clk_edge $hclk_edge] {
  set_input_delay {*}$edge -max 100 -add_delay [get_ports scan_en]
  set_input_delay {*}$edge -min 0 -add_delay [get_ports scan_en]
}
set_input_delay {*}$hclk_edge -max 100 $scan_hclk_in
set_input_delay {*}$hclk_edge -min 0 $scan_hclk_in
set_output_delay {*}$clk_edge -max 100 $scan_clk_out
set_output_delay {*}$clk_edge -min 0 $scan_clk_out
set_output_delay {*}$hclk_edge -max 100 $scan_hclk_out
set_output_delay {*}$hclk_edge -min 0 $scan_hclk_out

# The layout flow leaves scan_en free. It changes only in test mode, whose
# clocks run at the shift period, so there it is bounded by that period and
# its tree to 12,000 flops is not built for 1 GHz. Sign-off holds it constant
# in both modes.
if {!($scan_mode || [info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)])} {
  set_max_delay 10000 -from [get_ports scan_en]
}

# In function scan_en is 0, so scan_in reaches only scan inputs that no flop
# selects and scan_out carries nothing that function needs. The placed-netlist
# equivalence holds scan_en at 0 and proves every functional output free of
# scan_in. Shift times these paths at its own period; hold stays timed here.
if {!$scan_mode} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# RESETS
set_input_delay {*}$clk_edge -max 0 [get_ports rst_n]
set_input_delay {*}$clk_edge -min 0 [get_ports rst_n]
set_input_delay {*}$hclk_edge -max 0 [get_ports hresetn]
set_input_delay {*}$hclk_edge -min 0 [get_ports hresetn]
# rst_n is asynchronous and reaches the reset synchronizers of every level,
# whose release is resynchronized. Two clock periods bound the top wire and a
# partition's own bound in place of the recovery check; removal is not timed.
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# hresetn is asynchronous and reaches only the fabric reset synchronizer. One
# hclk period bounds it in place of the recovery check; removal is not timed.
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

# CORE AND FABRIC CROSSING
# clk and hclk are asynchronous. Every crossing goes through a two-flop
# synchronizer with held data, so one clk period bounds the skew between the
# held bits and the request, and hold across the crossing is not timed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
