set block [ord::get_db_block]
set db [ord::get_db]

# Flops whose name matches SCAN_EXCLUDE stay plain, off every chain
set exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]

# SCAN TWINS
# The twin keeps D, CLK and QN and adds SE and SI, which the stitching step
# joins later. swapMaster refuses a master with more pins, so the flop is
# rebuilt under its own name on the same nets.
proc replace_with_twin {block inst twin} {
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    continue
  }
  set excluded 0
  foreach pattern $exclude {
    if {[string match $pattern [$inst getName]]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  if {$twin eq "NULL"} {
    utl::error FLW 901 "No scan twin for $master_name ([$inst getName])."
  }
  replace_with_twin $block $inst $twin
  incr swapped
}

# FLOPS LEFT OFF THE CHAINS
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && [$master isSequential] && ![string match SDF* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
utl::info FLW 902 "Scan swap: $swapped flops swapped, $kept excluded, [llength $plain] sequential cells without scan."
foreach entry [lrange $plain 0 19] {
  puts "  not on a chain: $entry"
}

# CLOCK GATES IN TEST MODE
# Synthesis ties the test enable of the clock gates it infers low. Scan mode
# must open every gate, or the flops behind them cannot shift.
set test_net [[$block findBTerm scan_mode] getNet]
set joined 0
set old_nets {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set old_net [$test_pin getNet]
  if {$old_net ne $test_net} {
    if {$old_net ne "NULL"} {
      lappend old_nets $old_net
    }
    $test_pin disconnect
    $test_pin connect $test_net
    incr joined
  }
}

# Tie cells left with nothing to drive go too.
set removed 0
foreach net [lsort -unique $old_nets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 0} {
    continue
  }
  set tie [[lindex $iterms 0] getInst]
  if {[string match TIE* [[$tie getMaster] getName]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 903 "Scan mode: $joined clock gates joined to scan_mode, $removed tie cells removed."
