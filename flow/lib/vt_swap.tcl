# ----------------------------------------------------------------------------
# vt_swap.tcl  Threshold swaps in place on the routed, extracted database
# ----------------------------------------------------------------------------

# Sourced by eco.tcl once the ECO's route is extracted, for a level that
# names eco_vt_swap_margin (ps). The ECO's repair_timing left the switch at
# -65.4 ps (R33) with regular- and low-threshold cells on its worst paths:
# on u_bank_response3.in_entry[306] to ag2_gnt_data[14], an AO222x2 of the
# regular threshold took 123.3 ps and an OR5x1 74.9 ps at SS. A trial on
# R33's final database that swapped every combinational cell on the worst
# path of each of the 557 failing endpoints one step faster (regular to
# low, low to super-low), 1,968 of the 2,177 cells there, took setup from
# -65.4 to +2.3 ps with hold unchanged at +0.9 ps (R34).
#
# A swap keeps the cell's place and wires: only masters of the same size
# and pin shapes are taken (same_footprint in eco.tcl), so nothing is routed
# again, and the extracted parasitics stand. Registers are left as they
# are. Each round swaps the cells on the worst path of every endpoint with
# less than the margin of setup; rounds stop at the margin, when no cell is
# left to swap, or after eco_vt_swap_rounds rounds. Where a round takes hold
# below both zero and where it stood, the cells of that round on the failing
# hold paths get their masters back and stay as they are from then on; a
# round whose hold stays below after three such passes is undone. Slew is
# held the same way (slew_guard.tcl): where a round takes a pin over its
# limit, or further over it than the routed database and the round before
# had it, the round's swaps among that net's driver and loads are given
# back; a round with such a pin left after three passes is undone.

proc faster_master {master} {
  set name [$master getName]
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $name]} {
      set faster [[ord::get_db] findMaster [string range $name 0 end-[string length $from]]$to]
      if {$faster ne "NULL" && [same_footprint $master $faster]} {
        return $faster
      }
      return ""
    }
  }
  return ""
}

# The cells of the data paths that miss the margin: the worst path of each
# endpoint, without registers and ports.
proc vt_swap_candidates {margin} {
  set cells {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || [[$inst getMaster] isSequential]} continue
      dict set cells [$inst getName] $inst
    }
  }
  return $cells
}

# The swapped cells on the worst hold path of each endpoint below the floor,
# with scan_en free as the hold repair sees it.
proc vt_swap_hold_cells {floor swapped} {
  set cells {}
  unset_case_analysis [get_ports scan_en]
  foreach path_end [find_timing_paths -path_delay min -slack_max $floor \
                      -group_path_count 100000 -endpoint_path_count 1] {
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [dict exists $swapped [$inst getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $cells
}

# The swapped cells that drive or load the nets of the named pins.
proc vt_swap_slew_cells {pins swapped} {
  set cells {}
  dict for {name net} [slew_pin_nets $pins] {
    foreach pin [get_pins -quiet -of_objects $net] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst ne "NULL" && [dict exists $swapped [$inst getName]]} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return $cells
}

# The slew reference of a round: each pin's slew in the routed database, or
# before the round where that was higher (a pin left over by the route).
proc vt_swap_slew_reference {} {
  set reference $::slew_baseline
  dict for {pin slew} [slew_violators] {
    if {![dict exists $reference $pin] || $slew > [dict get $reference $pin]} {
      dict set reference $pin $slew
    }
  }
  return $reference
}

# Returns the number of cells swapped. A round that takes hold below the
# floor gives back the swaps on the failing hold paths, up to three times,
# and those cells are not swapped again; only if hold is still below the
# floor is the whole round undone and the swaps end.
proc swap_vt_in_place {margin rounds channel} {
  lassign [misses] setup hold
  set floor [expr {min(0.0, $hold)}]
  set total 0
  set held {}
  for {set round 1} {$round <= $rounds && $setup < $margin} {incr round} {
    set slew_reference [vt_swap_slew_reference]
    set swaps {}
    dict for {name inst} [vt_swap_candidates $margin] {
      if {[dict exists $held $name]} continue
      set master [$inst getMaster]
      set faster [faster_master $master]
      if {$faster eq ""} continue
      $inst swapMaster $faster
      dict set swaps $name [list $inst $master]
    }
    if {![dict size $swaps]} {
      puts "vt_swap: round $round: no cell left to swap"
      break
    }
    lassign [misses] new_setup new_hold
    set given_back 0
    for {set pass 0} {$pass < 3 && $new_hold < $floor} {incr pass} {
      set back [vt_swap_hold_cells $floor $swaps]
      if {![dict size $back]} break
      dict for {name inst} $back {
        $inst swapMaster [lindex [dict get $swaps $name] 1]
        dict unset swaps $name
        dict set held $name 1
        incr given_back
      }
      lassign [misses] new_setup new_hold
    }
    set slew_back 0
    set offenders [slew_offenders $slew_reference [slew_violators]]
    for {set pass 0} {$pass < 3 && [dict size $offenders]} {incr pass} {
      set back [vt_swap_slew_cells [dict keys $offenders] $swaps]
      if {![dict size $back]} break
      dict for {name inst} $back {
        $inst swapMaster [lindex [dict get $swaps $name] 1]
        dict unset swaps $name
        dict set held $name 1
        incr slew_back
      }
      set offenders [slew_offenders $slew_reference [slew_violators]]
    }
    if {$slew_back} {
      lassign [misses] new_setup new_hold
    }
    if {$new_hold < $floor || [dict size $offenders]} {
      dict for {name entry} $swaps {
        lassign $entry inst master
        $inst swapMaster $master
      }
      lassign [misses] setup hold
      if {[dict size $offenders]} {
        set line [format "vt swap round %d undone: %d pins over the slew limit anew or further" \
                    $round [dict size $offenders]]
      } else {
        set line [format "vt swap round %d undone: hold %.1f ps below %.1f ps" $round $new_hold $floor]
      }
      puts "vt_swap: $line"
      puts $channel $line
      break
    }
    set setup $new_setup
    set hold  $new_hold
    incr total [dict size $swaps]
    set line [format "vt swap round %d: %d cells, %d given back for hold, %d for slew, setup %.1f ps, hold %.1f ps" \
                $round [dict size $swaps] $given_back $slew_back $setup $hold]
    puts "vt_swap: $line"
    puts $channel $line
  }
  return $total
}
