# ----------------------------------------------------------------------------
# floorplan.tcl  Partitions, strips and pins of the top level
# ----------------------------------------------------------------------------

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------

# Exact places on the grid of the outline, so that the switch's pins meet the
# banks' pins.
foreach {name x y orientation} $partition_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

set report [open $build/reports/outline.txt w]
puts $report [format "die             %8.3f x %8.3f um, aspect %.3f" \
  $die_width $die_height [expr {$die_width / $die_height}]]
dict for {row height} $rows {
  puts $report [format "%-15s %8.3f um" $row $height]
}
foreach {name x y orientation} $partition_places {
  puts $report [format "%-15s %8.3f %8.3f %s" $name $x $y $orientation]
}

# The top's own cells fill only the core that the partitions leave.
set free_area [expr {double([[$block getCoreArea] dx]) * [[$block getCoreArea] dy]}]
set own_area  0.0
foreach inst [$block getInsts] {
  set bounds [$inst getBBox]
  set area   [expr {double([$bounds getDX]) * [$bounds getDY]}]
  if {[[$inst getMaster] isBlock]} {
    set free_area [expr {$free_area - $area}]
  } else {
    set own_area [expr {$own_area + $area}]
  }
}
puts $report [format "own cells       %8.1f um2, %.1f %% of the free core" \
  [expr {$own_area / $dbu / $dbu}] [expr {100.0 * $own_area / $free_area}]]
close $report

# ----------------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------------

# Global placement keeps the top's logic in the strips, out of the channels
# and the gaps between the banks, which carry the partition connections.
# Detailed placement may still put clock and repair buffers there.
foreach name {u_switch u_bank0 u_bank1 u_bank2} {
  set box($name) [[$block findInst $name] getBBox]
}
foreach {left bottom right top} [list \
    [$box(u_switch) xMin] [$box(u_switch) yMax] [$box(u_switch) xMax] [$box(u_bank0) yMin] \
    [$box(u_switch) xMin] [$box(u_bank2) yMax] [$box(u_switch) xMax] [$box(u_switch) yMin] \
    [$box(u_bank0) xMax]  [$box(u_bank0) yMin] [$box(u_bank1) xMin]  [$box(u_bank0) yMax] \
    [$box(u_bank0) xMax]  [$box(u_bank2) yMin] [$box(u_bank1) xMin]  [$box(u_bank2) yMax]] {
  [odb::dbBlockage_create $block $left $bottom $right $top] setSoft
}

# ----------------------------------------------------------------------------
# Agent pins
# ----------------------------------------------------------------------------

source flow/dir_top/pins.tcl

# The switch pin that each agent port reaches, in top coordinates
set switch      [$block findInst u_switch]
set switch_box  [$switch getBBox]
foreach bterm [$block getBTerms] {
  if {![regexp {^ag\d_} [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm getInst] ne $switch} continue
    set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set reach([plain [$bterm getName]]) [list \
      [[$shape getTechLayer] getName] \
      [microns [expr {[$switch_box xMin] + ([$shape xMin] + [$shape xMax]) / 2}]] \
      [microns [expr {[$switch_box yMin] + ([$shape yMin] + [$shape yMax]) / 2}]] \
      [list [microns [$shape getDX]] [microns [$shape getDY]]]]
  }
}

# Every agent channel meets the switch at its west or east end on
# horizontal layers, so each die pin stands level with its switch pin, on
# the same layer, and the channels between the partitions carry no agent
# wire.
set switch_top    [microns [$switch_box yMax]]
set switch_bottom [microns [$switch_box yMin]]
foreach port [array names reach] {
  lassign $reach($port) layer x y size
  if {$y < $switch_bottom + 0.5 || $y > $switch_top - 0.5} {
    error "agent pin $port meets the switch outside its ends"
  }
  set edge_x [expr {[string match {ag[01]*} $port] ? 0.0 : $die_width}]
  place_pin -pin_name $port -layer $layer -location [list $edge_x $y] \
    -pin_size $size -force_to_die_boundary
}

# ----------------------------------------------------------------------------
# Pass-through, clocks and the south edge groups
# ----------------------------------------------------------------------------

# The pass-through runs straight down the middle of the die on every second
# M7 track, entering and leaving at the same places.
if {[llength [port_group pt_in*]] != $pass_bits} {
  error "the pass-through has [llength [port_group pt_in*]] bits, the outline plans $pass_bits"
}
set track_first 0.016
set band        [pass_band_width]
set band_left   [expr {$track_first + $pass_pitch * round(($die_width - $band) / 2 / $pass_pitch)}]
set bit 0
foreach input [port_group pt_in*] output [port_group pt_out*] {
  set x [expr {$band_left + $pass_pitch * $bit}]
  place_pin -pin_name $input  -layer M7 -location [list $x $die_height] -pin_size {0.032 0.128} -force_to_die_boundary
  place_pin -pin_name $output -layer M7 -location [list $x 0.0]         -pin_size {0.032 0.128} -force_to_die_boundary
  incr bit
}
set band_right [expr {$band_left + $band}]

# Stage 1 stands in the north strip under its pins and stage 2 in the south
# strip over theirs, a column of bits at a time, so that every bit runs
# straight down the die and has the whole fabric cycle between the stages.
# Each flop's output inverter stands beside it, since a legalized inverter
# beside the column would send every bit sideways and back. Stage 1's
# inverters drive the 270 um wire to stage 2, so they are strong ones. The
# stages are fixed there.
set core_rows {}
foreach row [$block getRows] {
  lappend core_rows [list [lindex [$row getOrigin] 1] $row]
}
set core_rows [lsort -integer -index 0 $core_rows]

proc output_inverter {flop} {
  set loads {}
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match INV* [[[lindex $loads 0] getMaster] getName]]} {
    error "[$flop getName] drives no single output inverter"
  }
  return [lindex $loads 0]
}

# A delay cell between a flop's data input and the net that feeds it, to
# stand beside the flop in its column.
proc delay_input {flop master} {
  set block [ord::get_db_block]
  if {![regexp {\[(\d+)\\?\]} [$flop getName] -> bit]} {
    error "[$flop getName] has no bit index"
  }
  set name  pt_delay_$bit
  for {set index 1} {[$block findInst $name] ne "NULL"} {incr index} {
    set name pt_delay_${bit}_$index
  }
  set delay [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net   [[$flop findITerm D] getNet]
  set out   [odb::dbNet_create $block [$delay getName]_out]
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $out
  [$delay findITerm A] connect $net
  [$delay findITerm Y] connect $out
  return $delay
}

# The block leaves the tap inserter no room, so it gets its own columns of
# taps, one every 16 columns of flops and one after the last, which keeps
# every flop within the tap distance. The columns are centred on the band.
proc place_stage {stage band_center band strip_rows driver {input_delay {}}} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set names  {}
  foreach inst [$block getInsts] {
    if {[string match $stage* [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
  set flops  [lmap name [lsort -dictionary $names] {$block findInst $name}]
  set site   [[[lindex $strip_rows 0 1] getSite] getWidth]
  set tap    [[ord::get_db] findMaster $::tap_cell]
  set count  [llength $flops]

  # each bit's cells from west to east: delay cells in the order the data
  # passes them, flop, output inverter
  set bits {}
  foreach flop $flops {
    set inverter [output_inverter $flop]
    # The inverter's wire to stage 2 is kept from repair through placement
    # and the tree (flow/dir_top/cts.tcl frees it): timing-driven global
    # placement gave it a repeater wherever the wire estimate saw fit, and
    # stood 326 of them in the north strip in a trial run.
    if {$driver ne ""} {
      $inverter swapMaster [[ord::get_db] findMaster $driver]
      [[$inverter findITerm Y] getNet] setDoNotTouch 1
    }
    set delays {}
    foreach master $input_delay {
      lappend delays [delay_input $flop $master]
    }
    lappend bits [list {*}$delays $flop $inverter]
  }

  # The fewest rows whose columns fit the band, or else every row of the
  # strip, so that each bit runs as straight as it can from its pin to its
  # column: columns wider than the band send the bits sideways through the
  # strip and back, and with 12 rows the north strip overflowed the global
  # router (R14).
  set most [llength $strip_rows]
  for {set depth 12} {$depth <= $most} {incr depth} {
    set columns {}
    set width   0
    for {set first 0} {$first < $count} {incr first $depth} {
      set column_width 0
      set column [lrange $bits $first [expr {$first + $depth - 1}]]
      foreach cells $column {
        set bit_width 0
        foreach cell $cells {
          set bit_width [expr {$bit_width + [[$cell getMaster] getWidth]}]
        }
        set column_width [expr {max($column_width, $bit_width)}]
      }
      lappend columns [list $column_width $column]
      set width [expr {$width + $column_width + 2 * $site}]
    }
    set taps  [expr {[llength $columns] / 16 + 1 + ([llength $columns] % 16 != 0)}]
    set width [expr {$width + $taps * ([$tap getWidth] + 2 * $site)}]
    if {$width <= $band * $dbu || $depth == $most} break
  }
  set stage_rows [lrange $strip_rows 0 [expr {$depth - 1}]]
  puts [format "%s: %d rows, %d columns, %.1f um of the %.1f um band" $stage $depth \
    [llength $columns] [expr {double($width) / $dbu}] $band]
  set x     [expr {round($band_center * $dbu) - $width / 2}]
  set x     [expr {$x - $x % $site}]

  set index 0
  foreach column [concat $columns [list {0 {}}]] {
    lassign $column column_width column_bits
    if {$index % 16 == 0 || $index == [llength $columns]} {
      foreach entry $stage_rows {
        lassign $entry y row
        set cell [odb::dbInst_create $block $tap ${stage}_tap_${index}_$y]
        $cell setLocation $x $y
        $cell setLocationOrient [$row getOrient]
        $cell setPlacementStatus FIRM
      }
      set x [expr {$x + [$tap getWidth] + 2 * $site}]
    }
    foreach cells $column_bits entry $stage_rows {
      if {$cells eq ""} break
      lassign $entry y row
      set x_at $x
      foreach inst $cells {
        $inst setLocation $x_at $y
        $inst setLocationOrient [$row getOrient]
        $inst setPlacementStatus FIRM
        set x_at [expr {$x_at + [[$inst getMaster] getWidth]}]
      }
    }
    set x [expr {$x + $column_width + 2 * $site}]
    incr index
  }
}

# The strips' rows, from the die's edge inwards, up to the banks.
set north_edge [expr {round(($die_height - [dict get $rows north_strip]) * [$block getDbUnitsPerMicron])}]
set south_edge [expr {round([dict get $rows south_strip] * [$block getDbUnitsPerMicron])}]
set north_rows {}
set south_rows {}
foreach entry $core_rows {
  lassign $entry y row
  set height [[$row getSite] getHeight]
  if {$y >= $north_edge} {
    lappend north_rows $entry
  }
  if {$y + $height <= $south_edge} {
    lappend south_rows $entry
  }
}
set band_center [expr {$band_left + $band / 2}]
# The first stage's inputs need about 45 ps of hold at the fast corner from
# the mean clock arrival. Left to hold repair, each took a chain of up to six
# buffers, scattered by legalization through the north strip, which then
# overflowed the global router by 7,589 of its 10,219 in a trial run (R14).
# A delay cell beside each flop gives 44 ps at the fast corner and 74 ps at
# the slow one, inside the input's 390 ps of setup. With the stage on a clock
# branch of its own (flow/dir_top/cts.tcl), that is enough, and hold repair
# adds no cell to the strip.
#
# The stage takes every row of the strip but the middle one, which holds the
# branch's buffers among the columns that they drive. With all rows taken,
# legalization put the tree's buffers and the hold cells beside the stage,
# and their wires ran along the strip.
set north_inward [lreverse $north_rows]
set clock_row    [expr {[llength $north_inward] / 2}]
place_stage pt_stage1 $band_center $band [lreplace $north_inward $clock_row $clock_row] \
  INVx4_ASAP7_75t_$base_suffix {HB4xp67_ASAP7_75t_R}
place_stage pt_out    $band_center $band $south_rows {}

# Each clock enters at the middle of its edge, under the pass-through band.
set middle [expr {$die_width / 2}]
place_pin -pin_name fabric_clk -layer M5 -location [list $middle $die_height] \
  -pin_size {0.024 0.084} -force_to_die_boundary
place_pin -pin_name core_clk   -layer M5 -location [list $middle 0.0] \
  -pin_size {0.024 0.084} -force_to_die_boundary

# North: pass-through reset and scan west of the band. South: write-back
# west of the band, AXI4-Lite with its reset and the core reset east of it.
set gap 2.0
place_group [concat pt_rst_n [port_group scan_*]] top \
  [expr {$band_left - $gap - 40.0}] [expr {$band_left - $gap}]
place_group [port_group wb_*] bottom \
  [expr {$band_left - $gap - 80.0}] [expr {$band_left - $gap}]
place_group [concat [port_group axi_*] core_rst_n] bottom \
  [expr {$band_right + $gap}] [expr {$band_right + $gap + 40.0}]

place_pins -hor_layers {M4 M6} -ver_layers {M3 M5} \
  -corner_avoidance $pin_corner -min_distance 1 -min_distance_in_tracks

# The partitions' abstracts leave out their top layer (M6, flow/lib/
# abstract.tcl), so the core grid's M6 straps ran across every partition:
# 118 VDD and 93 VSS shapes over their own M6 wires and straps (sign-off's
# routing check found 22 shorts to them on R20's final top). An M6
# obstruction over each partition keeps the grid's straps off it while the
# grid is built, and comes off afterwards (flow/lib/pdn.tcl); the macro grid
# still joins the partitions' M6 supply pins to the M7 straps above them
# (1,170 vias a net in a trial on R20's floorplan, against none over the
# partitions from the M6 straps).
set pdn_obstructions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  lappend pdn_obstructions [odb::dbObstruction_create $block \
    [[ord::get_db_tech] findLayer $block_top_layer] \
    [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]
}

# ----------------------------------------------------------------------------
# M7 straps over the partitions' supply stripes
# ----------------------------------------------------------------------------

# Sign-off's IR analysis feeds each partition's current in at the middle of
# each of its supply stripes on M6, and the M7 straps above are fed as ideal
# sources. On R22's final top VDD dropped 20.2 mV (2.89%) at u_bank2: of
# one stripe's 7.9 mA, 6.4 mA ran 1.43 um east along the 0.288 um stripe to
# the nearest V6 array, whose six cuts took 5.9 mA, and 1.5 mA ran 9.4 um
# west. Solved from those two paths, the stripe has about 1.3 ohm/um and the
# array 1.4 ohm, so the stripe took some 12 mV and the array 8 mV. Each
# partition's stripes share one middle, and the three middles (west banks,
# switch, east banks) stand about evenly apart, so the M7 pitch here is the
# nearest one under the nominal that divides that distance, and each pair of
# straps (VSS then VDD, as pdngen lays them) is centred on every middle:
# each net's array then stands 0.32 um from the feed, and with cuts at
# V6's own pitch (v6_cut_pitch, 21 cuts in place of 6) the estimate from
# the same figures is about 0.77 ohm, 6.1 mV for 7.9 mA.
proc supply_middles {} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set middles {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    foreach net {VDD VSS} {
      set mterm [$master findMTerm $net]
      if {$mterm eq "NULL"} {
        error "[$inst getName] has no $net pin"
      }
      set found {}
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getName] ne $::block_top_layer} continue
          set local [expr {([$shape xMin] + [$shape xMax]) / 2.0}]
          if {[$inst getOrient] in {R0 MX}} {
            set x [expr {[$box xMin] + $local}]
          } else {
            set x [expr {[$box xMax] - $local}]
          }
          lappend found [expr {round($x)}]
        }
      }
      set found [lsort -integer -unique $found]
      if {[llength $found] == 0} {
        error "[$inst getName] has no $net shape on $::block_top_layer"
      }
      if {[lindex $found end] - [lindex $found 0] > 2} {
        error "the $net stripes of [$inst getName] have no common middle: [lmap x $found {expr {$x / double($dbu)}}]"
      }
      dict lappend middles [$inst getName] [lindex $found 0]
    }
    lassign [dict get $middles [$inst getName]] vdd vss
    if {abs($vdd - $vss) > 2} {
      error "[$inst getName]: VDD stripes' middle [expr {$vdd / double($dbu)}] um, VSS [expr {$vss / double($dbu)}] um"
    }
  }
  set xs {}
  dict for {name pair} $middles {
    lappend xs [lindex $pair 0]
  }
  set unique {}
  foreach x [lsort -integer $xs] {
    if {![llength $unique] || $x - [lindex $unique end] > 2} {
      lappend unique $x
    }
  }
  return $unique
}

set middles    [supply_middles]
set m7_index   [lsearch -exact $straps M7]
lassign [lrange $straps $m7_index [expr {$m7_index + 4}]] m7_layer m7_width m7_spacing m7_pitch
set pitch_dbu  [expr {round($m7_pitch * $dbu)}]
# The pitch divides the span from the first middle to the last, and a middle
# between them may stand up to 50 nm from its pair's centre: the switch's
# stripes, on its routed abstract, share a middle 24 nm west of the die's
# centre line (169.740 um against 169.764 um). 50 nm of stripe adds about
# 0.07 ohm to the 0.77 ohm estimated above.
if {[llength $middles] > 1} {
  set span      [expr {[lindex $middles end] - [lindex $middles 0]}]
  set pitch_dbu [expr {round(double($span) / ceil(double($span) / $pitch_dbu))}]
  foreach x [lrange $middles 1 end] {
    set steps [expr {double($x - [lindex $middles 0]) / $pitch_dbu}]
    if {abs($steps - round($steps)) * $pitch_dbu > 0.05 * $dbu} {
      error "supply stripe middles at [lmap x $middles {expr {$x / double($dbu)}}] um share no M7 pitch near $m7_pitch um"
    }
  }
}
set core_left  [[$block getCoreArea] xMin]
set half_pair  [expr {round(($m7_width + $m7_spacing) * $dbu / 2)}]
set offset_dbu [expr {([lindex $middles 0] - $half_pair - $core_left) % $pitch_dbu}]
if {$offset_dbu < $m7_width * $dbu} {
  incr offset_dbu $pitch_dbu
}
set straps [lreplace $straps [expr {$m7_index + 3}] [expr {$m7_index + 4}] \
  [expr {$pitch_dbu / double($dbu)}] [expr {$offset_dbu / double($dbu)}]]
set report [open $build/reports/outline.txt a]
puts $report [format "supply middles  %s um; M7 pitch %.3f um, offset %.3f um" \
  [join [lmap x $middles {format %.3f [expr {$x / double($dbu)}]}] " "] \
  [expr {$pitch_dbu / double($dbu)}] [expr {$offset_dbu / double($dbu)}]]
close $report
