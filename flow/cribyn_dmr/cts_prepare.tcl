# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree runs on M4 to
# M7 at about 19 or less.
set_wire_rc -clock -layer M5

# CLOCK PIN SLEW
# Sign-off allows 60 ps at the typical corner on every clock pin; T11 had two
# register pins at 69 ps. The tree builder aims at this slew on register
# pins (ps).
set_max_transition 60 -clock_path [all_clocks]

# CLOCK GATES
# On the tree's threshold voltage, as in the partitions
set block [ord::get_db_block]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { ![string match ICG* $name] } {
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_[A-Z]+$} $name _$::env(CLOCK_GATE_VT)]]
  if { $twin eq "NULL" } {
    utl::error FLW 953 "No $::env(CLOCK_GATE_VT) twin of $name."
  }
  if { $twin ne [$inst getMaster] } {
    $inst swapMaster $twin
    incr swapped
  }
}
utl::info FLW 954 "$swapped clock gates moved to the tree's threshold voltage."

# PARTITION CLOCK PINS
# They stay on the clock net. The tree builder reads each partition's
# insertion delay from its timing view and clocks the pin that much earlier
# than the top's registers.
set partitions 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    incr partitions
  }
}
utl::info FLW 955 "$partitions partition clock pins balanced by their insertion delays."
