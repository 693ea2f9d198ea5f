proc stop {message} {
  puts "FAIL $message"
  puts "flat timing: FAIL (could not run)"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc input_file {path} {
  if {![file isfile $path]} {
    stop "missing $path"
  }
  return $path
}

# RUN
set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func shift}} {
  stop "mode $mode is neither func nor shift"
}
switch $corner {
  slow { set check setup; set side max; set tag SS }
  fast { set check hold; set side min; set tag FF }
  default { stop "corner $corner is neither slow nor fast" }
}
set root [setting FLAT_ROOT]
set handoff [setting FLAT_HANDOFF]
set platform [setting PLATFORM_DIR]
set report [setting FLAT_REPORT]
set_thread_count [setting FLAT_THREADS]

# The top SPEF is required. A development run may stand in the wires that
# the placed top's database estimates, and every line it prints says so.
set top_netlist [input_file [setting FLAT_TOP_NETLIST]]
set top_spef [input_file [setting FLAT_TOP_SPEF]]
set wires [setting FLAT_TOP_WIRES]
switch $wires {
  extracted { set label "$mode $check" }
  estimated {
    set label "$mode $check, ESTIMATED TOP WIRES"
    puts "NOTE estimated top wires: $top_spef is the placed top's wire estimate, not an extraction,"
    puts "NOTE so no figure below is a sign-off figure"
  }
  default { stop "FLAT_TOP_WIRES is $wires, not extracted or estimated" }
}
set partitions {u_lane0 dmr_lane u_lane1 dmr_lane u_lane2 dmr_lane u_lane3 dmr_lane u_parser dmr_parser}
file mkdir [file dirname $report]
set out [open $report w]
puts $out "flat timing, $mode mode, $corner corner, $check, top wires $wires"
close $out

# LIBRARIES
read_lef [input_file $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  read_lef [input_file $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_lef [input_file $platform/lef/$macro.lef]
}
foreach vt {RVT LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty [input_file $platform/lib/NLDM/asap7sc7p5t_[format $group $vt $tag]]
  }
}
# The SRAM models have a typical view only, so both corners read it.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  read_liberty [input_file $platform/lib/NLDM/$macro.lib]
}

# NETLISTS
read_verilog $top_netlist
foreach level {dmr_lane dmr_parser} {
  read_verilog [input_file $handoff/$level/$level.v]
}
link_design -hier cribyn_dmr
# Linking with the hierarchy gives each further copy of a module its own name
# (dmr_lane_u_lane1), so the copies are counted by instance.
foreach {instance level} $partitions {
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ni [list $level ${level}_$instance]} {
    stop "the top has no $level instance $instance"
  }
  set count [llength [get_cells -quiet $instance/*]]
  if {$count == 0} {
    stop "$instance holds no cells: $level did not link"
  }
  puts "$instance ($level): $count cells"
}
set others [get_cells -quiet -filter "ref_name =~ dmr_*"]
if {[llength $others] != [dict size $partitions]} {
  stop "the top holds [llength $others] partition instances, not [dict size $partitions]"
}

# PARASITICS
read_spef $top_spef
foreach {instance level} $partitions {
  read_spef -path $instance [input_file $handoff/$level/$level.spef]
}
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  stop "no count of unannotated drivers in the annotation report"
}
# Tie cells and unloaded outputs have no wire. A SPEF that does not match its
# netlist leaves thousands of drivers bare, which this bound catches.
set unannotated_limit 500
puts "$unannotated drivers without parasitics (limit $unannotated_limit)"
if {$unannotated > $unannotated_limit} {
  stop "$unannotated drivers have no parasitics: a SPEF does not match its netlist"
}

# CONSTRAINTS
# Port delays count from the mean arrival of the whole block's registers, as
# in sign-off's whole run, which also holds scan_en by case analysis in both
# modes; the constraints do that when SIGNOFF_MODE exists.
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
source [input_file $root/constraints/cribyn_dmr.$mode.sdc]
# The partitions' own constraints give the typical-only SRAM models twice the
# cell derate, and their setup checks the late one, so the flat run does too.
foreach macro {fakeram_256x64 fakeregfile_64x64} {
  set cells [get_lib_cells */$macro]
  set_timing_derate -early -cell_delay 0.90 $cells
  set_timing_derate -late -cell_delay 1.10 $cells
  set_timing_derate -late -cell_check 1.10 $cells
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

set failures 0
proc fail {message} {
  global failures label
  puts "FAIL $message ($label)"
  incr failures
}

# WHOLE BLOCK
set worst [ps [sta::worst_slack_cmd $side]]
set violating [sta::endpoint_violation_count $side]
set total [ps [sta::total_negative_slack_cmd $side]]
puts [format "SUMMARY %-5s %-5s %-4s worst %9s ps  failing endpoints %6d  total %10s ps%s" \
  $mode $check $corner $worst $violating $total [expr {$wires eq "estimated" ? "  ESTIMATED TOP WIRES" : ""}]]
if {$worst < 0 || $violating > 0} {
  fail "$check slack $worst ps, $violating failing endpoints"
}
report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay $side -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report

# PARTITION BOUNDARIES
# The worst path into and out of each partition, clock pins aside
proc worst_end {pins side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  return $worst
}
foreach {instance level} $partitions {
  foreach {way direction} {into input "out of" output} {
    set names {}
    foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == $direction"] {
      if {[get_full_name $pin] ne "$instance/clk"} {
        lappend names [get_full_name $pin]
      }
    }
    set pins [get_pins $names]
    set end [worst_end $pins $side]
    if {$end eq ""} {
      fail "no timed path $way $instance"
      continue
    }
    set slack [ps [$end slack]]
    puts [format "BOUNDARY %-5s %-5s %-6s %-8s worst %9s ps  %s to %s" $mode $check $way $instance $slack \
      [get_full_name [$end startpoint]] [get_full_name [$end pin]]]
    if {$slack < 0} {
      fail "path $way $instance at $slack ps"
    }
    set out [open $report a]
    puts $out "\nWorst path $way $instance"
    close $out
    report_checks -path_delay $side -through $pins -group_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
  }
}

# RECORD BUS
# From the parser's driver to the first cell behind each lane's record pin,
# on the worst path of each edge through that pin. The wire inside each
# partition up to its pin is counted too, which the partitions' own budgets
# also cover.
set record_budget 450.0
set record_paths 2000
proc record_delay {end parser lane} {
  set first ""
  set last ""
  foreach point [$end points] {
    set name [get_full_name [$point pin]]
    if {[string match $parser/* $name]} {
      set last [$point arrival]
    } elseif {$first eq "" && [string match $lane/* $name]} {
      set first [$point arrival]
    }
  }
  if {$first eq "" || $last eq ""} {
    return ""
  }
  return [sta::time_sta_ui [expr {$first - $last}]]
}
if {$check eq "setup"} {
  set longest 0.0
  set longest_end ""
  set measured 0
  foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    set lane_pins [get_pins -of_objects [get_cells $lane] -filter "direction == input && name =~ rec_*"]
    set lane_measured 0
    # The worst paths by slack stand in for the longest, and paths that do
    # not start in the parser are sorted out by their pins.
    foreach end [find_timing_paths -path_delay max -through $lane_pins -group_path_count $record_paths -endpoint_path_count 1] {
      set delay [record_delay $end u_parser $lane]
      if {$delay eq ""} {
        continue
      }
      incr lane_measured
      if {$delay > $longest} {
        set longest $delay
        set longest_end [get_full_name [$end pin]]
      }
    }
    if {$lane_measured == 0} {
      fail "no record path from the parser into $lane"
    }
    incr measured $lane_measured
  }
  puts [format "RECORD   %-5s %-5s longest %7.1f ps, to %s, budget %.0f ps, %d paths" \
    $mode $check $longest $longest_end $record_budget $measured]
  if {$longest > $record_budget} {
    fail [format "record bus %.1f ps, over its %.0f ps" $longest $record_budget]
  }
}

# VERDICT
if {$failures > 0} {
  puts "flat timing $label: FAIL ($failures failures), paths in $report"
  exit 1
}
puts "flat timing $label: PASS, paths in $report"
