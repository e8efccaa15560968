# ----------------------------------------------------------------------------
# eco.tcl  Timing and electrical ECO on the routed database
# ----------------------------------------------------------------------------

# The routed database is extracted (extract.tcl, in a session of its own, as
# extraction drops the router's patches) and timed. The repair then runs once
# more on the extracted wires: slew and capacitance with scan_en free, since
# its net is a constant in the functional mode and its slew went unrepaired
# (the bank's scan enable reached 0.339 ns against 0.32), then setup in the
# functional mode and hold. New and resized cells are legalized around the
# others, which stay put, and only the nets whose pins changed, with those of
# their neighbours, are routed again, and so are the nets named in the route
# stage's report. A level that needs nothing, with a route that left no
# violation, passes through as it is.
#
# Slew is held to the routed database's (slew_guard.tcl): the pins over the
# limit on its extracted wires are the baseline; after the route and after
# each round of threshold swaps, a pin that the stage has taken over the
# limit, or further over it, is repaired or the swap given back, and the
# stage stops if one is left at its end.

set clock_tree_built 1
set input_db 5_route.odb
source flow/lib/open.tcl
set block [ord::get_db_block]

# The incremental global route takes the level's layers and capacities as
# the global-route and route stages do. Without them it routed the top's
# new nets on M1 to M3 alone: net9619, from a repeater that the slew repair
# put 30 um from its driver to an OAI21 117 um away across a bank, went
# round the bank on M2 and M3 (14 guides, about 345 um) with 248 ps of wire
# delay, and setup fell from +19.6 ps before the ECO to -207.1 ps after it
# (R20), where the same connection had run on M4 to M7 before. A level may
# keep the router's defaults (eco_route_layers 0), as the bank does, so
# that its ECO writes the database that passed sign-off in R16 to R20.
if {![info exists eco_route_layers] || $eco_route_layers} {
  source flow/lib/layers.tcl
}

source flow/lib/reread_sdc.tcl
proc extract {db spef} {
  exec env EXTRACT_DB=$db EXTRACT_SPEF=$spef openroad -no_init -no_splash \
    -threads $::env(THREADS) -exit flow/lib/extract.tcl >@ stdout 2>@ stderr
  read_spef -corner slow $::build/$spef
  read_spef -corner fast $::build/$spef
  read_constraints_again
}

# Setup in the functional mode; hold with scan_en free, as the repair sees it.
proc misses {} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports scan_en]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  return [list $setup $hold]
}

extract $input_db eco_before.spef
lassign [misses] setup hold
puts [format "eco before: setup %.1f ps, hold %.1f ps" $setup $hold]
set channel [open $build/reports/eco.txt w]
puts $channel [format "before   setup %8.1f ps  hold %8.1f ps" $setup $hold]

source flow/lib/slew_guard.tcl
set slew_baseline [slew_violators]
puts "eco: [dict size $slew_baseline] pins over the slew limit on the routed wires"
puts $channel "pins over the slew limit on the routed wires [dict size $slew_baseline]"

# ----------------------------------------------------------------------------
# Repair with the extracted wires
# ----------------------------------------------------------------------------

# Each cell's master and place before the repair.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew and capacitance are repaired with 10% to spare: the nets routed again
# come out longer than before, and the bank's scan enable, buffered here
# without a margin, reached 0.3234 ns against 0.32 at the fast corner once
# routed again (sign-off's electrical check failed on it).
# The nets over the limit on the extracted wires are repaired first, each on
# its own extracted resistance (repair_extracted_slew): the repair's own
# estimate follows a straight tree and passed them as they were.
global_route -start_incremental
set repaired_nets [repair_extracted_slew [slew_pin_nets [dict keys $slew_baseline]]]
puts $channel "nets repaired on their extracted wires $repaired_nets"
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
if {$setup < 0} {
  source flow/lib/hold_split.tcl
  split_hold_loads
  repair_timing -setup -setup_margin 0 -skip_buffer_removal
}
if {[file exists flow/$::env(LEVEL)/hold.tcl]} {
  source flow/$::env(LEVEL)/hold.tcl
  repair_top_hold 0
} else {
  source flow/lib/hold.tcl
  repair_hold 0
}

# ----------------------------------------------------------------------------
# Changes, legalization and the route of the changed nets
# ----------------------------------------------------------------------------

# Each cell's master and place, to compare against after a repair.
proc cell_snapshot {} {
  set snapshot {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $snapshot
}

# New cells, and cells of another master, since the snapshot: a list of the
# cells and the number of new ones.
proc changed_since {before} {
  set cells {}
  set new 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend cells $inst
      incr new
    } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend cells $inst
    }
  }
  return [list $cells $new]
}

# A level that sets eco_swap_in_place keeps a cell whose new master has the
# old one's size and pin shapes (a threshold-voltage swap) where it stands,
# with its wires. On the switch 103 of the ECO's 112 resized cells were such
# swaps, and their nets, routed again through the row's crowded middle, came
# out longer (net13555, a load swapped: 164 um and 97 vias before, 244 um and
# 248 vias after, over a span of 116 um); setup went from -105.5 ps before
# the ECO to -212.3 ps after it (R18).
proc pin_shapes {mterm} {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      lappend shapes [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] \
                        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}
proc same_footprint {old new} {
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return 0
  }
  foreach mterm [$old getMTerms] {
    set other [$new findMTerm [$mterm getName]]
    if {$other eq "NULL" || [pin_shapes $mterm] ne [pin_shapes $other]} {
      return 0
    }
  }
  return [expr {[llength [$old getMTerms]] == [llength [$new getMTerms]]}]
}
proc swapped_in_place {before changed_cells} {
  set swapped {}
  if {![info exists ::eco_swap_in_place] || !$::eco_swap_in_place} {
    return $swapped
  }
  foreach inst $changed_cells {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    set old [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
    if {[same_footprint $old [$inst getMaster]]} {
      dict set swapped $name 1
    }
  }
  return $swapped
}

# Unchanged and swapped cells are locked for legalization, so that only new
# and resized cells move. A level that names eco_padding keeps that many free
# sites either side of each new or resized cell. The switch keeps one since
# its ECO route stopped on DRT-1231 at the scan pins of three unchanged flops
# among its new cells (R17).
proc legalize_changed {changed_cells swapped} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" &&
        ($inst ni $changed_cells || [dict exists $swapped [$inst getName]])} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if {[info exists ::eco_padding] && $::eco_padding > 0} {
    foreach inst $changed_cells {
      if {![dict exists $swapped [$inst getName]]} {
        dpl::set_padding_inst $inst $::eco_padding $::eco_padding
      }
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Cells by place, in bins of 5 um, to find a cell's neighbours.
proc index_cells {} {
  set block [ord::get_db_block]
  set ::dbu  [$block getDbUnitsPerMicron]
  set ::bin  [expr {5 * $::dbu}]
  set ::bins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    dict lappend ::bins [expr {$x / $::bin}],[expr {$y / $::bin}] $inst
  }
}

# Signal nets of the cells within distance (um) of a cell.
proc nets_near {inst distance} {
  set box  [$inst getBBox]
  set reach [expr {round($distance * $::dbu)}]
  set x0 [expr {[$box xMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  set nets {}
  for {set bx [expr {$x0 / $::bin - 1}]} {$bx <= $x1 / $::bin} {incr bx} {
    for {set by [expr {$y0 / $::bin - 1}]} {$by <= $y1 / $::bin} {incr by} {
      if {![dict exists $::bins $bx,$by]} continue
      foreach other [dict get $::bins $bx,$by] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 ||
            [$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
          }
        }
      }
    }
  }
  return $nets
}

proc destroy_wires {nets} {
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# The nets of new, resized or moved cells lose their wires and are routed
# again, and so do the nets of the cells beside them: with their wires left
# in place, the router found no access to a neighbour's pin next to a new
# cell (DRT-1231 on a bank scan-enable pin) and stopped. A level may leave
# the neighbours to the retries below (eco_neighbours 0). A cell swapped in
# place keeps its wires.
proc nets_of_changes {before swapped} {
  set neighbours [expr {[info exists ::eco_neighbours] ? $::eco_neighbours : 1}]
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    if {[dict exists $swapped $name] &&
        [lrange [dict get $before $name] 1 end] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
    if {$neighbours} {
      set changed [dict merge $changed [nets_near $inst 1.0]]
    }
  }
  return $changed
}

# The changed nets lose their wires and are routed again; the router's
# violations are counted from its report. The incremental global route was
# started before the repair that made the changes.
#
# The incremental route may end with some overflow, which the detailed
# router clears: on the switch, with 14,423 nets to route again, the router
# was still ripping up nets round its congestion after 22 minutes (R17). A
# level that ends its route stage after a set number of iterations
# (route_end_iter) ends these routes there too.
#
# Where the router stops on a pin without access (DRT-1231), every signal
# net loses its wires and is routed again along its guides: the unchanged
# nets keep the guides of the global-route stage, the changed ones have the
# incremental route's. A level may first take the wires off the nets round
# the failing pin alone, within each reach of eco_retry_reach (um) in turn.
# The bank does (2, 4 and 8 um): its route then ends at 275 router
# violations, which sign-off's routing and DRC checks did not report (R16 to
# R20); after the stop, a new route of every net ended at 164, and with only
# the changed cell's nets routed again at first, at 9 (R21). On the switch
# each retry stopped on another pin and the route that followed stood at
# 8,036 violations (R20).
proc route_changed {changed} {
  set block [ord::get_db_block]
  set report $::build/reports/eco_drc.rpt
  destroy_wires $changed
  puts "eco: [dict size $changed] nets to route again"
  puts $::channel "nets routed again [dict size $changed]"
  global_route -end_incremental -allow_congestion -congestion_iterations 5

  set route_args {}
  if {[info exists ::route_end_iter]} {
    lappend route_args -droute_end_iter $::route_end_iter
  }
  set reaches [expr {[info exists ::eco_retry_reach] ? $::eco_retry_reach : {}}]
  file delete $report
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report -verbose 1 {*}$route_args} message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    if {![regexp {DRT-1231} $output]} {
      error "eco: detailed_route stopped: $message"
    }
    if {[llength $reaches] && [regexp {Pin (\S+)/[^/\s]+ does not have access point} $output -> pin_inst]} {
      set inst [$block findInst $pin_inst]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $pin_inst]]
      }
      if {$inst ne "NULL"} {
        set reaches [lassign $reaches reach]
        set nets [nets_near $inst $reach]
        puts "eco: detailed_route stopped ($message); [dict size $nets] nets within $reach um routed again"
        puts $::channel "detailed route stopped ($message); [dict size $nets] nets within $reach um routed again"
        destroy_wires $nets
        continue
      }
    }
    puts "eco: detailed_route stopped ($message); every signal net is routed again"
    puts $::channel "detailed route stopped ($message); every signal net routed again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $report -verbose 1 {*}$route_args
    break
  }

  # Violations that the router left
  if {![file exists $report]} {
    error "eco: detailed_route wrote no report"
  }
  set file [open $report]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
  puts "eco: $violations router violations"
  puts $::channel "router violations $violations"
  return $violations
}

# ----------------------------------------------------------------------------
# The first pass: the repairs above, legalized and routed
# ----------------------------------------------------------------------------

lassign [changed_since $before] changed_cells new_cells
# Cells gone other than the hold cells that hold_split.tcl emptied and removed
set removed [expr {[dict size $before] + $new_cells - [llength [$block getInsts]]
                   - ([info exists split_removed] ? $split_removed : 0)}]
if {$removed} {
  error "the repair removed $removed cells, whose nets this stage does not route again"
}
puts "eco: [llength $changed_cells] cells new or resized"
puts $channel "cells new or resized [llength $changed_cells]"
# A routed database passes as it is only when the route stage left no
# violation: in R31 the bank's route ended its 43 iterations at 210, all in
# the pin channel, and the stage, finding no cell to change, passed them to
# the final database unrouted again.
set route_report $build/reports/route_drc.rpt
if {![file exists $route_report]} {
  error "eco: the route stage's report $route_report is missing"
}
set report [open $route_report]
set route_violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco: the route stage left $route_violations router violations"
puts $channel "route stage's router violations $route_violations"
if {[llength $changed_cells] == 0 && $route_violations == 0 &&
    !([info exists split_loads] && [llength $split_loads])} {
  puts $channel "no change; the routed database passes as it is"
  check_slew_guard $slew_baseline $channel
  close $channel
  file copy -force $build/$input_db $build/5_2_eco.odb
  # The route stage's report, empty here, stands as this stage's, which the
  # ECO revision's patch stage reads (eco/eco.mk).
  file copy -force $route_report $build/reports/eco_drc.rpt
  exit
}

set swapped [swapped_in_place $before $changed_cells]
if {[info exists eco_swap_in_place] && $eco_swap_in_place} {
  puts "eco: [dict size $swapped] of them swapped in place"
  puts $channel "swapped in place, wires kept [dict size $swapped]"
}
legalize_changed $changed_cells $swapped
index_cells
set changed [nets_of_changes $before $swapped]
# Cells whose loads moved ahead of a hold cell (hold_split.tcl) keep their
# master and place, but one of their nets changed.
if {[info exists split_loads]} {
  foreach inst [lsort -unique $split_loads] {
    set changed [dict merge $changed [nets_near $inst 1.0]]
  }
}

# The route stage leaves a wire cut wherever one of its router tiles ended,
# always on a gcell line, and a cut can fall on a pin's M2 bar beside the
# pin's access point; those nets are routed again too (cut_points.tcl).
source flow/lib/cut_points.tcl
set cut [cut_on_pins $changed]
puts "eco: [dict size $cut] nets cut on a pin routed again"
puts $channel "nets cut on a pin routed again [dict size $cut]"
set changed [dict merge $changed $cut]

# A route stage that ended after a set number of iterations (route_end_iter)
# may leave violations; the nets that its report names are routed again
# too. Where a violation is a short with a supply net, the supply's shape
# there (a via stack's landing pad on the grid's rails) gets a routing
# obstruction on that layer, 0.1 um round the violation, for this route
# alone: the bank's route ended at one short between a signal net and a
# VDD pad on M3, and the incremental route, with that net's wires taken
# off and the pad as it is, drew the same wire again and kept the short
# through its 43 iterations (R30).
set report [open $route_report]
set reported 0
set supply_shorts {}
set sources {}
foreach line [split [read $report] \n] {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} [string range $source 4 end]]]
      }
      if {$net eq "NULL"} {
        error "eco: $route_report names [string range $source 4 end], which the database lacks"
      }
      if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
      dict set changed [$net getName] $net
      incr reported
    }
    continue
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} \
         $line -> x0 y0 x1 y1 layer_name]} {
    set supply 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net isSpecial]} { set supply 1 }
    }
    if {$supply} {
      lappend supply_shorts [list $layer_name $x0 $y0 $x1 $y1]
    }
  }
}
close $report
puts "eco: $reported nets named in the route stage's report routed again"
puts $channel "nets named in the route report routed again $reported"

set obstructions {}
set def_units [$block getDefUnits]
foreach short $supply_shorts {
  lassign $short layer_name x0 y0 x1 y1
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "eco: $route_report names layer $layer_name, which the technology lacks"
  }
  lappend obstructions [odb::dbObstruction_create $block $layer \
    [expr {round(($x0 - 0.1) * $def_units)}] [expr {round(($y0 - 0.1) * $def_units)}] \
    [expr {round(($x1 + 0.1) * $def_units)}] [expr {round(($y1 + 0.1) * $def_units)}]]
  puts "eco: obstruction on $layer_name round a short with a supply at ($x0, $y0)"
}
puts $channel "obstructions round shorts with a supply [llength $obstructions]"

route_changed $changed

foreach obstruction $obstructions {
  odb::dbObstruction_destroy $obstruction
}
global_connect
write_db $build/5_2_eco.odb

extract 5_2_eco.odb eco_after.spef
lassign [misses] setup hold
puts [format "eco after: setup %.1f ps, hold %.1f ps" $setup $hold]
puts $channel [format "after    setup %8.1f ps  hold %8.1f ps" $setup $hold]

# ----------------------------------------------------------------------------
# Slew after the route
# ----------------------------------------------------------------------------

# Nets routed again come out longer than before, and a repair's cells change
# the loads of their nets. Pins that the stage has taken over the limit, or
# further over it, have their nets repaired on the extracted wires
# (repair_extracted_slew), legalized and routed again, up to
# eco_slew_rounds times (2 unless the level names it).
set slew_rounds [expr {[info exists eco_slew_rounds] ? $eco_slew_rounds : 2}]
for {set round 1} {$round <= $slew_rounds} {incr round} {
  set offenders [slew_offenders $slew_baseline [slew_violators]]
  set line [format "slew after the route, round %d: %d pins over the limit anew or further" \
              $round [dict size $offenders]]
  puts "eco: $line"
  puts $channel $line
  if {![dict size $offenders]} break
  foreach text [slew_offender_lines $slew_baseline $offenders] { puts $text }
  set before [cell_snapshot]
  global_route -start_incremental
  set repaired_nets [repair_extracted_slew [slew_pin_nets [dict keys $offenders]]]
  lassign [changed_since $before] changed_cells new_cells
  set line [format "slew repair round %d: %d nets repaired, %d cells new or resized" \
              $round $repaired_nets [llength $changed_cells]]
  puts "eco: $line"
  puts $channel $line
  if {![llength $changed_cells]} {
    global_route -end_incremental -allow_congestion -congestion_iterations 5
    break
  }
  set swapped [swapped_in_place $before $changed_cells]
  legalize_changed $changed_cells $swapped
  index_cells
  route_changed [nets_of_changes $before $swapped]
  global_connect
  write_db $build/5_2_eco.odb
  extract 5_2_eco.odb eco_after.spef
  lassign [misses] setup hold
  puts [format "eco after slew round %d: setup %.1f ps, hold %.1f ps" $round $setup $hold]
  puts $channel [format "after slew round %d setup %5.1f ps  hold %8.1f ps" $round $setup $hold]
}

# A level that names eco_vt_swap_margin (ps) swaps thresholds in place on
# the paths still short of it (vt_swap.tcl); wires and parasitics stay.
if {[info exists eco_vt_swap_margin] && $setup < $eco_vt_swap_margin} {
  source flow/lib/vt_swap.tcl
  set rounds [expr {[info exists eco_vt_swap_rounds] ? $eco_vt_swap_rounds : 3}]
  if {[swap_vt_in_place $eco_vt_swap_margin $rounds $channel]} {
    write_db $build/5_2_eco.odb
    lassign [misses] setup hold
    puts [format "eco after swaps: setup %.1f ps, hold %.1f ps" $setup $hold]
    puts $channel [format "after swaps setup %5.1f ps  hold %8.1f ps" $setup $hold]
  }
}

# The stage stops here if a pin ends over the limit that the routed database
# had within it, or further over it.
check_slew_guard $slew_baseline $channel
close $channel
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -violators
set_case_analysis 0 [get_ports scan_en]
