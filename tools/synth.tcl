lassign $argv level out sdc
set sources [lrange $argv 3 end]

# LIBRARIES
# Standard cells at SS in three flavours, the SRAM macros last because the
# first library sets the time unit.
set std_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib} {
    lappend std_libs $::env(LIB_DIR)/asap7sc7p5t_[subst $group]
  }
}
read_liberty {*}$std_libs
read_liberty $::env(LIB_DIR)/fakeram_256x64.lib $::env(LIB_DIR)/fakeregfile_64x64.lib

# CELL CHOICE
# The layout flow bars the fractional drives and swaps flops for their scan
# twins later, so the Q-output flops without a twin are barred too.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_*} $::env(SYNTH_DONT_USE)]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
# The top is built with the partitions as black boxes, from their port lists.
set top_boxes {}
if {$level eq "cribyn_dmr"} {
  set top_boxes {dmr_parser dmr_lane}
}
set box_options {}
foreach box $top_boxes {
  lappend box_options -blackbox $box
}
read_rtl -top $level {*}$box_options {*}$sources

# REGISTERS
# Every register of the RTL keeps its own flop and polarity so that the
# sign-off register check and equivalence can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CLOCK GATING
# Register enables become ICG cells; their test-enable pin is tied off here and
# joined to scan_mode by the layout flow after the floorplan.
set_clock_gating -cells ICGx1_ASAP7_75t_R

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# BUILD
# Port delays count from the mean clock arrival at the registers once the tree
# is built, so the estimate must not take the tree's depth off port paths.
set_layout_estimate -figures {latency 0}
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_netlist $out/$level.v
file mkdir $out/reference
write_reference -findings $out/reference/$level.findings $out/reference/$level.v

# REPORTS
report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/usage.txt

# CELL COUNTS
# One line a cell type, then totals for flops, latches, macros and each flavour.
set counts [dict create]
set area [dict create]
foreach cell [get_cells *] {
  set type [get_property $cell ref_name]
  dict incr counts $type
  if {![dict exists $area $type]} {
    set cell_area [get_property $cell area]
    dict set area $type [expr {$cell_area eq "" ? 0.0 : $cell_area}]
  }
}
set summary [dict create total 0 flops 0 latches 0 clock_gates 0 macros 0 partitions 0 RVT 0 LVT 0 SLVT 0 cell_area 0.0 macro_area 0.0]
set report [open $out/cells.txt w]
foreach type [lsort [dict keys $counts]] {
  set count [dict get $counts $type]
  set type_area [expr {$count * [dict get $area $type]}]
  puts $report [format "%-32s %8d %12.3f" $type $count $type_area]
  dict incr summary total $count
  if {$type in $top_boxes} {
    dict incr summary partitions $count
    continue
  }
  if {[regexp {^fake} $type]} {
    dict incr summary macros $count
    dict set summary macro_area [expr {[dict get $summary macro_area] + $type_area}]
    continue
  }
  dict set summary cell_area [expr {[dict get $summary cell_area] + $type_area}]
  if {[regexp {^(DFF|SDF)} $type]} {
    dict incr summary flops $count
  } elseif {[regexp {^(DHL|DLL)} $type]} {
    dict incr summary latches $count
  } elseif {[regexp {^ICG} $type]} {
    dict incr summary clock_gates $count
  }
  switch -regexp -- $type {
    {_SL$} { dict incr summary SLVT $count }
    {_L$} { dict incr summary LVT $count }
    {_R$} { dict incr summary RVT $count }
  }
}
set standard [expr {[dict get $summary total] - [dict get $summary macros] - [dict get $summary partitions]}]
puts $report ""
dict for {key value} $summary {
  puts $report [format "%-32s %s" $key $value]
}
if {$standard > 0} {
  puts $report [format "%-32s %.1f" slvt_percent [expr {100.0 * [dict get $summary SLVT] / $standard}]]
}
close $report

# The specification caps the SLVT share at 35% of the standard cells.
if {$standard > 0 && [dict get $summary SLVT] > 0.35 * $standard} {
  puts stderr "ERROR: SLVT cells are over 35% of the standard cells (see $out/cells.txt)"
  exit 1
}
