read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/3_place.def
set reports $::env(REPORTS_DIR)

# Fine enough that the cells are drawn; a copy is shrunk for the records
set resolution [expr {[ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDY]] / 1200.0}]

# PLACEMENT
# Without a window the display settings go to save_image itself
save_image -resolution $resolution -display_option {Nets/Signal false} $reports/place_layout.png

# CONGESTION
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -allow_congestion
save_image -resolution $resolution -display_option {{Heat Maps/Routing Congestion} true} \
  $reports/place_congestion.png
