source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. common stage_report.tcl]

# ROUTED DESIGN
# The constraints written behind the clock tree, whose port delays count
# from the tree's mean arrival
load_design 5_3_fillcell.odb 5_route.sdc
source [file join [file dirname [info script]] .. common dont_use.tcl]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The extracted wires reach the timer only once read back; T13 and T14
# reported slack from wires without resistance here (+136 ps against -26).
write_spef $::env(RESULTS_DIR)/5_eco_before.spef
read_spef $::env(RESULTS_DIR)/5_eco_before.spef
report_stage 5_eco_before
remove_fillers

# CLOCK SLEW AT THE REGISTERS
# Sign-off holds each register's clock pin to 60 ps at the typical corner.
# T19 had two pins at 60.6 ps (76.5 ps at SS), behind one BUFx6f leaf buffer
# whose net spans 45 um; the tree builder had judged it on estimated wires.
# A clock buffer any of whose registers sees more than 60 ps at SS on the
# extracted wires takes the next larger size; the legalizer makes room, and
# the buffer's nets and those of every cell it moved are routed again. A
# register's clock slew is no lower at SS than at TT, so the TT limit holds;
# with 70 ps at SS, eight of T29's register clock pins reached 62.7 ps at TT.
# It runs before the routed repair, which then mends the paths whose clock
# moved (T30 upsized five leaf buffers after the repair and ended 2.0 ps short
# of setup and 3.4 ps of hold).
set clock_slew_limit_ps 60.0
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

# CLOCK LEAVES THE LARGEST BUFFER CANNOT DRIVE
# A leaf whose registers still see more than the limit behind the largest
# buffer gets a second buffer of that size, fed like the first, which takes
# the registers on the far side of the median along the net's longer span and
# sits at their centre. On T33 one BUFx16f leaf of 32 response-buffer
# registers in the egress column left 15 clock pins at 64.1 ps at TT.
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_split.spef
read_spef $::env(RESULTS_DIR)/5_eco_split.spef
set largest [lindex $clock_sizes end]
set clock_split [dict create]
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] <= $clock_slew_limit_ps } {
    continue
  }
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $largest } {
      dict set clock_split [[$iterm getInst] getName] $net
    }
  }
}
utl::info FLW 957 "clock leaves to split behind $largest: [dict size $clock_split]"
if { [dict size $clock_split] > 0 } {
  source $::env(FASTROUTE_TCL)
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  set master [[ord::get_db] findMaster $largest]
  set added {}
  dict for {name net} $clock_split {
    set driver [$block findInst $name]
    set feed {}
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] } {
        set feed [$iterm getNet]
      }
    }
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
      }
    }
    set span_x [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set span_y [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    set axis [expr { $span_x >= $span_y ? 1 : 2 }]
    set sinks [lsort -integer -index $axis $sinks]
    set far [lrange $sinks [expr { [llength $sinks] / 2 }] end]
    set buffer [odb::dbInst_create $block $master ${name}_split]
    set split_net [odb::dbNet_create $block [$net getName]_split]
    $split_net setSigType CLOCK
    foreach pin [$buffer getITerms] {
      if { [$pin isInputSignal] } {
        $pin connect $feed
      } elseif { [$pin isOutputSignal] } {
        $pin connect $split_net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach sink $far {
      lassign $sink iterm x y
      $iterm disconnect
      $iterm connect $split_net
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    $buffer setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
    $buffer setPlacementStatus PLACED
    lappend added ${name}_split
    utl::info FLW 958 "$name: [llength $far] of [llength $sinks] registers to ${name}_split"
  }
  global_connect
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { $name in $added || ([dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]) } {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && ![$net isSpecial] } {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $clock_split {
    dict set touched [$net getName] $net
  }
  foreach net [dict values $touched] {
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 20 -verbose 0
  utl::info FLW 959 "[dict size $touched] nets routed again after the clock leaves were split"
}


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
# OUTPUT PORTS ACROSS THE LEVELS
# Flat timing counts the port budgets from the mean clock arrival of every
# register, the partitions' included. On T29 that lay 38.9 ps before the top's
# own registers' mean at SS (B12: 11.0 ps), and eg_valid, +26.0 ps here, missed
# by 12.9 ps there. While the routed repair runs, every output port on clk
# carries $port_margin_ps more delay; the written constraints are put back
# after it.
set port_margin_ps 40.0
set port_delays {}
set sdc_file [open $::env(RESULTS_DIR)/5_route.sdc]
foreach line [split [read $sdc_file] "\n"] {
  if { [regexp {^set_output_delay ([0-9.]+) -clock \[get_clocks \{clk\}\] -max (.*)$} $line -> delay rest] } {
    # Without -add_delay each line replaces the port's -max delay, and the
    # earlier one comes back the same way; the -min delay stays.
    lappend port_delays [list $delay [string map {"-add_delay " ""} $rest]]
  }
}
close $sdc_file
if { [llength $port_delays] == 0 } {
  utl::error FLW 955 "no set_output_delay -max on clk in 5_route.sdc"
}
foreach entry $port_delays {
  lassign $entry delay rest
  eval [concat set_output_delay [expr { $delay + $port_margin_ps }] -clock clk -max $rest]
}
utl::info FLW 956 "[llength $port_delays] output delays on clk raised by $port_margin_ps ps for the routed repair"
# NETS OF THE PARTITIONS' PINS
# These keep their wires and buffers while the routed repair runs, except
# the clock and scan_mode's tree. On T38 each round of that repair that
# mended slews also rebuilt 862 nets into or over the partitions with 990
# buffers, lost 80 to 90 ps of setup and was undone, which left 52 test
# enables of scan_mode and the egress column's longest response nets past
# the library's 320 ps.
set test_nets [dict create]
set pending [list [[$block findBTerm scan_mode] getNet]]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  dict set test_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]] } {
      foreach out [$inst getITerms] {
        if { [$out isOutputSignal] && [$out getNet] ne "NULL" } {
          lappend pending [$out getNet]
        }
      }
    }
  }
}
set kept_nets {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" ||
         [dict exists $test_nets [$net getName]] || [$net isDoNotTouch] } {
      continue
    }
    $net setDoNotTouch true
    lappend kept_nets $net
  }
}
utl::info FLW 963 "[llength $kept_nets] nets of the partitions' pins kept through the routed repair"
source $::env(ROUTED_REPAIR_HOOK)
foreach net $kept_nets {
  $net setDoNotTouch false
}
foreach entry $port_delays {
  lassign $entry delay rest
  eval [concat set_output_delay $delay -clock clk -max $rest]
}
set_case_analysis 0 [get_ports scan_mode]

# SUPPLIES AND FILL
filler_placement $::env(FILL_CELLS)
global_connect
report_stage 5_eco_after
write_db $::env(RESULTS_DIR)/5_4_eco.odb
