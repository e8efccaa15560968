# ----------------------------------------------------------------------------
# hold.tcl  Hold repair of the top, with wider setup margins
# ----------------------------------------------------------------------------

# As flow/lib/hold.tcl, with wider setup margins. The top's pass-through
# inputs need about 35 ps of hold at the fast corner against the mean clock
# arrival, and with the partitions' margins (200 ps for delay cells, 60 ps
# for buffers) they took a delay cell and three buffers, 435 ps at the slow
# corner, and missed setup by 67 ps in a trial run: the repair weighs a
# cell's cost to setup by less than its slow-corner delay. Delay cells here go
# only where setup has 400 ps to spare, which the scan links have, and
# buffers where it has 100 ps. What is left gets buffers with 5 ps to spare
# and no hold margin.
#
# The AXI clock gate's enable register, axi_clken_q, is left out of the
# repair: a hold buffer on its data pin costs about 2.5 times its fast delay
# in setup, and its window is set on its clock first (centre_enable below).
proc enable_data_nets {} {
  set nets {}
  set pin [get_pins -quiet {axi_clken_q*/D}]
  while {$pin ne ""} {
    set net [get_nets -of_objects $pin]
    lappend nets $net
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set pin [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    if {[llength $pin] != 1} break
  }
  return $nets
}

proc repair_top_hold {hold_margin} {
  # The ECO calls this with no margin (flow/lib/eco.tcl). On R22's final top
  # the ECO's hold repair ended at -0.0 ps on the flow's own extraction,
  # which reads one SPEF for both corners, and sign-off then read -3.2 ps at
  # FF on scan_in[21] into the switch's scan_in[5] pin. On the routed
  # database the top repairs hold to eco_hold_margin (ps) where it names one.
  if {$::input_db eq "5_route.odb" && [info exists ::eco_hold_margin]} {
    set hold_margin $::eco_hold_margin
  }
  set held [enable_data_nets]
  set_dont_touch $held
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 400 -max_buffer_percent 40
  set_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 100 -max_buffer_percent 40
  repair_timing -hold -hold_margin 0 -setup_margin 5 -max_buffer_percent 40
  set_case_analysis 0 [get_ports scan_en]

  # As in flow/lib/hold.tcl: setup paths taken back from hold cells.
  if {[sta::worst_slack_cmd max] < 0} {
    source flow/lib/hold_split.tcl
    if {[split_hold_loads]} {
      unset_case_analysis [get_ports scan_en]
      repair_timing -hold -hold_margin 0 -setup_margin 5 -max_buffer_percent 40
      set_case_analysis 0 [get_ports scan_en]
    }
  }
  unset_dont_touch $held
  centre_enable
  mend_hold 0 {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R}
  centre_enable
}

# The enable's delay chain is built of regular-threshold buffers
# (flow/dir_top/cts.tcl), which keep its hold at the fast corner. At the
# slow corner setup and hold on its input share some 15 ps, and the lead
# that the tree stage set on placement estimates moved by 23 ps by the
# global route in a trial (R24). Each stage therefore swaps buffers of the
# chain between the regular and the low threshold, which have the same
# footprint, one at a time while that raises the smaller of the register's
# setup and hold slacks. A swap moves the clock by 5 ps at the slow corner
# in a chain of light loads, and by up to 38 ps where a stage drives a long
# wire (R24's global route). Only swaps are made, so the ECO keeps the
# chain's cells and wires.
proc enable_chain {} {
  set block [ord::get_db_block]
  set chain {}
  set inst  [lindex [lmap cell [get_cells -quiet axi_clken_q*] {sta::sta_to_db_inst $cell}] 0]
  if {$inst eq ""} {
    return {}
  }
  set iterm [$inst findITerm CLK]
  while {1} {
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    if {![string match clkdelay_* [$cell getName]] || ![string match BUFx2_* [[$cell getMaster] getName]]} break
    lappend chain $cell
    set iterm [$cell findITerm A]
  }
  return $chain
}

proc enable_worse {} {
  set pin [get_pins axi_clken_q*/D]
  return [expr {min([get_property $pin slack_max], [get_property $pin slack_min])}]
}

proc centre_enable {} {
  set db     [ord::get_db]
  set flavour [dict create BUFx2_ASAP7_75t_R [$db findMaster BUFx2_ASAP7_75t_L] \
                           BUFx2_ASAP7_75t_L [$db findMaster BUFx2_ASAP7_75t_R]]
  set chain  [enable_chain]
  set worse  [enable_worse]
  set start  $worse
  set swaps  0
  for {set round 0} {$round < [llength $chain]} {incr round} {
    set best {}
    foreach cell $chain {
      set old [$cell getMaster]
      $cell swapMaster [dict get $flavour [$old getName]]
      set trial [enable_worse]
      $cell swapMaster $old
      if {$trial > $worse + 0.1 && ($best eq "" || $trial > [lindex $best 1])} {
        set best [list $cell $trial]
      }
    }
    if {$best eq ""} break
    lassign $best cell worse
    $cell swapMaster [dict get $flavour [[$cell getMaster] getName]]
    incr swaps
  }
  set low [llength [lsearch -all [lmap cell $chain {[$cell getMaster] getName}] *_L]]
  puts [format "centre_enable: %d swaps, %d of %d chain buffers low-threshold, worse slack %.1f -> %.1f ps" \
          $swaps $low [llength $chain] $start $worse]
}

# What repair_timing leaves short of hold gets one buffer in front of its data
# pin, of the master in the list that leaves the larger of the two slacks'
# smaller one, hold or setup less setup_keep (ps), where that beats the pin
# without a buffer. On the top's route of R20's views with this flow (R21),
# a BUFx2 of the low threshold took axi_clken_q from -4.6 to +4.9 ps of hold
# with 3.5 ps of setup left, which a floor of 5 ps had refused. The
# repair left axi_clken_q at -13.9 ps of hold (slow corner) with 31.0 ps of
# setup on the extracted wires and inserted nothing, though a BUFx3 of the
# regular threshold takes it to -1.6 ps with 6.8 ps of setup left (trial on
# the routed database of R20). Each trial buffer comes out again by odb:
# remove_buffers strips every buffer of the design when a name does not
# match, and insert_buffer adds a number to the name it is given.
proc mend_hold_undo {inst pin_iterm} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  $pin_iterm disconnect
  $pin_iterm connect $in_net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
}

proc mend_hold {setup_keep masters} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  unset_case_analysis [get_ports scan_en]
  set mended 0
  # The endpoints are named first: a path found before a trial buffer comes
  # and goes is stale afterwards, and reading the next one stopped R34's
  # tree stage with an assertion in sta::Properties::getProperty.
  set names [lmap path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 \
                          -endpoint_path_count 1] {get_full_name [get_property $path endpoint]}]
  foreach name $names {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} continue
    set pin   [sta::find_pin $name]
    set hold  [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    lassign [[$iterm getInst] getLocation] x y
    set place [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set best [list {} [expr {min($hold, $setup - $setup_keep)}]]
    foreach master $masters {
      insert_buffer -buffer_cell $master -load_pins [list $pin] -location $place \
        -buffer_name mend_hold -net_name mend_hold_net
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $master} {
        error "mend_hold: no $master ahead of $name"
      }
      set new_hold  [get_property $pin slack_min]
      set new_setup [get_property $pin slack_max]
      puts [format "mend_hold: %s with %s: hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" \
              $name $master $hold $new_hold $setup $new_setup]
      mend_hold_undo [$driver getInst] $iterm
      set worse [expr {min($new_hold, $new_setup - $setup_keep)}]
      if {$worse > [lindex $best 1]} {
        set best [list $master $worse]
      }
    }
    if {[lindex $best 0] ne ""} {
      insert_buffer -buffer_cell [lindex $best 0] -load_pins [list $pin] -location $place \
        -buffer_name mend_hold -net_name mend_hold_net
      puts [format "mend_hold: %s keeps a %s: hold %.1f ps, setup %.1f ps" $name [lindex $best 0] \
              [get_property $pin slack_min] [get_property $pin slack_max]]
      incr mended
    }
  }
  set_case_analysis 0 [get_ports scan_en]
  return $mended
}
