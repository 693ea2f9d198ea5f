source $::env(SCRIPTS_DIR)/load.tcl

# The constraints leave out the port drivers under SDC_FOR_VIEWS, since the
# model would count the clock port's driver into every arc. Port delays count
# from the tree's mean arrival.
set ::env(SDC_FOR_VIEWS) 1
set ::clock_tree_built 1
if { [info exists ::env(VIEWS_SDC)] } {
  load_design 6_final.odb $::env(VIEWS_SDC)
} else {
  load_design 6_final.odb 3_place_views.sdc
}

# CORNERS names one corner in each session
set corner $::env(CORNERS)
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]
set name $::env(DESIGN_NAME)
set views $::env(VIEWS_DIR)
file mkdir $views

# CLOCK INSERTION
# The parent balances its own tree to this delay
sta::redirect_string_begin
foreach clock [all_clocks] {
  puts [format "%s %s: mean insertion delay at the registers %.1f ps" \
    [get_name $clock] $corner [mean_clock_arrival [get_name $clock]]]
}
report_clock_latency -scenes $corner
set insertion [regsub -all -line {^\[INFO .*\n} [sta::redirect_string_end] {}]
puts -nonewline $insertion
set out [open $views/${name}_${corner}_clock.txt w]
puts -nonewline $out $insertion
close $out

# VIEWS
# The model carries the tree's delay from the port on, so no source latency
# is added
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $views/${name}_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$name.lef
