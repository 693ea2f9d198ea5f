set clk_period 1000
set hclk_period 2000
set scan_mode 0
source [file join [file dirname [info script]] cribyn_dmr.sdc]
