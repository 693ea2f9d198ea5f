set clk_period 10000
set hclk_period 10000
set scan_mode 1
source [file join [file dirname [info script]] cribyn_dmr.sdc]
