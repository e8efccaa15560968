# ----------------------------------------------------------------------------
# setup.tcl  Switch partition settings by stage
# ----------------------------------------------------------------------------

set top              dir_switch
set clock_port       core_clk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

set synth_blackboxes {}
set clock_period     1111

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The row spans both banks and the gap between them, as the bank's pin view
# gives them; synthesis runs before the view exists. About 3,000 crossbar
# and ingress wires cross the row's middle on M2, M4 and M6, and global
# routing overflowed there at 50, 40 and 35 %, so the row starts at 30 %.
source flow/dir_top/outline.tcl
set bank_lef         [file dirname $::env(BUILD_DIR)]/dir_bank/dir_bank_pins.lef
set core_utilization 30.0
set core_margin      1.08
if {[file exists $bank_lef]} {
  set bank_width     [lindex [abstract_size $bank_lef] 0]
  set core_width     [expr {$bank_width + [bank_pitch $bank_width] - 2 * $core_margin}]
}

set macro_halo       1.0

# Bank-facing pins copy the bank's pin view; the rest fill the edges by group.
set end_layers       {M4 M6}
set face_layers      {M3 M5}
set pin_corner       2.0

set min_layer        M1
set max_layer        M6
set supply_layer     M6
set straps {
  M5 0.120 0.072 5.4 0.300
  M6 0.288 0.096 5.4 0.513
}

set tap_distance     25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The crossbar at the row's middle overflowed the global router by 278 at a
# density of 0.60, so the placer spreads it and weighs routing.
set place_density    0.45
set place_options    {-routability_driven}
set setup_margin     10

# Inputs that feed only flop data pins take a delay cell as their port buffer
# (flow/lib/place.tcl).
set input_hold_cell  HB4xp67_ASAP7_75t_R

# Chains stitched in serpentine bands of this height (um); no flop left out.
set scan_band        10.0
set scan_exclude     {}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer M5
set hold_margin      10

# Each clock gate's branch to the ungated registers' mean arrival, within
# 10 ps or half a buffer's delay (flow/lib/gate_balance.tcl). Without it the
# branches' means lay 123 ps apart after the tree and the port registers'
# skew reached 69.8 ps at the tree stage and 81.6 ps at sign-off (R19); with
# it, in a trial on this placement, 32 ps apart, 37.5 ps skew, setup +10.8 ps
# against -30.1 ps (R20).
set gate_balance_tolerance 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers    M2-M6
set clock_layers     M4-M6

# Slew and capacitance are repaired on the global router's wires with 30% to
# spare and scan_en free (flow/lib/grt.tcl): 224 ps there, times the 1.43
# that nine in ten of the scan-enable pins that missed after the route stayed
# under (run R17), gives the 320 ps limit.
set grt_slew_margin  30

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set gds_allow_empty  {}

# The ECO routes again only the nets of the cells that it changes: with the
# nets of their neighbours as well, 586 cells gave 14,423 nets, and the
# detailed router started from 64,740 violations.
set eco_neighbours   0

# New and resized cells keep a free site either side (flow/lib/eco.tcl).
set eco_padding      1

# Threshold-voltage swaps keep their place and wires (flow/lib/eco.tcl).
set eco_swap_in_place 1

# After the ECO's route, cells on paths with less than this setup slack (ps)
# are swapped to a faster threshold in place (flow/lib/vt_swap.tcl): R33's
# ECO ended at -65.4 ps with regular-threshold cells on its worst paths. A
# round takes a cell one step (regular to low, low to super-low), and the
# next round's worst paths may run through other cells, so up to six rounds.
set eco_vt_swap_margin 10.0
set eco_vt_swap_rounds 6
