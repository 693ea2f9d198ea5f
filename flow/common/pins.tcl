# Names of the ports that match any of the patterns, in bit order
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary -unique $names]
}

# Region of an edge between two fractions of its length, counted from the
# left (bottom, top) or the bottom (left, right)
proc edge_region {edge from to} {
  set die [ord::get_die_area]
  lassign $die x0 y0 x1 y1
  if {$edge in {bottom top}} {
    set length [expr {$x1 - $x0}]
  } else {
    set length [expr {$y1 - $y0}]
  }
  return [format "%s:%.3f-%.3f" $edge [expr {$from * $length}] [expr {$to * $length}]]
}

proc pins_on_edge {edge patterns {from 0.0} {to 1.0}} {
  set names [port_names $patterns]
  if {[llength $names] == 0} {
    utl::error FLW 920 "No ports match $patterns."
  }
  set_io_pin_constraint -pin_names $names -region [edge_region $edge $from $to]
}

# A bus kept together in bit order
proc bus_on_edge {edge patterns {from 0.0} {to 1.0}} {
  set names [port_names $patterns]
  set_io_pin_constraint -pin_names $names -region [edge_region $edge $from $to]
  set_io_pin_constraint -group -order -pin_names $names
}

# One pin at the middle of an edge
proc pin_at_centre {edge name} {
  set die [ord::get_die_area]
  lassign $die x0 y0 x1 y1
  set half 0.5
  if {$edge in {bottom top}} {
    set centre [expr {($x1 - $x0) / 2}]
  } else {
    set centre [expr {($y1 - $y0) / 2}]
  }
  set_io_pin_constraint -pin_names $name \
    -region [format "%s:%.3f-%.3f" $edge [expr {$centre - $half}] [expr {$centre + $half}]]
}

# Pins in the given order, spread evenly over one or more stretches of an
# edge ({from to} fractions as above), each centred on a free track of its
# layer. Partitions that share a bus give their pins the same order this way,
# so the parent's wires run side by side instead of crossing.
proc spread_pins {edge names layer stretches} {
  set block [ord::get_db_block]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  lassign [ord::get_die_area] x0 y0 x1 y1
  if {$edge in {bottom top}} {
    set length [expr {$x1 - $x0}]
    set tracks [lmap value [$grid getGridX] {ord::dbu_to_microns $value}]
  } else {
    set length [expr {$y1 - $y0}]
    set tracks [lmap value [$grid getGridY] {ord::dbu_to_microns $value}]
  }
  set width [ord::dbu_to_microns [$tech_layer getWidth]]
  set depth 0.084

  # Share the pins among the stretches by their lengths
  set total 0.0
  foreach stretch $stretches {
    lassign $stretch from to
    set total [expr {$total + ($to - $from) * $length}]
  }
  set positions {}
  set placed 0
  set count [llength $names]
  foreach stretch $stretches {
    lassign $stretch from to
    set span [expr {($to - $from) * $length}]
    set share [expr {$stretch eq [lindex $stretches end] ? $count - $placed : round($count * $span / $total)}]
    set step [expr {$span / max($share, 1)}]
    for {set index 0} {$index < $share} {incr index} {
      lappend positions [expr {$from * $length + ($index + 0.5) * $step}]
    }
    incr placed $share
  }

  # Nearest track above the last one used
  set last -1
  foreach name $names position $positions {
    set track [lsearch -sorted -real -bisect $tracks $position]
    if {$track <= $last} {
      set track [expr {$last + 1}]
    }
    if {$track >= [llength $tracks]} {
      utl::error FLW 921 "No $layer track left on the $edge edge for $name."
    }
    set last $track
    set along [lindex $tracks $track]
    switch $edge {
      bottom { set location [list $along [expr {$y0 + $depth / 2}]] }
      top { set location [list $along [expr {$y1 - $depth / 2}]] }
      left { set location [list [expr {$x0 + $depth / 2}] $along] }
      right { set location [list [expr {$x1 - $depth / 2}] $along] }
    }
    if {$edge in {bottom top}} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
  }
}
