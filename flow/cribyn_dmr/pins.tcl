source [file join [file dirname [info script]] plan.tcl]

set ::plan(pin_depth) 0.4
set m4_pitch 0.048
set m4_offset 0.012
set m5_pitch 0.048
set m5_offset 0.012

proc port_names { pattern } {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

# Spreads ports evenly from low to high along one edge, each centred on a track.
proc place_edge { names layer edge fixed low high pitch offset } {
  set pin_depth $::plan(pin_depth)
  set step [expr { ($high - $low) / [llength $names] }]
  set last -1
  set index 0
  foreach name $names {
    set track [expr { round(($low + ($index + 0.5) * $step - $offset) / $pitch) }]
    if { $track <= $last } {
      set track [expr { $last + 1 }]
    }
    set last $track
    set along [expr { $track * $pitch + $offset }]
    switch $edge {
      left { set location [list [expr { $fixed + $pin_depth / 2 }] $along] }
      right { set location [list [expr { $fixed - $pin_depth / 2 }] $along] }
      top { set location [list $along [expr { $fixed - $pin_depth / 2 }]] }
    }
    if { $edge eq "top" } {
      set size [list 0.024 $pin_depth]
    } else {
      set size [list $pin_depth 0.024]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
}

# INGRESS ON THE NOTCH'S INNER EDGE
# Each port faces the parser's pin of the same name across the B0 strip, on the
# same M4 track, so the ingress wires run straight and never cross.
foreach name [port_names in_*] {
  set iterm [$::plan(parser) findITerm $name]
  if { $iterm eq "NULL" } {
    utl::error FLW 906 "the parser has no pin $name"
  }
  set box [$iterm getBBox]
  set y [plan_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  set y [expr { round(($y - $m4_offset) / $m4_pitch) * $m4_pitch + $m4_offset }]
  place_pin -pin_name $name -layer M4 -location [list [expr { $::plan(notch_w) + $::plan(pin_depth) / 2 }] $y] \
    -pin_size [list $::plan(pin_depth) 0.024]
}

# EGRESS ON THE RIGHT EDGE
# Centred on the die's height over 100 um, beside the trunk channel, where the
# response buffers that feed the output flops lie. Each pin has about 3.3 M4
# tracks.
place_edge [port_names eg_*] M4 right $::plan(die_w) $::plan(egress_low) $::plan(egress_high) $m4_pitch $m4_offset

# FABRIC AND SCAN ON THE UPPER BAND'S OUTER EDGE
set fabric [concat [port_names hclk] [port_names hresetn] [port_names ahb_*] [port_names scan_*]]
place_edge $fabric M4 left 0 \
  [expr { $::plan(leg_h) + $::plan(outer_margin) }] [expr { $::plan(die_h) - $::plan(outer_margin) }] \
  $m4_pitch $m4_offset

# CORE CLOCK AND RESET AT THE TOP EDGE CENTRE
set centre [expr { $::plan(die_w) / 2 }]
place_edge [list clk rst_n] M5 top $::plan(die_h) \
  [expr { $centre - 0.5 }] [expr { $centre + 0.5 }] $m5_pitch $m5_offset

# EVERY PORT PLACED
set block [ord::get_db_block]
set missing {}
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if { [$bterm getSigType] ni {POWER GROUND} && ([llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] eq "NONE") } {
    lappend missing [$bterm getName]
  }
}
if { [llength $missing] } {
  utl::error FLW 903 "ports without an edge: [lrange $missing 0 9]"
}
