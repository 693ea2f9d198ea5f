source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common stage_report.tcl]

# ROUTED DESIGN
# The constraints written behind the clock tree, whose port delays count
# from the tree's mean arrival
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The extracted wires reach the timer only once read back; T13 and T14
# reported slack from wires without resistance here (+136 ps against -26).
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_eco_before.spef
report_stage 5_eco_before
remove_fillers

# REPAIR
# The last setup and hold misses are mended on the routed layout, by the
# router's repair on extracted wires (hook of the tool layer).
# Case analysis holds scan_mode, so repair would leave its net alone, and it
# reaches every clock gate's test enable (T17 sign-off: 0.48 ns of slew at 23
# of them after routing). The case is lifted while the routed repair runs.
unset_case_analysis [get_ports scan_mode]
# RECORD-BUS BUDGET ON THE ROUTED WIRES
# Each record limit is set again from the routed clock-to-pin delay of the
# parser's pin (record_budget.tcl).
set record_budget_reset 1
source [file join [file dirname [info script]] record_budget.tcl]
source $::env(ROUTED_REPAIR_HOOK)
set_case_analysis 0 [get_ports scan_mode]

# CLOCK SLEW AT THE REGISTERS
# Sign-off holds each register's clock pin to 60 ps at the typical corner.
# T19 had two pins at 60.6 ps (76.5 ps at SS), behind one BUFx6f leaf buffer
# whose net spans 45 um; the tree builder had judged it on estimated wires.
# A clock buffer any of whose registers sees more than 70 ps at SS on the
# extracted wires takes the next larger size; the legalizer makes room, and
# the buffer's nets and those of every cell it moved are routed again.
set clock_slew_limit_ps 70.0
set clock_sizes {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_clock.spef
read_spef $::env(RESULTS_DIR)/5_eco_clock.spef
set block [ord::get_db_block]
set clock_resize [dict create]
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] <= $clock_slew_limit_ps } {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
      set size [lsearch -exact $clock_sizes [[$driver getMaster] getName]]
      if { $size >= 0 && $size < [llength $clock_sizes] - 1 } {
        dict set clock_resize [$driver getName] [lindex $clock_sizes [expr { $size + 1 }]]
      } else {
        utl::warn FLW 950 "clock driver [$driver getName] ([[$driver getMaster] getName]) of [get_full_name $pin] has no larger size here"
      }
    }
  }
}
utl::info FLW 951 "clock buffers to upsize for register clock slew over $clock_slew_limit_ps ps at SS: [dict size $clock_resize]"
if { [dict size $clock_resize] > 0 } {
  source $::env(FASTROUTE_TCL)
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  dict for {name master} $clock_resize {
    utl::info FLW 952 "$name to $master"
    replace_cell [get_cells $name] [get_lib_cells */$master]
  }
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $clock_resize $name] ||
         ([dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]) } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 20 -verbose 0
  utl::info FLW 953 "[dict size $touched] nets routed again after the clock buffers grew"
}

# SUPPLIES AND FILL
filler_placement $::env(FILL_CELLS)
global_connect
report_stage 5_eco_after
write_db $::env(RESULTS_DIR)/5_4_eco.odb
