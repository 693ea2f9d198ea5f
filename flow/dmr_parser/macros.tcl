source [file join [file dirname [info script]] .. common macros.tcl]

# BEAT RAMS
# Along the bottom edge, the one edge without pins, so that the record pins
# on the top edge and the ingress pins above the RAM on the left stay free.
place_facing_pairs fakeregfile_64x64 bottom
