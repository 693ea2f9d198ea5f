read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_DEF)

set hide_supply [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
# Wide enough that the cells are drawn; a copy is shrunk for the records
set width 2400
save_image -width $width {*}$hide_supply -display_option {Nets/Signal false} $::env(STAGE_PNG)

# CONGESTION
# The estimate (RUDY) is drawn from the DEF alone; the overflow figures are the router's own.
if { [info exists ::env(CONGESTION_PNG)] } {
  source [file join [file dirname [info script]] bus.tcl]
  gui::set_heatmap RUDY rebuild
  save_image -width $width {*}$hide_supply -display_option {Nets/Signal false} \
    -display_option {{Heat Maps/Estimated Congestion (RUDY)} true} $::env(CONGESTION_PNG)
}
