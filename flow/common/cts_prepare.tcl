# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree runs on M4 and
# M5 at about 19.
set_wire_rc -clock -layer M5

# CLOCK GATES
# On the tree's threshold voltage, so that gated branches keep pace with the
# rest of the tree at both corners
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match ICG* $name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_[A-Z]+$} $name _$::env(CLOCK_GATE_VT)]]
  if {$twin eq "NULL"} {
    utl::error FLW 953 "No $::env(CLOCK_GATE_VT) twin of $name."
  }
  if {$twin ne [$inst getMaster]} {
    $inst swapMaster $twin
    incr swapped
  }
}
utl::info FLW 954 "$swapped clock gates moved to the tree's threshold voltage."

# MACRO CLOCK PINS
# Left on the clock net, the RAMs would get a macro tree of their own and be
# clocked well before the registers. Their pins come off the net here and are
# driven from the register tree once it is built.
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::macro_clock_pins $iterm
      }
    }
  }
}
foreach iterm $::macro_clock_pins {
  $iterm disconnect
}
utl::info FLW 950 "[llength $::macro_clock_pins] macro clock pins taken off the clock net for the tree."
