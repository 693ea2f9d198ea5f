source [file join [file dirname [info script]] stage_report.tcl]
set block [ord::get_db_block]

# REGISTER LEAVES
# Leaf buffers reached from a clock port through buffers alone, so neither
# gated nor inverted, that drive register clock pins
set register_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![get_property [get_property $pin instance] is_macro]} {
    dict set register_clock_pins [sta::sta_to_db_pin $pin] 1
  }
}
set leaves {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set nets [list [[$block findBTerm [get_full_name $source]] getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      set driver [$net getFirstOutput]
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[dict exists $register_clock_pins $iterm]} {
          incr sinks
        }
        if {![$iterm isInputSignal]} {
          continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {[get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
      if {$sinks > 0 && $driver ne "NULL"} {
        lappend leaves $driver
      }
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 951 "No ungated leaf of the clock tree for the macro clock pins."
}

# MACRO CLOCK PINS
# Each RAM gets a buffer of its own on the net that feeds the nearest leaf
# buffer, so it is clocked at the level of the registers. Its clock pin loads
# as much as a whole leaf, so it does not share one.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set index 0
foreach iterm $::macro_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set best {}
  foreach driver $leaves {
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $driver $distance]
    }
  }
  set leaf [[lindex $best 0] getInst]
  set feed {}
  foreach input [$leaf getITerms] {
    if {[$input isInputSignal]} {
      set feed [$input getNet]
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_macro_$index]
  set clock_net [odb::dbNet_create $block clknet_macro_$index]
  $clock_net setSigType CLOCK
  foreach pin [$buffer getITerms] {
    if {[$pin isInputSignal]} {
      $pin connect $feed
    } elseif {[$pin isOutputSignal]} {
      $pin connect $clock_net
    }
  }
  $iterm connect $clock_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 952 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] clocked by [$buffer getName] from [$feed getName]."
  incr index
}
global_connect
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# Port delays count from the mean arrival at the registers, which the
# constraints find only once the tree is marked as built.
set ::clock_tree_built 1
source [file join [file dirname [info script]] strict_sdc.tcl]
read_strict_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage 4_cts_tree

# TIMING REPAIR
# Both corners are loaded, so setup and hold are repaired at once
repair_timing_helper
source [file join [file dirname [info script]] port_buffers.tcl]
restore_port_buffers BUFx2_ASAP7_75t_R
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 4_cts_repaired
