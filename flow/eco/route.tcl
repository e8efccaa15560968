# ----------------------------------------------------------------------------
# route.tcl  Detailed route of the patched bank to no violation
# ----------------------------------------------------------------------------

set clock_tree_built 1
set input_db 5_1_patch.odb
source flow/lib/open.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

if {![grt::have_routes]} {
  error "$input_db holds no global route"
}

proc report_nets {file} {
  set nets {}
  set channel [open $file]
  foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    dict set nets $name 1
  }
  close $channel
  return [dict keys $nets]
}

proc violations {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type} [read $channel]]
  close $channel
  return $count
}

# Signal nets of the cells within reach (um) of an instance
proc nets_near {inst reach} {
  set box   [$inst getBBox]
  set reach [expr {round($reach * $::dbu)}]
  set nets  {}
  foreach other [$::block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach ||
        [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} continue
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets [$net getName]
      }
    }
  }
  return [lsort -unique $nets]
}

proc reroute {names} {
  global_route -start_incremental
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr count
  }
  global_route -end_incremental -allow_congestion
  return $count
}

# ----------------------------------------------------------------------------
# Routing rounds
# ----------------------------------------------------------------------------

# The router keeps the wires it is given, and its search and repair did not
# clear the base's own 275 violations in 64 iterations (R21). A round that
# ends with violations therefore takes the wires off every net that its
# report names and routes them again. On the base database one such round
# ended at none; on the patched bank, after a stop, two rounds both ended at
# 214, so the rounds are bounded. A stop on a pin without access (DRT-1231)
# takes the wires off the nets round that pin instead.
set report  $build/reports/eco_route_drc.rpt
set channel [open $build/reports/eco_route.txt w]
set rounds  4
for {set round 1} {$round <= $rounds} {incr round} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $report -verbose 1} message]
  set output [utl::teeStringEnd]
  if {$failed} {
    if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $output -> pin_inst]} {
      error "detailed_route stopped: $message"
    }
    set inst [$block findInst $pin_inst]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $pin_inst]]
    }
    set count [reroute [nets_near $inst 4.0]]
    puts $channel "round $round  stopped on $pin_inst, $count nets routed again"
    flush $channel
    continue
  }
  set count [violations $report]
  puts $channel "round $round  violations $count"
  flush $channel
  if {$count == 0} break
  if {$round < $rounds} {
    reroute [report_nets $report]
  }
}
close $channel

# A route that ends with violations is kept under another name for study.
if {$failed || $count} {
  write_db $build/5_2_eco_unclean.odb
  error "the route ends with [expr {$failed ? "a stop" : "$count violations"}]"
}

global_connect
write_db $build/5_2_eco.odb
