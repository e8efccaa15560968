# ----------------------------------------------------------------------------
# cts.tcl  Clock trees of the top, registers at the partitions' latency
# ----------------------------------------------------------------------------

set input_db 3_place.odb
source flow/lib/open.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The partitions' clock pins leave the core_clk net for the build. Balanced
# against their views' insertion delay, the tree builder put fifteen delay
# buffers ahead of them and clocked their registers some 400 ps after the
# top's own; hung on the top's tree afterwards, their registers still came
# 87 ps after the top's (408.2 against 321.1 ps in a trial run), since their
# own trees are deeper than the top's.
set clock_net  [[$block findBTerm $clock_port] getNet]
set partitions {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partitions $iterm
  }
}
foreach iterm $partitions {
  $iterm disconnect
}

# The pass-through's first stage leaves the fabric_clk net as well, for a
# branch of its own from the pin above it. Built into the tree, its clock
# came down from the root in the south channel, some 450 um of wire, which
# shrinks less at the fast corner than the delay buffers ahead of the second
# stage: a 46 ps lead at the slow corner was 4 ps at the fast one, and the
# derates on some 260 ps of clock at each end took 24 ps of each input's
# hold there (R15).
set fabric_net  [[$block findBTerm fabric_clk] getNet]
set first_stage {}
foreach iterm [$fabric_net getITerms] {
  if {[string match pt_stage1* [[$iterm getInst] getName]]} {
    lappend first_stage $iterm
  }
}
foreach iterm $first_stage {
  $iterm disconnect
}

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -repair_clock_nets -no_insertion_delay

# ----------------------------------------------------------------------------
# Partitions and registers on one edge
# ----------------------------------------------------------------------------

# A partition's registers take the clock its own tree's insertion delay after
# its clock pin, as its slow view states.
proc view_insertion {name} {
  set channel [open [file dirname $::build]/$name/${name}_SS.lib]
  set text    [read $channel]
  close $channel
  if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} \
          $text -> insertion]} {
    error "no insertion delay for core_clk in the view of $name"
  }
  return $insertion
}

proc arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean arrival at each partition's registers (its clock pin's arrival and
# its view's insertion delay), at the partitions' registers together, and
# at the top's own core_clk registers and the AXI clock gate, in the slow
# corner's ps.
proc partition_latencies {} {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set values [$inst getName] \
        [expr {[arrival [$inst getName]/core_clk] + [view_insertion [[$inst getMaster] getName]]}]
    }
  }
  return $values
}

proc partition_latency {} {
  return [mean [dict values [partition_latencies]]]
}

proc partition_latest {} {
  return [tcl::mathfunc::max {*}[dict values [partition_latencies]]]
}

proc partition_report {} {
  return [join [lmap {name time} [partition_latencies] {format "%s %.1f" $name $time}] ", "]
}

proc register_pins {} {
  set pins {}
  foreach pin [get_pins -of_objects [all_registers -clock [get_clocks core_clk]] -filter "is_clock == 1"] {
    if {[get_property [get_cells -of_objects $pin] ref_name] ni $::blocks} {
      lappend pins [get_full_name $pin]
    }
  }
  return $pins
}

proc top_latency {} {
  return [mean [lmap pin [register_pins] {arrival $pin}]]
}

# A buffer between a net and some of its loads, placed at the loads' centre.
set clock_buffer [[ord::get_db] findMaster [lindex $clock_buffers end]]
set delay_buffer [[ord::get_db] findMaster [lindex $clock_buffers 0]]
proc buffer_loads {net loads master name} {
  set block [ord::get_db_block]
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation [expr {round([mean $xs])}] [expr {round([mean $ys])}]
  $buffer setPlacementStatus PLACED
  set out [odb::dbNet_create $block clknet_$name]
  $out setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  return $buffer
}

# Each partition takes the clock from a strong buffer of its own at its
# clock pin, and these from one strong buffer amid them on the clock port's
# net. Hung on the port's net directly, the five long wires slowed the top's
# own tree from 321 to 496 ps.
buffer_loads $clock_net $partitions $clock_buffer clkbuf_partitions
foreach iterm $partitions {
  buffer_loads [$iterm getNet] [list $iterm] $clock_buffer clkbuf_[[$iterm getInst] getName]
}

# The first stage's branch: a root amid the stage and a leaf buffer for each
# eighth of its columns, all in the row that the floorplan leaves free.
set branch_root [buffer_loads $fabric_net $first_stage $clock_buffer clkbuf_pt_stage1]
set root_net    [[$branch_root findITerm Y] getNet]
set by_column   [lsort -integer -index 0 [lmap iterm $first_stage {
  list [lindex [$iterm getAvgXY] 1] $iterm
}]]
set branches    8
for {set branch 0} {$branch < $branches} {incr branch} {
  set first [expr {[llength $by_column] * $branch / $branches}]
  set last  [expr {[llength $by_column] * ($branch + 1) / $branches - 1}]
  set loads [lmap entry [lrange $by_column $first $last] {lindex $entry 1}]
  buffer_loads $root_net $loads $clock_buffer clkbuf_pt_stage1_$branch
}
estimate_parasitics -placement
set clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts [format "top registers %.1f ps, partition registers %.1f ps (%s)" [top_latency] [partition_latency] \
  [partition_report]]

# The tree builder leaves the top's own leaves far apart: its registers lie
# in thin strips along the die's edges, round the partitions, and in a trial
# run the core_clk leaves arrived between 275 and 414 ps and the fabric_clk
# leaves between 244 ps (south stage) and 378 ps (north stage), at the slow
# corner. Each leaf that comes early therefore takes delay buffers ahead of
# its driver, up to the latest leaf of its clock, or for core_clk up to the
# partitions' registers if they come later; the partitions take them ahead of
# their shared buffer if the top's leaves come later still.

# Leaf nets of a clock: the nets that reach register clock pins, found from
# the port through buffers, inverters and clock gates.
proc tree_leaves {port} {
  set block  [ord::get_db_block]
  set leaves {}
  set seen   {}
  set nets   [list [[$block findBTerm $port] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} continue
        if {[regexp {^(BUF|HB|INV)} $master]} {
          set out [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          set out [[$inst findITerm GCLK] getNet]
        } else {
          lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
          continue
        }
        if {$out ne "NULL" && ![dict exists $seen [$out getName]]} {
          dict set seen [$out getName] 1
          lappend next $out
        }
      }
      if {[llength $sinks]} {
        lappend leaves [list $net $sinks]
      }
    }
    set nets $next
  }
  return $leaves
}

proc sinks_mean {sinks} {
  return [mean [lmap pin $sinks {get_property [sta::find_pin $pin] arrival_max_rise}]]
}

# The clock input of a leaf net's driver, or nothing for a port.
proc leaf_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst findITerm CLK]
    }
    return [$inst findITerm A]
  }
  return {}
}

# A leaf's registers take the delay alone: where their net also feeds the
# next level or a clock gate, they move behind a buffer of their own first,
# since a delay ahead of a shared driver would delay the deeper leaves too
# (a trial run that did so ran away to 1.65 ns).
proc delay_leaf {net sinks count {master ""}} {
  if {$master eq ""} {
    set master $::delay_buffer
  }
  set shared 0
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" in $sinks} {
      lappend loads $iterm
    } else {
      set shared 1
    }
  }
  set input [leaf_input $net]
  if {$shared || $input eq ""} {
    # The buffer that takes the registers drives them as a leaf driver does:
    # on R33's top a BUFx4 delay buffer took the 26 registers of
    # u_writeback.queue[0] (17.9 fF) and sign-off read 62.9 ps of clock
    # slew at TT against 60 on 18 pins. A leaf of several registers gets a
    # leaf buffer; the chain ahead of it keeps the delay buffers.
    set leaf_master [expr {[llength $loads] > 1 ? $::leaf_buffer : $master}]
    buffer_loads $net $loads $leaf_master clkdelay_$::delay_count
    incr ::delay_count
    set input [leaf_input [[lindex $loads 0] getNet]]
    incr count -1
  }
  delay_ahead $input $count $master
  return [expr {$count + ($shared ? 1 : 0)}]
}

# A chain of delay buffers ahead of one input pin.
set delay_count 0
proc delay_ahead {iterm count {master ""}} {
  if {$master eq ""} {
    set master $::delay_buffer
  }
  for {set index 0} {$index < $count} {incr index} {
    buffer_loads [$iterm getNet] [list $iterm] $master clkdelay_$::delay_count
    incr ::delay_count
  }
}

# A delay buffer ahead of a leaf driver adds about 25 ps at the slow corner
# (25.4 and 25.5 ps measured ahead of the top's root in a trial run). Three
# rounds take what the first leaves over.
#
# The AXI clock enable's port register takes a leaf of its own, aimed early.
# Its input's 900 ps budget counts from the mean arrival, and the register
# and the reference register, about 480 ps from the port and apart below
# the root, differ by 127 ps between their early and late arrivals at the
# slow corner, with no common path credited to an input's reference pin.
# Setup and hold at the slow corner therefore share about 15 ps (R23's
# sign-off: 6.6 and 9.1 ps), and hold at the fast corner needs a lead over
# the mean that the low-threshold tree shrank from 30.8 ps (slow) to 23.2 ps
# (fast), which left it 1.0 ps. The register's own chain is built of
# regular-threshold buffers, which shrink from the slow corner to the fast
# one to 0.51 of their delay where the low-threshold ones keep 0.59 (ten
# stages in sta), so the lead grows at the fast corner; each stage then
# centres the slow corner's window by swapping thresholds along the chain
# (flow/dir_top/hold.tcl). Sign-off's port-skew check keeps the register
# within 55.6 ps of the mean at every corner.
set leaf_offsets [dict create core_clk {axi_clken_q* 45.0}]
set leaf_masters [dict create axi_clken_q* [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]]
foreach inst [$block getInsts] {
  if {[string match axi_clken_q* [$inst getName]]} {
    set clken_clock [$inst findITerm CLK]
    buffer_loads [$clken_clock getNet] [list $clken_clock] [dict get $leaf_masters axi_clken_q*] \
      clkdelay_axi_clken
  }
}
estimate_parasitics -placement

# Registers far from their leaf's driver take a buffer amid them. On R22's
# top the tree left axi_rdata[23] and four more AXI read-data registers on
# one leaf, driven by a BUFx16f that the net repair had put beside the first
# at (237.5, 7.6) um, while the four stood 100 um east and 50 um north with
# their data logic. Leaf nets are routed as signal nets, on M2 and M3 there
# (97 and 53 um), and sign-off read 122 ps of clock slew at TT on the four
# against 60 ps. No other leaf of R22's tree reached over 44 um from its
# driver. Registers over leaf_reach from their driver now move to a buffer
# amid them, fed through repeaters at most repeater_span apart along an L
# whose corner avoids the partitions; those nets drive buffers only, so
# they take the clock layers. The balancing rounds below then bring the
# leaf to the others' arrival.
set leaf_reach    50.0
set repeater_span 75.0
set leaf_count    0
set leaf_buffer   [[ord::get_db] findMaster [lindex $clock_buffers 1]]

proc inside_block {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc reach_far_sinks {port} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  foreach leaf [tree_leaves $port] {
    lassign $leaf net sinks
    if {[string match pt_stage1* [lindex $sinks 0]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found dx dy
    set far {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $sinks} continue
      lassign [$iterm getAvgXY] found x y
      if {abs($x - $dx) + abs($y - $dy) > $::leaf_reach * $dbu} {
        lappend far $iterm
      }
    }
    if {![llength $far]} continue
    set name clkleaf_$::leaf_count
    incr ::leaf_count
    set head [buffer_loads $net $far $::leaf_buffer $name]
    lassign [$head getLocation] bx by
    set cx $bx
    set cy $dy
    if {[inside_block $bx $dy] && ![inside_block $dx $by]} {
      set cx $dx
      set cy $by
    }
    set first  [expr {abs($cx - $dx) + abs($cy - $dy)}]
    set length [expr {$first + abs($bx - $cx) + abs($by - $cy)}]
    set count  [expr {int(ceil($length / ($::repeater_span * $dbu))) - 1}]
    for {set index $count} {$index >= 1} {incr index -1} {
      set along [expr {$length * $index / ($count + 1.0)}]
      if {$along <= $first} {
        set x [expr {$dx + ($cx - $dx) * $along / $first}]
        set y [expr {$dy + ($cy - $dy) * $along / $first}]
      } else {
        set x [expr {$cx + ($bx - $cx) * ($along - $first) / ($length - $first)}]
        set y [expr {$cy + ($by - $cy) * ($along - $first) / ($length - $first)}]
      }
      set head [buffer_loads $net [list [$head findITerm A]] $::clock_buffer ${name}_$index]
      $head setLocation [expr {round($x)}] [expr {round($y)}]
    }
    puts [format "leaf reach: %s, %d of %d registers over %.0f um from %s, %.1f um away; %d repeaters" \
      [$net getName] [llength $far] [llength $sinks] $::leaf_reach [[$driver getInst] getName] \
      [expr {double($length) / $dbu}] [expr {max($count, 0)}]]
  }
}
reach_far_sinks $clock_port
reach_far_sinks fabric_clk
puts "leaf reach: $leaf_count leaves split"
estimate_parasitics -placement

proc leaf_offset {port sinks} {
  if {![dict exists $::leaf_offsets $port]} {
    return 0.0
  }
  dict for {pattern offset} [dict get $::leaf_offsets $port] {
    if {[string match $pattern [lindex $sinks 0]]} {
      return $offset
    }
  }
  return 0.0
}

proc leaf_master {sinks} {
  dict for {pattern master} $::leaf_masters {
    if {[string match $pattern [lindex $sinks 0]]} {
      return $master
    }
  }
  return $::delay_buffer
}

set step 25.0
foreach port [list $clock_port fabric_clk] {
  for {set round 0} {$round < 3} {incr round} {
    set leaves  [tree_leaves $port]
    set arrival {}
    set offsets {}
    foreach leaf $leaves {
      lappend arrival [sinks_mean [lindex $leaf 1]]
      lappend offsets [leaf_offset $port [lindex $leaf 1]]
    }
    set target [tcl::mathfunc::max {*}[lmap time $arrival offset $offsets {expr {$time + $offset}}]]
    if {$port eq $clock_port} {
      set target [expr {max($target, [partition_latest])}]
    }
    puts [format "%s round %d: %d leaves from %.1f to %.1f ps, target %.1f ps" $port $round \
      [llength $leaves] [tcl::mathfunc::min {*}$arrival] [tcl::mathfunc::max {*}$arrival] $target]
    set added 0
    set branch_times {}
    foreach leaf $leaves time $arrival offset $offsets {
      if {[string match pt_stage1* [lindex $leaf 1 0]]} {
        lappend branch_times $time
        continue
      }
      set count [expr {int(floor(($target - $offset - $time) / $step + 0.3))}]
      if {$count > 0} {
        incr added [delay_leaf {*}$leaf $count [leaf_master [lindex $leaf 1]]]
      }
    }

    # The first stage's leaves share one delay ahead of their branch root,
    # so that no delay buffer stands in the strip leaf by leaf, and come on
    # the second stage's edge: the inputs need no lead without hold cells,
    # and both stages stayed within 14 ps of the mean at either corner on
    # the global router's wires.
    if {[llength $branch_times]} {
      set count [expr {int(floor(($target - [mean $branch_times]) / $step + 0.3))}]
      if {$count > 0} {
        delay_ahead [$branch_root findITerm A] $count
        incr added $count
      }
    }
    # Each partition takes its own delay ahead of the buffer at its clock
    # pin, so that its registers, not only the partitions' mean, come at the
    # target. The banks' trees are some 230 ps shallower than the switch's
    # at the slow corner (147 against 374 ps, R25), and one delay ahead of
    # all five pins left the banks' registers about 190 ps before the
    # switch's in flat timing, against the 50 ps that the partition budgets
    # allow (specification, sections 8.6 and 10.3).
    if {$port eq $clock_port} {
      dict for {name latency} [partition_latencies] {
        set count [expr {int(floor(($target - $latency) / $step + 0.3))}]
        if {$count > 0} {
          delay_ahead [[[ord::get_db_block] findInst clkbuf_$name] findITerm A] $count
          incr added $count
        }
      }
    }
    estimate_parasitics -placement
    puts "$port round $round: $added delay buffers"
    if {$added == 0} break
  }
}
puts [format "top registers %.1f ps, partition registers %.1f ps (%s) after %d delay buffers" \
  [top_latency] [partition_latency] [partition_report] $delay_count]
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# The port budgets count from the registers' new arrival, so the SDC is read
# again. Setup is repaired in the functional mode, and hold with the scan
# enable free as well, so that the shift paths get their buffers
# (flow/dir_top/hold.tcl).
estimate_parasitics -placement
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
source flow/dir_top/hold.tcl
repair_top_hold $hold_margin
detailed_placement
check_placement
global_connect

# The first stage's output wires leave the repair's reach only up to here
# (flow/dir_top/floorplan.tcl). The global-route stage buffers those whose
# routed wire breaks the slew limit, where the router has taken them.
set stage_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [string match pt_stage1* [$net getName]]} {
    $net setDoNotTouch 0
    lappend stage_nets $net
  }
}

# ----------------------------------------------------------------------------
# Pass-through repeaters
# ----------------------------------------------------------------------------

# Each first-stage wire gets a repeater in the north channel, under its bit.
# Extracted, a routed wire of about 280 um carried 77 fF among its M7
# neighbours (0.27 fF/um, where the estimate takes 0.15), and 245 of the 544
# second-stage inputs saw 540 to 740 ps of slew against 320 ps in a trial;
# the global-route stage had buffered only the 248 wires that its estimate
# flagged, and the ECO's 560 new buffers then kept the global router from
# converging (R17). The repeater leaves 80 um to the inverter and 200 um to
# the second stage.
set dbu        [$block getDbUnitsPerMicron]
set switch_box [[$block findInst u_switch] getBBox]
set north_edge {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] > [$switch_box yMax]} {
    lappend north_edge [$box yMin]
  }
}
set channel_y [expr {([$switch_box yMax] + [tcl::mathfunc::min {*}$north_edge]) / 2.0 / $dbu}]
set repeater  BUFx16f_ASAP7_75t_$base_suffix
set repeated  0
foreach pin [get_pins -of_objects [get_cells pt_out*] -filter "lib_pin_name == D"] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {$net ni $stage_nets} continue
  regexp {\[(\d+)} [$net getName] -> bit
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $repeater -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] $channel_y] \
    -buffer_name pt_repeater_$bit -net_name pt_repeated_$bit
  incr repeated
}
puts "pass-through repeaters: $repeated of [llength $stage_nets] wires, at y $channel_y um"
if {$repeated != [llength $stage_nets]} {
  error "[llength $stage_nets] first-stage wires, $repeated repeated"
}

# A second repeater in the south channel, between the switch and the south
# banks, halves the 200 um that the first one drives. With the first alone,
# 37 second-stage inputs still saw 321 to 435 ps of slew on the extracted
# wires in a trial (R17).
set south_edge {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] < [$switch_box yMin]} {
    lappend south_edge [$box yMax]
  }
}
set south_y   [expr {([$switch_box yMin] + [tcl::mathfunc::max {*}$south_edge]) / 2.0 / $dbu}]
set repeater  BUFx6f_ASAP7_75t_$base_suffix
set repeated  0
foreach pin [get_pins -of_objects [get_cells pt_out*] -filter "lib_pin_name == D"] {
  set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
  if {![regexp {^pt_repeated_(\d+)$} [$net getName] -> bit]} continue
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $repeater -load_pins $pin \
    -location [list [expr {double($x) / $dbu}] $south_y] \
    -buffer_name pt_repeater_south_$bit -net_name pt_repeated_south_$bit
  incr repeated
}
puts "pass-through repeaters, south: $repeated of [llength $stage_nets] wires, at y $south_y um"
if {$repeated != [llength $stage_nets]} {
  error "[llength $stage_nets] first-stage wires, $repeated repeated in the south channel"
}

# The scan controls are constants in the functional mode, so their nets get
# no slew repair there; the AXI clock gate's scan_mode input saw 915 to
# 1,037 ps in a trial. They are repaired here with both free.
unset_case_analysis [get_ports {scan_en scan_mode}]
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports {scan_en scan_mode}]
detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $build/reports/clock_skew.txt
report_clock_latency > $build/reports/clock_latency.txt
set report_stage cts
source flow/lib/reports.tcl
write_db $build/4_cts.odb
