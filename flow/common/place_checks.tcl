set block [ord::get_db_block]
# The flow sources this file inside a proc, so the count is global.
set ::place_faults 0
proc fault {message} {
  puts "FAULT $message"
  incr ::place_faults
}

# CONSTRAINTS
# check_setup only warns, so its report is read back. Library warnings of the
# first timing update may come with it and are passed on.
sta::redirect_string_begin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
  -unconstrained_endpoints -loops -generated_clocks
set report [sta::redirect_string_end]
puts -nonewline $report
set gaps [regexp -all -line -inline {^Warning: .*$} $report]
if {[llength $gaps] > 0} {
  fault "check_setup: [join $gaps { }]"
}

# PLACEMENT
# check_placement stops with DPL-0033 on overlaps, cells off their rows and
# anything outside the die.
check_placement -verbose

# MACROS
# Inside the core and fixed
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "macro $name lies outside the core"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "macro $name is [$inst getPlacementStatus], not fixed"
  }
}

# SUPPLY
# Every supply pin is on a net of its kind, and every shape of each supply net
# reaches the grid. check_power_grid sees only the shapes, so the pins are
# counted here.
set unjoined 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unjoined < 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unjoined
    }
  }
}
if {$unjoined > 0} {
  fault "$unjoined supply pins not on a supply net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

if {$::place_faults > 0} {
  utl::error FLW 941 "$::place_faults placement checks failed."
}
utl::info FLW 942 "Placement checks passed: constraints, legality, macros and supply."
