set clk_period 1000
set scan_mode 0
source [file join [file dirname [info script]] dmr_lane.sdc]
