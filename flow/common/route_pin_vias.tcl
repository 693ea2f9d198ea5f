# SUPPLY VIAS BESIDE MACRO PINS
# Where a supply strap crosses a page RAM at its pin edge, pdngen puts a via on
# each of the RAM's supply strips there, and a strip can share its track with a
# signal pin: the RAM's abstract leaves 24 nm between them. The via's enclosure
# then ends 36 nm from the pin, under the 40 nm the DRC deck asks between line
# ends on M4 (rule M4.S.2), which the router's rules do not hold. A second
# draw of DRC windows on the top (run T23, seed 2) found one such place in
# L1; the lane has nine, all on bank 2's edge.
# After detailed route, each supply via with a shape on a macro signal pin's
# layer that ends less than the deck's 40 nm from the pin, on the same
# track, is taken out. The strip keeps its vias to the other straps that
# cross the RAM.
set pin_via_gap 40

set block [ord::get_db_block]
set gap_dbu [expr { round($pin_via_gap * [$block getDbUnitsPerMicron] / 1000.0) }]

# Each macro signal pin's shapes, by layer, in the die's coordinates
set pin_shapes {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if { $layer eq "NULL" } {
          continue
        }
        set rect [odb::Rect]
        $rect init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $rect
        lappend pin_shapes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] \
          "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}

# Each supply via's shapes, compared with the pins on the same layer
set doomed {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] } {
        continue
      }
      lassign [$box getViaXY] x y
      set via [$box getBlockVia]
      set shapes [expr { $via ne "NULL" ? [$via getBoxes] : [[$box getTechVia] getBoxes] }]
      set hit ""
      foreach shape $shapes {
        set layer [$shape getTechLayer]
        if { $layer eq "NULL" || [$layer getType] ne "ROUTING" } {
          continue
        }
        set x0 [expr { $x + [$shape xMin] }]
        set x1 [expr { $x + [$shape xMax] }]
        set y0 [expr { $y + [$shape yMin] }]
        set y1 [expr { $y + [$shape yMax] }]
        foreach pin $pin_shapes {
          lassign $pin pin_layer px0 py0 px1 py1 pin_name
          if { $pin_layer ne [$layer getName] } {
            continue
          }
          # facing line ends on one track: the shapes overlap in one axis and
          # stand apart by less than the gap in the other
          set gap_x [expr { max($px0 - $x1, $x0 - $px1) }]
          set gap_y [expr { max($py0 - $y1, $y0 - $py1) }]
          if { ($gap_y < 0 && $gap_x >= 0 && $gap_x < $gap_dbu) ||
               ($gap_x < 0 && $gap_y >= 0 && $gap_y < $gap_dbu) } {
            set hit "$pin_name [$layer getName] [expr { max($gap_x, $gap_y) }]"
          }
        }
      }
      if { $hit ne "" } {
        lappend doomed [list $box "[$net getName] via at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) beside $hit dbu"]
      }
    }
  }
}
foreach item $doomed {
  lassign $item box text
  utl::info FLW 960 "removed $text"
  odb::dbSBox_destroy $box
}
utl::info FLW 961 "supply vias under $pin_via_gap nm from a macro signal pin: [llength $doomed] removed"
