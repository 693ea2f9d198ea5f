source [file join [file dirname [info script]] plan.tcl]

# LAYERS
# M6 and M7 carry the long straight runs over the partitions (record bus over the bands,
# drains over L1), so they are derated less than M2 to M5, which serve the cells' pins.
set adjustment(M2) 0.25
set adjustment(M3) 0.25
set adjustment(M4) 0.25
set adjustment(M5) 0.25
set adjustment(M6) 0.15
set adjustment(M7) 0.15
foreach layer [array names adjustment] {
  set_global_routing_layer_adjustment $layer $adjustment($layer)
}
set_routing_layers -clock M4-M7 -signal M2-M7

# RECORD BUS BY DIRECTION
# Horizontal demand and supply across the vertical cut at the parser's left edge, which every
# record net to L3 (and to L2's left part) and every drain net of L3 must cross. The supply is
# the trunk's M2, M4 and M6 tracks and M6 over the L2 band, after the adjustments above.
set tech [[ord::get_db] getTech]
proc plan_tracks { tech layer span } {
  set pitch [plan_um [[$tech findLayer $layer] getPitch]]
  return [expr { int($span / $pitch) }]
}
set supply 0
foreach layer {M2 M4 M6} {
  set supply [expr { $supply + int([plan_tracks $tech $layer $::plan(trunk)] * (1 - $adjustment($layer))) }]
}
set supply [expr { $supply + int([plan_tracks $tech M6 $::plan(band)] * (1 - $adjustment(M6))) }]

set record_nets 0
set drain_nets 0
foreach iterm [$::plan(parser) getITerms] {
  if { [string match rec_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
    incr record_nets
  }
}
foreach iterm [[lindex $::plan(lanes) 3] getITerms] {
  if { [string match dr_* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL" } {
    incr drain_nets
  }
}
utl::info FLW 905 "record bus at the parser's left edge: $record_nets record and $drain_nets L3 drain nets across $supply horizontal tracks"
