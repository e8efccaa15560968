# ----------------------------------------------------------------------------
# slew_guard.tcl  Slew on the extracted wires: the ECO stage's baseline, check
#                 and repair
# ----------------------------------------------------------------------------

# Sourced by eco.tcl. Pins are judged as the stage's repair sees them: on the
# extracted parasitics, at both corners of the session, with scan_en free.
# The baseline is the routed database as the stage reads it; the stage may
# leave a pin over its limit only where the routed database had it over, and
# not further over.

# Pins over their slew limit: a dict of pin name to slew, in the report's
# unit (ps), parsed from report_check_types. A line that is not understood,
# or a count other than the timer's own, stops the stage.
proc slew_violators {} {
  unset_case_analysis [get_ports scan_en]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set count [sta::max_slew_violation_count]
  set_case_analysis 0 [get_ports scan_en]
  set pins {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || $line eq "max slew" || [regexp {^-+$} $line] ||
        [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} continue
    if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \(VIOLATED\)$} \
            $line -> pin limit slew slack]} {
      error "slew_guard: unparsed line in the slew report: $line"
    }
    dict set pins $pin $slew
  }
  if {[dict size $pins] != $count} {
    error "slew_guard: the slew report lists [dict size $pins] pins, the timer counts $count"
  }
  return $pins
}

# Pins over the limit now that were within it in the baseline, or that are
# further over it than there: a dict of pin name to slew now.
proc slew_offenders {baseline now} {
  set offenders {}
  dict for {pin slew} $now {
    if {![dict exists $baseline $pin] || $slew > [dict get $baseline $pin]} {
      dict set offenders $pin $slew
    }
  }
  return $offenders
}

proc slew_offender_lines {baseline offenders} {
  set lines {}
  dict for {pin slew} $offenders {
    set was [expr {[dict exists $baseline $pin] ? [format "%.2f" [dict get $baseline $pin]] : "within"}]
    lappend lines [format "  %-40s %8.2f ps (routed database: %s)" $pin $slew $was]
  }
  return $lines
}

# The stage's closing check: it stops when a pin ends over its limit that was
# within it in the routed database, or ends further over it.
proc check_slew_guard {baseline channel} {
  set now [slew_violators]
  set offenders [slew_offenders $baseline $now]
  set line [format "slew check: %d pins over the limit (routed database %d), %d over it anew or further" \
              [dict size $now] [dict size $baseline] [dict size $offenders]]
  puts "eco: $line"
  puts $channel $line
  if {[dict size $offenders]} {
    set lines [slew_offender_lines $baseline $offenders]
    foreach text $lines { puts $text; puts $channel $text }
    close $channel
    error "eco: [dict size $offenders] pins end over the slew limit that were within it in the routed database, or further over it"
  }
}

# The nets of the named pins, by name.
proc slew_pin_nets {pins} {
  set nets {}
  foreach name $pins {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "slew_guard: pin $name not found"
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    dict set nets [get_full_name $net] $net
  }
  return $nets
}

# Length of the rectilinear minimum spanning tree of a net's pins (Prim), in
# database units: the tree that the repair's model builds is no longer.
proc tree_length {xs ys} {
  set count [llength $xs]
  set best {}
  for {set i 0} {$i < $count} {incr i} { lappend best Inf }
  set done [lrepeat $count 0]
  lset best 0 0
  set length 0
  for {set step 0} {$step < $count} {incr step} {
    set next -1
    for {set i 0} {$i < $count} {incr i} {
      if {![lindex $done $i] && ($next < 0 || [lindex $best $i] < [lindex $best $next])} {
        set next $i
      }
    }
    lset done $next 1
    set length [expr {$length + [lindex $best $next]}]
    set x [lindex $xs $next]
    set y [lindex $ys $next]
    for {set i 0} {$i < $count} {incr i} {
      if {[lindex $done $i]} continue
      set distance [expr {abs([lindex $xs $i] - $x) + abs([lindex $ys $i] - $y)}]
      if {$distance < [lindex $best $i]} { lset best $i $distance }
    }
  }
  return $length
}

# Repair of nets on their extracted wires. The repair's wire model follows a
# short tree at the average signal layer's resistance, while the router
# takes nets round the crowded middle of the switch's row: on R35's routed
# switch, net25178 (a BUFx16f to two loads 80 um away as the tree goes) had
# 10.9 kOhm on its extracted wires against 2.6 kOhm on the tree, and its
# loads stood at 691 ps of slew, which repair_design passed as it was. Each
# net here is repaired with the wire resistance and capacitance per micron
# scaled by the ratio of its extracted resistance to that of its pins'
# minimum spanning tree at the model's resistance (1 to 8), so that the repair sees the wire that the router drew; the scale is
# taken off again after each net. Returns the number of nets repaired.
proc repair_extracted_slew {nets} {
  set block [ord::get_db_block]
  set scene [sta::cmd_scene]
  set r0 [est::wire_signal_resistance $scene]
  set c0 [est::wire_signal_capacitance $scene]
  # Scales first, from the extracted wires, before any net changes.
  set scales {}
  dict for {name net} $nets {
    set dbnet [$block findNet $name]
    if {$dbnet eq "NULL" || [$dbnet isSpecial] || [$dbnet getSigType] eq "CLOCK"} continue
    set xs {}
    set ys {}
    foreach iterm [$dbnet getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    foreach bterm [$dbnet getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} { lappend xs $x; lappend ys $y }
    }
    if {[llength $xs] < 2} continue
    set span [expr {[tree_length $xs $ys] / double([$block getDbUnitsPerMicron])}]
    set extracted [rsz::sum_parasitic_network_resist $net]
    set estimate [expr {max(1.0, $span) * 1e-6 * $r0}]
    set scale [expr {min(8.0, max(1.0, $extracted / $estimate))}]
    dict set scales $name [list $net $scale]
    puts [format "slew_guard: %s tree %.1f um, extracted %.0f ohm, tree %.0f ohm, scale %.2f" \
            $name $span $extracted $estimate $scale]
  }
  unset_case_analysis [get_ports scan_en]
  set repaired 0
  dict for {name entry} $scales {
    lassign $entry net scale
    set_wire_rc -signal -resistance [expr {$r0 * $scale * 1e-9}] \
      -capacitance [expr {$c0 * $scale * 1e9}]
    rsz::repair_net_cmd $net 0 10 10
    incr repaired
  }
  set_wire_rc -signal -resistance [expr {$r0 * 1e-9}] -capacitance [expr {$c0 * 1e9}]
  set_case_analysis 0 [get_ports scan_en]
  if {abs([est::wire_signal_resistance $scene] - $r0) > 1e-6 * $r0 ||
      abs([est::wire_signal_capacitance $scene] - $c0) > 1e-6 * $c0} {
    error "slew_guard: the signal wire's resistance and capacitance did not come back"
  }
  return $repaired
}
