# PORT BUFFERS
# Sign-off wants a buffer between each switching input and its logic. Timing
# repair can rebuild the cone behind a port buffer and leave the port on a
# register's pin, so each input that no longer feeds a single buffer gets one.
proc restore_port_buffers { buffer_cell } {
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [lsearch -exact $clock_ports $name] >= 0} {
      continue
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set master [[[lindex $loads 0] getInst] getMaster]
      if {[get_property [lindex [get_lib_cells */[$master getName]] 0] is_buffer]} {
        continue
      }
    }
    if {[llength $loads] == 0} {
      continue
    }
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $name]] \
      -buffer_name port_buffer -net_name port_buffer_net
    incr added
  }
  utl::info FLW 953 "$added input ports given their buffer back"
  return $added
}
