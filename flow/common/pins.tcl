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
