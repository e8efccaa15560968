# ----------------------------------------------------------------------------
# patch.tcl  Functional patch of the routed bank database
# ----------------------------------------------------------------------------

set clock_tree_built 1
set input_db ../dir_bank/6_final.odb
source flow/lib/open.tcl
source flow/eco/compare.tcl
source flow/eco/prove.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
interp recursionlimit {} 100000

set channel [open $build/reports/eco_patch.txt w]
remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# Changed endpoints
# ----------------------------------------------------------------------------

sim_setup
read_netlist $::env(ECO_NETLIST) new
read_database base
find_cuts new
find_cuts base
foreach {name direction} [array get base_port] {
  if {$direction eq "input"} {
    set base_cut($base_port_net($name)) port:$name
  }
}
key_unnamed new
key_unnamed base

# Register keys, with unnamed registers by their input's signature
proc register_key_of {prefix inst} {
  upvar #0 ${prefix}_pins pins ${prefix}_cut cut ${prefix}_master master
  foreach {pin net} $pins($inst) {
    if {[output_pin $master($inst) $pin] && [info exists cut($net)]} {
      return [file dirname $cut($net)]
    }
  }
  return [register_key $inst]
}

foreach inst $base_registers {
  lappend base_register_of([register_key_of base $inst]) $inst
}

proc word_signature {prefix net} {
  return [signature [net_word $prefix $net]]
}

# An endpoint whose signatures differ has changed; one whose signatures agree
# has changed unless its two functions are proved equal (prove.tcl).
set changed {}
set unsure {}
set added_registers {}
set new_keys {}
foreach inst $new_registers {
  set key [register_key_of new $inst]
  dict set new_keys $key 1
  if {![info exists base_register_of($key)]} {
    lappend added_registers $inst
    continue
  }
  set data [dict get $new_pins($inst) D]
  foreach target $base_register_of($key) {
    set old [dict get $base_pins($target) D]
    if {[word_signature new $data] ne [word_signature base $old]} {
      lappend changed [list register $target D $data]
    } else {
      lappend unsure [list [list register $target D $data] [list net base $old] [list net new $data]]
    }
  }
}
set removed_registers {}
foreach key [array names base_register_of] {
  if {![dict exists $new_keys $key]} {
    lappend removed_registers {*}$base_register_of($key)
  }
}

# Macro inputs other than clocks
foreach inst [array names new_master] {
  if {[cell_kind $new_master($inst)] ne "macro"} continue
  foreach {pin net} $new_pins($inst) {
    if {[output_pin $new_master($inst) $pin] || [string match *clk* $pin]} continue
    set target [dict get $base_pins($inst) $pin]
    if {[word_signature new $net] ne [word_signature base $target]} {
      lappend changed [list macro $inst $pin $net]
    } else {
      lappend unsure [list [list macro $inst $pin $net] [list net base $target] [list net new $net]]
    }
  }
}

# The scan outputs are the chains' ends, which the RTL ties low.
foreach {name direction} [array get new_port] {
  if {$direction ne "output" || [string match scan_out* $name]} continue
  if {[word_signature new $name] ne [word_signature base $base_port_net($name)]} {
    lappend changed [list port $name {} $name]
  } else {
    lappend unsure [list [list port $name {} $name] [list net base $base_port_net($name)] \
                      [list net new $name]]
  }
}
set proved [prove_equal [lmap entry $unsure {lrange $entry 1 2}]]
set unproved 0
foreach entry $unsure verdict $proved {
  if {!$verdict} {
    lappend changed [lindex $entry 0]
    incr unproved
  }
}
puts "eco: [llength $unsure] endpoints of equal signature, $unproved of them not proved equal"

flush $channel
puts "eco: [llength $changed] endpoints changed, [llength $added_registers] registers added,\
      [llength $removed_registers] removed"
foreach entry $changed {
  puts $channel "changed  [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]"
}
foreach inst $added_registers {
  puts $channel "added    register $inst"
}
foreach inst $removed_registers {
  puts $channel "removed  register $inst"
}

# ----------------------------------------------------------------------------
# Cones copied into the database
# ----------------------------------------------------------------------------

# Nets of the database by signature; a clock net never serves as logic.
set clock_signature [signature [key_word port:$clock_port]]
set base_by_signature {}
foreach net [lsort [array names base_net]] {
  set word_signature [word_signature base $net]
  if {$word_signature eq $clock_signature} continue
  dict lappend base_by_signature $word_signature $net
}

# Among nets of one function, the one driven by logic rather than by a
# repair or hold buffer.
proc pick_net {names} {
  foreach name $names {
    if {[info exists ::base_driver($name)] &&
        ![regexp {^(BUF|HB)} $::base_master([lindex $::base_driver($name) 0])]} {
      return $::base_net($name)
    }
  }
  return $::base_net([lindex $names 0])
}

set eco_count  0
set new_insts  {}
set touched    {}
proc new_inst {master name} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  lappend ::new_insts $inst
  return $inst
}
proc new_net {} {
  set net [odb::dbNet_create $::block eco_net_[incr ::eco_count]]
  dict set ::touched [$net getName] $net
  return $net
}
proc connect {iterm net} {
  dict set ::touched [$net getName] $net
  $iterm connect $net
}

# Nets that a new gate may read: those of the changed endpoints' old cones,
# back to the cut points, and the new nets as they are made.
set pool {}
proc add_to_pool {net word origin} {
  set name [string map {\\ {}} [$net getName]]
  set ::base_net($name) $net
  set ::pool_origin($name) $origin
  lappend ::pool [list [expr {$word & $::sim_mask}] $name]
}
proc old_cone {net} {
  if {[info exists ::in_pool($net)]} return
  set ::in_pool($net) 1
  if {[info exists ::base_cut($net)] || ![info exists ::base_driver($net)]} return
  lassign $::base_driver($net) inst pin
  foreach {input source} $::base_pins($inst) {
    if {![output_pin $::base_master($inst) $input] && ![string match *CLK* $input]} {
      old_cone $source
    }
  }
}

# One two-input gate over nets of the pool that gives the word, if any:
# AND and NOR from the nets that the word implies or excludes, OR and NAND
# from those that imply it or its inverse, XOR and XNOR by lookup.
proc resubstitute {word net} {
  set word [expr {$word & $::sim_mask}]
  set inverse [expr {~$word & $::sim_mask}]
  set found {}
  set limit 24
  foreach {cell target} [list AND2x2 $word NAND2x1 $inverse] {
    set above {}
    foreach entry $::pool {
      if {($target & ~[lindex $entry 0]) == 0} {
        lappend above $entry
      }
    }
    set above [lrange $above 0 199]
    for {set i 0} {$i < [llength $above] && [llength $found] < $limit} {incr i} {
      set first [lindex $above $i]
      foreach second [lrange $above $i end] {
        if {([lindex $first 0] & [lindex $second 0]) == $target} {
          lappend found [list ${cell}_ASAP7_75t_$::base_suffix [lindex $first 1] [lindex $second 1]]
          if {[llength $found] >= $limit} break
        }
      }
    }
  }
  foreach {cell target} [list OR2x2 $word NOR2x1 $inverse] {
    set below {}
    foreach entry $::pool {
      if {([lindex $entry 0] & ~$target) == 0 && [lindex $entry 0] != 0} {
        lappend below $entry
      }
    }
    set below [lrange $below 0 199]
    for {set i 0} {$i < [llength $below] && [llength $found] < 2 * $limit} {incr i} {
      set first [lindex $below $i]
      foreach second [lrange $below $i end] {
        if {([lindex $first 0] | [lindex $second 0]) == $target} {
          lappend found [list ${cell}_ASAP7_75t_$::base_suffix [lindex $first 1] [lindex $second 1]]
          if {[llength $found] >= 2 * $limit} break
        }
      }
    }
  }
  foreach entry $::pool {
    if {[llength $found] >= 3 * $limit} break
    foreach {cell target} [list XOR2x1 $word XNOR2x1 $inverse] {
      set other [signature [expr {$target ^ [lindex $entry 0]}]]
      if {[dict exists $::base_by_signature $other]} {
        lappend found [list ${cell}_ASAP7_75t_$::base_suffix [lindex $entry 1] \
                         [lindex [dict get $::base_by_signature $other] 0]]
      }
    }
  }
  # The first candidate proved to give the net
  set pairs {}
  foreach candidate $found {
    lassign $candidate cell first second
    lappend pairs [list [list cell $cell [list pool $first] [list pool $second]] [list net new $net]]
  }
  foreach candidate $found verdict [prove_equal $pairs] {
    if {$verdict} {
      return $candidate
    }
  }
  return {}
}

# Nets of the database of one signature that are proved to give the net of
# the new netlist, or its inverse; at most eight are tried.
proc proved_names {net names invert} {
  set names [lrange $names 0 7]
  set pairs {}
  foreach name $names {
    set term [list net base $name]
    if {$invert} {
      set term [list not $term]
    }
    lappend pairs [list $term [list net new $net]]
  }
  set result {}
  foreach name $names verdict [prove_equal $pairs] {
    if {$verdict} {
      lappend result $name
    }
  }
  return $result
}

# A net of the new netlist as a database net: one of equal function if the
# database has it, else its inverse through an inverter, else a copy of its
# driving gate over its inputs in turn.
proc rebuild {net} {
  if {[info exists ::rebuilt($net)]} {
    return $::rebuilt($net)
  }
  set word [net_word new $net]
  set word_signature [signature $word]
  if {[dict exists $::base_by_signature $word_signature]} {
    set names [proved_names $net [dict get $::base_by_signature $word_signature] 0]
    if {[llength $names]} {
      set ::rebuilt($net) [pick_net $names]
      return $::rebuilt($net)
    }
  }
  lassign $::new_driver($net) inst pin
  set master $::new_master($inst)
  set inverse [signature [expr {~$word}]]
  set names {}
  if {[dict exists $::base_by_signature $inverse] && ![string match INV* $master]} {
    set names [proved_names $net [dict get $::base_by_signature $inverse] 1]
  }
  if {[llength $names]} {
    set source [pick_net $names]
    set gate [new_inst INVx1_ASAP7_75t_$::base_suffix eco_[incr ::eco_count]]
    connect [$gate findITerm A] $source
    set ::rebuilt($net) [new_net]
    connect [$gate findITerm Y] $::rebuilt($net)
    return $::rebuilt($net)
  }
  set found [resubstitute $word $net]
  if {$found ne {}} {
    lassign $found cell first second
    set gate [new_inst $cell eco_[incr ::eco_count]]
    connect [$gate findITerm A] [pick_net $first]
    connect [$gate findITerm B] [pick_net $second]
    set ::rebuilt($net) [new_net]
    connect [$gate findITerm Y] $::rebuilt($net)
    add_to_pool $::rebuilt($net) $word $net
    return $::rebuilt($net)
  }
  # The copy's output joins the pool only once its inputs are built: in the
  # pool earlier, it could serve as an input of its own cone (an input that
  # implies the output is the output ANDed with another net), which closed
  # a combinational loop through eco_3 and eco_5 in R32.
  set gate [new_inst $master eco_[incr ::eco_count]]
  set ::rebuilt($net) [new_net]
  foreach {input source} $::new_pins($inst) {
    if {$input eq $pin} {
      connect [$gate findITerm $input] $::rebuilt($net)
    } elseif {![output_pin $master $input]} {
      connect [$gate findITerm $input] [rebuild $source]
    }
  }
  add_to_pool $::rebuilt($net) $word $net
  return $::rebuilt($net)
}

foreach entry $changed {
  lassign $entry kind target pin source
  if {$kind eq "port"} {
    old_cone $base_port_net($target)
  } else {
    old_cone [dict get $base_pins($target) $pin]
  }
}
foreach net [lsort [array names in_pool]] {
  set word_signature [word_signature base $net]
  if {$word_signature eq $clock_signature} continue
  lappend pool [list [expr {[net_word base $net] & $sim_mask}] $net]
}
puts "eco: [llength $pool] nets in the old cones"

# New registers take the scan twin of their flop, and their outputs are
# known before the cones that read them.
set new_registers_placed {}
foreach inst $added_registers {
  regsub {^DFFHQN} $new_master($inst) SDFH master
  set flop [new_inst $master [string map {[ \\[ ] \\]} $inst]]
  lappend new_registers_placed $flop
  set output [dict get $new_pins($inst) QN]
  set rebuilt($output) [new_net]
  connect [$flop findITerm QN] $rebuilt($output)
}

# The pin to move: a load behind a chain of single-load buffers, which the
# hold repair put there, moves with its chain.
proc endpoint {iterm} {
  while {1} {
    set net [$iterm getNet]
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]] ||
        [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      return $iterm
    }
    set iterm [$driver findITerm A]
  }
}

foreach inst $added_registers flop $new_registers_placed {
  connect [$flop findITerm D] [rebuild [dict get $new_pins($inst) D]]
}

set swept_from {}
foreach entry $changed {
  lassign $entry kind target pin source
  if {$kind eq "port"} {
    set net [$block findBTerm [string map {[ \\[ ] \\]} $target]]
    set bterm $net
    set net [$bterm getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      error "output $target has no buffer to take the new logic"
    }
    set iterm [endpoint [[$driver getInst] findITerm A]]
  } else {
    set iterm [endpoint [$base_inst($target) findITerm $pin]]
  }
  set old [$iterm getNet]
  lappend swept_from $old
  dict set touched [$old getName] $old
  set replacement [rebuild $source]
  $iterm disconnect
  connect $iterm $replacement
}

# ----------------------------------------------------------------------------
# Dead logic
# ----------------------------------------------------------------------------

proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr count
    }
  }
  return $count
}

# Removed registers hand their scan link to the next flop of the chain.
foreach name $removed_registers {
  set flop $base_inst($name)
  set shift_in [[$flop findITerm SI] getNet]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      connect $iterm $shift_in
    }
  }
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend swept_from $net
      dict set touched [$net getName] $net
    }
  }
  odb::dbInst_destroy $flop
}

# Gates whose outputs no longer reach a load, back through their inputs
set removed 0
set removed_names {}
while {[llength $swept_from]} {
  set net [lindex $swept_from end]
  set swept_from [lrange $swept_from 0 end-1]
  if {[$net isSpecial] || [loads $net]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [cell_kind [[$driver getMaster] getName]] ne "logic"} continue
  set busy 0
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]]} {
      set busy 1
    }
  }
  if {$busy} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && ![$input isSpecial]} {
      lappend swept_from $input
      dict set touched [$input getName] $input
    }
  }
  lappend removed_names [$driver getName]
  odb::dbInst_destroy $driver
  incr removed
}
foreach name [dict keys $touched] {
  set net [dict get $touched $name]
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "eco: $prove_pairs pairs in $prove_runs proofs, $prove_fails of them not proved equal"
puts $channel "proofs   $prove_pairs pairs in $prove_runs runs, $prove_fails not proved equal"
puts "eco: [llength $new_insts] cells added, $removed removed"
foreach inst $new_insts {
  puts $channel "added    [[$inst getMaster] getName] [$inst getName]"
}
foreach name $removed_names {
  puts $channel "removed  $name"
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the placed cells and ports that
# it connects to, found three times over so that chains of new cells settle.
proc centre {inst} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || [$cell getPlacementStatus] ni {PLACED LOCKED FIRM}} continue
      set box [$cell getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
for {set round 0} {$round < 3} {incr round} {
  foreach inst $new_insts {
    set place [centre $inst]
    if {$place ne {}} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $new_insts} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# ----------------------------------------------------------------------------
# Clock leaves and scan chains of new registers
# ----------------------------------------------------------------------------

# A new register joins the clock leaf of the nearest flop and goes ahead of
# it in its chain.
proc nearest_flop {flop} {
  lassign [$flop getLocation] x y
  set best ""
  set best_distance {}
  foreach other [$::block getInsts] {
    if {$other eq $flop || ![string match SDFH* [[$other getMaster] getName]] ||
        $other in $::new_insts} continue
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  return $best
}
foreach flop $new_registers_placed {
  set next [nearest_flop $flop]
  connect [$flop findITerm CLK] [[$next findITerm CLK] getNet]
  connect [$flop findITerm SE] [[$next findITerm SE] getNet]
  set shift_in [[$next findITerm SI] getNet]
  [$next findITerm SI] disconnect
  connect [$flop findITerm SI] $shift_in
  connect [$next findITerm SI] [[$flop findITerm QN] getNet]
  puts $channel "register [$flop getName] on [[[$flop findITerm CLK] getNet] getName] ahead of [$next getName]"
}

# ----------------------------------------------------------------------------
# Wires
# ----------------------------------------------------------------------------

# Nets whose pins changed lose their wires, and so do the nets of the cells
# within a micron of a new cell: with their wires kept, the router found no
# access to a neighbour's pin beside a new cell (DRT-1231).
set reach [expr {round(1.0 * $dbu)}]
foreach inst $new_insts {
  set box [$inst getBBox]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# The base's own route ended with violations that its router did not
# clear (R21); the nets that its report names are routed again as well.
set report [open $::env(ECO_BASE_DRC)]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $report]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched $name $net
  }
}
close $report

# Nets whose routed wire is cut on a gcell line inside one of their own pins,
# beside its access point, stopped the bank's ECO route on a pin without
# access (DRT-1231, R27); they are routed again with the changed nets.
source flow/lib/cut_points.tcl
set cut [cut_on_pins $touched]
puts "eco: [dict size $cut] nets cut on a pin routed again"
puts $channel "nets cut on a pin routed again [dict size $cut]"
set touched [dict merge $touched $cut]

set destroyed 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "eco: $destroyed nets to route again"
puts $channel "nets routed again $destroyed"

global_route -end_incremental -allow_congestion -congestion_iterations 5
global_connect
close $channel
write_db $build/5_1_patch.odb
