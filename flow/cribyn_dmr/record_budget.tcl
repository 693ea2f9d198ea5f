# RECORD-BUS BUDGET
# The plan gives the top's record bus 450 ps at SS from the parser's pin to
# the farthest lane's pin. Its paths meet the clock by some 200 ps, so the
# repair had no reason to speed them: T18 took up to 557 ps, on BUFx2 and
# HB1xp67 buffers. Each record net therefore gets a path delay limit in the
# flow alone, counted from the parser's clock pin without clock latency:
#   limit = budget + the parser's clock-to-pin delay + the lane's setup time
# (the lane's setup is negative, its tree lies inside the model), so that the
# pin-to-pin delay meets the budget less a margin for the load at the
# parser's pin, which grows after this point. The limit lies some 200 ps
# inside the paths' own setup check, which it replaces in the flow alone;
# sign-off keeps the plain constraints, and make flat-timing and make
# top-record-report measure the bus.
# Sourced at the end of the floorplan, where the slow corner is the only one
# and the wires are not yet placed; the floorplan's constraints file, which
# every later stage reads, carries the limits. Set before global placement
# instead (run X8), they reached that stage alone and the bus came out at
# 663 ps.
# The routed ECO sources it again on the extracted wires, with
# record_budget_reset set, and each limit is then set anew from the routed
# clock-to-pin delay: on run T25 a repeater beside the parser's pin cut that
# delay from 289.6 ps at the floorplan to 276.4 ps, so the floorplan's limit
# let the pin-to-pin delay reach 450.0 ps where it aimed at 440 ps.
# A limit is never raised there, though. Before the routed repair a parser pin
# can drive its whole routed net unbuffered, and its clock-to-pin delay then
# counts a load that the repair takes away: on B10's rec_data[21] 357 ps
# before the repair and 316 ps after, so the new limit let the repair's slew
# buffers take the pin-to-pin delay to 475 ps.
set record_budget_ps 450.0
set record_margin_ps 10.0
set record_limits 0
set record_unchecked {}
set lane_record_pins [get_pins -of_objects [get_cells -filter "ref_name == dmr_lane"] -filter "direction == input && name =~ rec_*"]
foreach parser_pin [get_pins -of_objects [get_cells -filter "ref_name == dmr_parser"] -filter "direction == output && name =~ rec_*"] {
  set name [get_full_name $parser_pin]
  # One limit for each lane pin that the parser's pin reaches. A lane input
  # that reaches no register inside the lane has no check, and so no path to
  # limit: its Liberty view has no setup arc.
  set ends [find_timing_paths -path_delay max -through $parser_pin -to $lane_record_pins \
    -group_path_count 16 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if { [llength $ends] == 0 } {
    lappend record_unchecked $name
    continue
  }
  foreach end $ends {
    set pin_arrival ""
    foreach point [$end points] {
      if { [get_full_name [$point pin]] eq $name } {
        set pin_arrival [$point arrival]
      }
    }
    if { $pin_arrival eq "" } {
      utl::error FLW 936 "the path to [get_full_name [$end pin]] does not pass $name"
    }
    set clock_to_pin [sta::time_sta_ui [expr { $pin_arrival - [$end source_clk_latency] }]]
    set setup [sta::time_sta_ui [$end margin]]
    set limit [expr { $record_budget_ps - $record_margin_ps + $clock_to_pin + $setup }]
    if { [info exists record_budget_reset] && $record_budget_reset } {
      if { [$end is_path_delay] } {
        set limit [expr { min($limit, [sta::time_sta_ui [expr { [$end required] + [$end margin] }]]) }]
      }
      unset_path_exceptions -setup -through $parser_pin -to [$end pin]
    }
    set_max_delay [format %.1f $limit] -ignore_clock_latency -through $parser_pin -to [$end pin]
    incr record_limits
  }
}
utl::info FLW 937 "record bus: $record_limits path delay limits for $record_budget_ps ps less $record_margin_ps ps from pin to pin"
utl::info FLW 938 "record bus: [llength $record_unchecked] parser pins reach no checked lane pin: $record_unchecked"
