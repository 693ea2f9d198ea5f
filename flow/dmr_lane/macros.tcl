source [file join [file dirname [info script]] .. common macros.tcl]

# PAGE RAMS
# Along the top edge, away from the record pins at the bottom. The drain pins
# take the right edge below the outer RAM.
place_facing_pairs fakeram_256x64 top
