# ----------------------------------------------------------------------------
# cts.tcl  Clock tree, macro clock pins and timing repair
# ----------------------------------------------------------------------------

set input_db 3_place.odb
source flow/lib/open.tcl
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------------

# The tree builder would give the register files a tree of their own, clocked
# well before the flops. Their clock pins leave the net for the build and join
# the nearest leaf of the register tree afterwards. Hardened partitions stay
# on the net.
set clock_net    [[$block findBTerm $clock_port] getNet]
set macro_clocks {}
foreach iterm [$clock_net getITerms] {
  if {[string match fakeregfile_* [[[$iterm getInst] getMaster] getName]]} {
    lappend macro_clocks $iterm
  }
}
foreach iterm $macro_clocks {
  $iterm disconnect
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform's clock wire estimate is twice the M5 resistance the tree uses.
set_wire_rc -clock -layer $clock_wire_layer
if {![info exists tree_options]} {
  set tree_options {}
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -sink_clustering_enable -repair_clock_nets {*}$tree_options

# Each register file gets a strong buffer of its own at its clock pins, fed
# from the net that feeds the nearest leaf buffer, so that it sits at the
# depth of the flops. Its two clock pins load 50 fF, which would slow a
# shared leaf, and a long leaf wire would clock it late. A feed one level
# higher clocked it earlier, but the long wires on the upper nets spread the
# flops' arrivals and took sixteen times the hold buffers.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} continue
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
      lappend leaves [list {*}[$inst getLocation] [[$inst findITerm A] getNet]]
      break
    }
  }
}
set macro_buffer [[ord::get_db] findMaster [lindex $clock_buffers end]]
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  if {![info exists macro_net($macro)]} {
    lassign [$iterm getAvgXY] found x y
    set best {}
    foreach leaf $leaves {
      lassign $leaf leaf_x leaf_y feed
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $feed]
      }
    }
    set name   clkbuf_[string map {. _} [$macro getName]]
    set buffer [odb::dbInst_create $block $macro_buffer $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [lindex $best 1]
    set macro_net($macro) [odb::dbNet_create $block clknet_[string map {. _} [$macro getName]]]
    $macro_net($macro) setSigType CLOCK
    [$buffer findITerm Y] connect $macro_net($macro)
  }
  $iterm connect $macro_net($macro)
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair on the built tree
# ----------------------------------------------------------------------------

# A level that names gate_balance_tolerance (ps, in its Clock tree section)
# brings each clock gate's branch to the ungated registers' mean arrival
# (flow/lib/gate_balance.tcl).
if {[info exists gate_balance_tolerance]} {
  estimate_parasitics -placement
  set_propagated_clock [all_clocks]
  source flow/lib/gate_balance.tcl
}

# Port budgets now count from the tree's mean arrival, so the SDC is read
# again, once the wires are estimated.
set clock_tree_built 1
estimate_parasitics -placement
read_sdc constraints/$::env(LEVEL)_func.sdc
set_propagated_clock [all_clocks]

# Setup is repaired in the functional mode, where scan_en is held low: with
# it free, the enable's paths to every flop at the functional clock (timed at
# 100 MHz in the shift mode) took the repair's effort, 17,100 endpoints at
# -394 ps on the switch, and the functional paths stayed at -125 ps.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# Hold with the slow corner's setup kept (hold.tcl), or the level's own
# repair where it has one, as at the global-route stage. The switch's clock
# gates spread its flops' arrivals, so its port registers take more hold
# buffers than the default cap of a fifth of the cells allows, and its own
# repair lets delay cells in wherever setup keeps 100 ps: with the generic
# repair here, its input registers got about 1,000 buffers of 11 ps each
# ahead of their delay cells (R29).
if {[file exists flow/$::env(LEVEL)/hold.tcl]} {
  source flow/$::env(LEVEL)/hold.tcl
  repair_top_hold $hold_margin
} else {
  source flow/lib/hold.tcl
  repair_hold $hold_margin
}
detailed_placement
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_skew > $build/reports/clock_skew.txt
report_clock_latency > $build/reports/clock_latency.txt
set report_stage cts
source flow/lib/reports.tcl
write_db $build/4_cts.odb
