# ----------------------------------------------------------------------------
# blocks.tcl  Partition shapes on their top layer, for the top's router
# ----------------------------------------------------------------------------

# Each partition's own top-layer shapes (M6), which its abstract leaves out,
# come back for the detailed router. A shape joined on that layer to one of
# the partition's signal pins, directly or through other shapes, is that
# pin's own metal and is added to the pin; every other shape becomes an
# obstruction of the master, which the router keeps clear of. As obstructions,
# the wires that leave the switch's east-edge M6 pins inwards made the router
# check each top wire ending on such a pin against them as against a foreign
# shape: 1,348 M6 end-of-line keep-out violations, all on that edge (R19).
# Sourced by flow/lib/route.tcl before detailed routing.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer $block_top_layer]

proc touches {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

foreach name $blocks {
  set master  [[ord::get_db] findMaster $name]
  set channel [open [file dirname $build]/$name/$name.$block_top_layer]
  set rects   {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq ""} continue
    if {[llength $line] != 4} {
      error "$name.$block_top_layer: unparsed line '$line'"
    }
    lappend rects [lmap value $line {expr {round($value * $dbu)}}]
  }
  close $channel

  # The shapes by place, in bins of 2 um.
  set bin  [expr {2 * $dbu}]
  set grid {}
  set index 0
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend grid $bx,$by $index
      }
    }
    incr index
  }

  # From each signal pin's shapes on the layer, every shape joined to them.
  set owner {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      set queue {}
      foreach box [$mpin getGeometry] {
        set box_layer [$box getTechLayer]
        if {$box_layer eq "NULL" || [$box_layer getName] ne $block_top_layer} continue
        lappend queue [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      while {[llength $queue] > 0} {
        set queue [lassign $queue shape]
        lassign $shape x0 y0 x1 y1
        for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
          for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
            if {![dict exists $grid $bx,$by]} continue
            foreach other [dict get $grid $bx,$by] {
              if {[dict exists $owner $other]} continue
              if {![touches $shape [lindex $rects $other]]} continue
              dict set owner $other $mpin
              lappend queue [lindex $rects $other]
            }
          }
        }
      }
    }
  }

  set pin_shapes 0
  set obstructions 0
  set index 0
  foreach rect $rects {
    if {[dict exists $owner $index]} {
      odb::dbBox_create [dict get $owner $index] $layer {*}$rect
      incr pin_shapes
    } else {
      odb::dbBox_create $master $layer {*}$rect
      incr obstructions
    }
    incr index
  }
  puts "$name: [llength $rects] $block_top_layer shapes, $pin_shapes added to signal pins, $obstructions obstructions"
  if {[llength $rects] == 0} {
    error "$name.$block_top_layer holds no shapes"
  }
  # The master as the top is routed with it, abstract and top-layer shapes
  # together: sign-off's macros check compares the final database's master
  # with this LEF (signoff/dir_top.toml).
  odb::write_macro_lef [$master getLib] $build/$name.route.lef
}

# Off-grid partition pins
# A mirrored copy puts each M3 pin 6 nm off the top's M3 tracks, and the
# detailed router found no access point on a mirrored bank's core_clk
# (DRT-0073) and no track through the centre of its other 330 M3 pins
# (DRT-0419). Each such pin gets a track of its own.
set added {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set layer [$shape getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
        set grid [$block findTrackGrid $layer]
        if {$grid eq "NULL"} continue
        lassign [$iterm getAvgXY] found x y
        if {[$layer getDirection] eq "VERTICAL"} {
          if {[$grid getNumGridPatternsX] == 0} continue
          set pattern [$grid getGridPatternX 0]
          set value   $x
        } else {
          if {[$grid getNumGridPatternsY] == 0} continue
          set pattern [$grid getGridPatternY 0]
          set value   $y
        }
        lassign $pattern origin count step
        if {($value - $origin) % $step == 0} continue
        if {[dict exists $added [$layer getName],$value]} continue
        dict set added [$layer getName],$value 1
        if {[$layer getDirection] eq "VERTICAL"} {
          $grid addGridPatternX $value 1 $step
        } else {
          $grid addGridPatternY $value 1 $step
        }
      }
    }
  }
}
puts "tracks added for off-grid partition pins: [dict size $added]"
