# Closes RECT (microns from the macro's origin) on each of LAYERS in the
# macro's obstructions, then reads the LEF back and stops if a layer is open.
proc obstruct_abstract { lef macro rect layers } {
  lassign $rect x0 y0 x1 y1
  set added {}
  foreach layer $layers {
    lappend added "    LAYER $layer ;" [format "     RECT  %.3f %.3f %.3f %.3f ;" $x0 $y0 $x1 $y1]
  }

  # INSERT
  set in [open $lef]
  set lines [split [string trimright [read $in] "\n"] "\n"]
  close $in
  set inside 0
  set done 0
  set result {}
  foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    if { $words eq [list MACRO $macro] } {
      set inside 1
    }
    if { $inside && !$done && $words eq "OBS" } {
      lappend result $line {*}$added
      set done 1
      continue
    }
    if { $inside && !$done && $words eq [list END $macro] } {
      lappend result "  OBS" {*}$added "  END"
      set done 1
    }
    lappend result $line
  }
  if { !$done } {
    utl::error FLW 975 "$lef holds no macro $macro"
  }
  set out [open $lef.new w]
  puts $out [join $result "\n"]
  close $out
  file rename -force $lef.new $lef

  # CHECK
  set in [open $lef]
  set state outside
  set covered {}
  foreach line [split [read $in] "\n"] {
    set words [regexp -all -inline {\S+} $line]
    switch $state {
      outside {
        if { $words eq [list MACRO $macro] } {
          set state macro
        }
      }
      macro {
        if { $words eq "OBS" } {
          set state obstructions
        } elseif { $words eq [list END $macro] } {
          break
        }
      }
      obstructions {
        if { $words eq "END" } {
          break
        } elseif { [lindex $words 0] eq "LAYER" } {
          set layer [lindex $words 1]
        } elseif { [lindex $words 0] eq "RECT" } {
          lassign [lsearch -all -inline -regexp [lrange $words 1 end] {^-?[0-9.]+$}] a b c d
          if { [llength [lrange $words 1 end]] >= 5 && $a <= $x0 + 1e-6 && $b <= $y0 + 1e-6 &&
               $c >= $x1 - 1e-6 && $d >= $y1 - 1e-6 } {
            lappend covered $layer
          }
        }
      }
    }
  }
  close $in
  set open_layers {}
  foreach layer $layers {
    if { $layer ni $covered } {
      lappend open_layers $layer
    }
  }
  if { [llength $open_layers] } {
    utl::error FLW 976 "$lef leaves $rect open on [join $open_layers {, }]"
  }
  utl::info FLW 977 "$lef: $rect obstructed on [join $layers { }]"
}
