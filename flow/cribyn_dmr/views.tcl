source [file join [file dirname [info script]] ../common/views.tcl]
source [file join [file dirname [info script]] abstract_obstruct.tcl]
source [file join [file dirname [info script]] plan.tcl]

# NOTCH
# The abstract's cover spans the die's bounding box only on the layers that
# the top occupies, so the notch is closed on every routing layer here.
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if { [$layer getType] eq "ROUTING" } {
    lappend routing_layers [$layer getName]
  }
}
obstruct_abstract $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef $::env(DESIGN_NAME) \
  [list 0 0 $::plan(notch_w) $::plan(notch_h)] $routing_layers
