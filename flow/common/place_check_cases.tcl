source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]

# ONE FAULT A CASE
# The placement checks, or the constraint reader, must stop on each.
switch $::env(PLACE_CASE) {
  unmatched_sdc {
    source [file join [file dirname [info script]] strict_sdc.tcl]
    set sdc [file join $::env(RESULTS_DIR) case_unmatched.sdc]
    set out [open $sdc w]
    puts $out "set_false_path -to \[get_pins no_such_register/D\]"
    close $out
    read_strict_sdc $sdc
  }
  unconstrained_endpoint {
    unset_output_delay -clock clk [get_ports {dr_rdata[0]}]
  }
  macro_overlap {
    set first [lindex $macros 0]
    set second [lindex $macros 1]
    $first setPlacementStatus PLACED
    $first setLocation {*}[$second getLocation]
    $first setPlacementStatus FIRM
  }
  supply_open {
    foreach iterm [[lindex $macros 0] getITerms] {
      if {[$iterm getSigType] eq "POWER"} {
        $iterm disconnect
      }
    }
  }
  default {
    utl::error FLW 946 "Unknown case $::env(PLACE_CASE)."
  }
}
source [file join [file dirname [info script]] place_checks.tcl]
