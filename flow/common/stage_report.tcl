# Timing, clock tree, scan enable and area of a stage, in files beside the
# stock reports. The flow sources hooks inside a proc, so the helper is
# defined in the global namespace.
proc ::report_stage {stage} {
  set reports $::env(REPORTS_DIR)
  set block [ord::get_db_block]

  # TIMING
  sta::redirect_string_begin
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  set summary [sta::redirect_string_end]
  foreach corner $::env(CORNERS) {
    set file $reports/${stage}_$corner.rpt
    report_check_types -scenes $corner -max_delay -min_delay -max_slew -max_capacitance -max_fanout > $file
    report_check_types -scenes $corner -violators -max_slew -max_capacitance -max_fanout >> $file
    report_clock_latency -scenes $corner >> $file
    report_clock_skew -scenes $corner >> $file
    report_clock_skew -hold -scenes $corner >> $file
    report_checks -scenes $corner -path_delay max -group_path_count 5 -fields {slew cap fanout} >> $file
    report_checks -scenes $corner -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $file
    report_checks -scenes $corner -path_delay max -group_path_count 100 -format end > $reports/${stage}_ends_$corner.rpt
  }

  # SCAN ENABLE
  # From the port through buffers and inverter pairs to the scan flops;
  # anything else on the way, or a scan flop reached inverted, is counted
  # apart.
  set nets [list [list [[$block findBTerm scan_en] getNet] 0]]
  set buffers 0
  set enable_pins {}
  set others 0
  set widest 0
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set cell [lindex [get_lib_cells */$master] 0]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE" && !$inverted} {
        lappend enable_pins [$inst getName]/SE
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        incr buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$inverted ^ [get_property $cell is_inverter]}]]
          }
        }
      } else {
        incr others
      }
    }
  }
  set slowest 0.0
  foreach pin $enable_pins {
    set pattern [string map {[ \\[ ] \\]} $pin]
    set slowest [expr {max($slowest, [get_property [get_pins $pattern] slew_max])}]
  }
  append summary [format "scan_en: %d buffers and inverters, %d scan enable pins, %d other loads, largest fanout %d, worst slew %.1f ps\n" \
    $buffers [llength $enable_pins] $others $widest $slowest]

  # AREA
  sta::redirect_string_begin
  report_design_area
  append summary [sta::redirect_string_end]
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
      incr cells
    }
  }
  append summary "core cells: $cells\n"

  foreach line [split [string trimright $summary "\n"] "\n"] {
    puts "$stage $line"
  }
  set out [open $reports/${stage}_summary.rpt w]
  puts -nonewline $out $summary
  close $out
}
