# ----------------------------------------------------------------------------
# gate_balance.tcl  Clock-gate branches to the tree's common arrival
# ----------------------------------------------------------------------------

# The tree builder builds each clock gate's branch as a tree of its own and
# balances it alone, so the branches' mean arrivals lie apart: on the switch
# from 360.7 ps (u_ingress1.hdr_in_clk) to 452.8 ps (u_bank_response2.in_clk)
# against 418 ps for the registers behind no gate (R19), and sign-off found
# the port registers' skew at 81.6 ps against 55.6 ps. Here each gate's
# branch is brought to the mean arrival of the ungated registers: an early
# branch gets a clock buffer ahead of its gate's clock pin, a late one has
# that pin moved up one buffer in the tree, round by round, until every
# branch mean lies within gate_balance_tolerance (ps) of the target or a
# step would overshoot it. Sourced by flow/lib/cts.tcl once the tree is
# built, with the tree's wires estimated from placement.

set block  [ord::get_db_block]
set source [[$block findBTerm $clock_port] getNet]
set gate_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}
proc is_clock_buffer {inst} {
  expr {[[$inst getMaster] getType] eq "CORE" &&
        [string match BUF* [[$inst getMaster] getName]] &&
        [$inst findITerm A] ne "NULL"}
}

# The gate a register's clock pin hangs under ("" for none), found by walking
# up through the tree's buffers to the clock port's net.
proc gate_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} { return - }
    if {$net eq $::source} { return "" }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return - }
    set inst [$driver getInst]
    if {[is_gate $inst]} { return [$inst getName] }
    if {![is_clock_buffer $inst]} { return - }
    set net [[$inst findITerm A] getNet]
  }
  return -
}

# Registers by branch, once: buffers added ahead of a gate leave its
# branch as it is.
set branches {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [is_gate $inst]} continue
  set clk [$inst findITerm CLK]
  if {$clk eq "NULL"} continue
  set gate [gate_of $clk]
  if {$gate eq "-"} continue
  dict lappend branches $gate [$inst getName]/CLK
}
if {![dict exists $branches ""]} {
  error "gate_balance: no register hangs on $clock_port without a gate"
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property [get_pins $pin] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "gate_balance: no arrival at $pin"
    }
    set sum [expr {$sum + $arrival}]
  }
  expr {$sum / [llength $pins]}
}

# The delay of one added buffer, measured on the first round's buffers: a
# branch moves (a buffer added or its gate moved up) only while it lies more
# than half that step and more than the tolerance from the target, so that
# no branch swings across the target from round to round. The first round
# adds buffers only, since a move up the tree, a buffer's delay and the
# gate's load on the upper net, is not known before.
proc buffer_delay {} {
  set delay 0
  foreach inst [$::block getInsts] {
    if {![string match gatebal_* [$inst getName]]} continue
    set in  [get_property [get_pins [$inst getName]/A] arrival_max_rise]
    set out [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    set delay [expr {max($delay, $out - $in)}]
  }
  return $delay
}

proc report_branches {round target} {
  set low  {}
  set high {}
  dict for {gate pins} $::branches {
    if {$gate eq ""} continue
    set mean [mean_arrival $pins]
    if {$low eq "" || $mean < $low} { set low $mean }
    if {$high eq "" || $mean > $high} { set high $mean }
  }
  puts [format "gate_balance: round %d: %d branches, means %.1f to %.1f ps, target %.1f ps" \
          $round [expr {[dict size $::branches] - 1}] $low $high $target]
}

set added 0
set moved 0
set band  $gate_balance_tolerance
for {set round 1} {1} {incr round} {
  estimate_parasitics -placement
  set target [mean_arrival [dict get $branches ""]]
  report_branches $round $target
  if {$round == 2 && $added > 0} {
    set step [buffer_delay]
    set band [expr {max($gate_balance_tolerance, $step / 2.0)}]
    puts [format "gate_balance: one added buffer delays its branch by up to %.1f ps; band %.1f ps" \
            $step $band]
  }
  if {$round > 8} break
  set changed 0
  dict for {gate pins} $branches {
    if {$gate eq ""} continue
    set inst  [$block findInst $gate]
    set clk   [$inst findITerm CLK]
    set mean  [mean_arrival $pins]
    set delta [expr {$target - $mean}]
    if {$round == 1} {
      puts [format "gate_balance: %-44s %5d registers, mean %6.1f ps" $gate [llength $pins] $mean]
    }
    if {abs($delta) <= $band} continue
    set net    [$clk getNet]
    set driver [$net getFirstOutput]
    if {$delta > 0} {
      # Early: a buffer ahead of the gate, where the gate stands.
      set name   gatebal_[string map {. _ / _ \\ {} [ _ ] _} $gate]_$round
      set buffer [odb::dbInst_create $block $gate_buffer $name]
      lassign [$clk getAvgXY] found x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set feed [odb::dbNet_create $block net_$name]
      $feed setSigType CLOCK
      $clk disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $feed
      $clk connect $feed
      incr added
      incr changed
    } elseif {$round > 1 && $driver ne "NULL" && [is_clock_buffer [$driver getInst]]} {
      # Late: the gate's clock pin one buffer up the tree.
      set upper [[[$driver getInst] findITerm A] getNet]
      if {$upper eq "NULL"} continue
      $clk disconnect
      $clk connect $upper
      incr moved
      incr changed
    }
  }
  if {$changed == 0} break
  detailed_placement
}
puts "gate_balance: $added buffers added, $moved gate clock pins moved up"
