# ----------------------------------------------------------------------------
# cut_points.tcl  Routed nets whose wire is cut on a pin beside its access
# ----------------------------------------------------------------------------

# The route stage leaves a wire cut wherever one of its router tiles ended,
# always on a gcell line, and a cut can fall on a pin's M2 bar beside the
# pin's access point. The ECO's detailed route lays its tiles on the same
# lines, finds the cut end on the pin in a tile that holds none of the pin's
# access points, and stops with DRT-1231, on nets that the ECO never
# touched. Such nets lose their wires here and are routed again on their
# guides.
proc placed_pin_shapes {inst} {
  set master [$inst getMaster]
  set orient [$inst getOrient]
  set key    [$master getName],$orient
  if {[info exists ::pin_shapes($key)]} {
    return $::pin_shapes($key)
  }
  if {$orient ni {R0 MX MY R180}} {
    error "eco: no pin shapes for orientation $orient of [$inst getName]"
  }
  set width  [$master getWidth]
  set height [$master getHeight]
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {$orient in {MY R180}} {
          lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
        }
        lappend shapes [list [$mterm getName] [$layer getName] $x0 $y0 $x1 $y1]
      }
    }
  }
  set ::pin_shapes($key) $shapes
  return $shapes
}

proc crosses_line {lines low high} {
  set index [lsearch -sorted -integer -bisect $lines $high]
  return [expr {$index >= 0 && [lindex $lines $index] >= $low}]
}

# Nets of the open block, other than those in the dict skip, whose routed
# wire ends on a gcell line inside one of their pin shapes away from the
# pin's access points, as a dict of name and net.
proc cut_on_pins {skip} {
  set block [ord::get_db_block]
  set grid    [$block getGCellGrid]
  set lines_x [lsort -integer [$grid getGridX]]
  set lines_y [lsort -integer [$grid getGridY]]
  set decoder [odb::dbWireDecoder]
  set cut {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} continue

    # Pin shapes that a gcell line crosses, with the pins' access points
    set shapes {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      set term [[$iterm getMTerm] getName]
      set access {}
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] px py
        lappend access [list [expr {$x + $px}] [expr {$y + $py}]]
      }
      foreach shape [placed_pin_shapes $inst] {
        lassign $shape shape_term layer x0 y0 x1 y1
        if {$shape_term ne $term} continue
        lassign [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]] x0 y0 x1 y1
        if {[crosses_line $lines_x $x0 $x1] || [crosses_line $lines_y $y0 $y1]} {
          lappend shapes [list $layer $x0 $y0 $x1 $y1 $access]
        }
      }
    }
    if {![llength $shapes]} continue

    # Wire ends on a gcell line inside such a shape, off its access points
    $decoder begin [$net getWire]
    while {![dict exists $cut [$net getName]] &&
           [set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$op != $::odb::dbWireDecoder_POINT && $op != $::odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] px py
      if {[lsearch -sorted -integer -exact $lines_x $px] < 0 &&
          [lsearch -sorted -integer -exact $lines_y $py] < 0} continue
      set layer [[$decoder getLayer] getName]
      foreach shape $shapes {
        lassign $shape shape_layer x0 y0 x1 y1 access
        if {$shape_layer eq $layer && $px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 &&
            [list $px $py] ni $access} {
          dict set cut [$net getName] $net
          break
        }
      }
    }
  }
  return $cut
}
