# ----------------------------------------------------------------------------
# setup.tcl  Top level settings by stage
# ----------------------------------------------------------------------------

set top              dir_top
set clock_port       core_clk

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The partitions are hardened blocks, read later as abstracts and timing views.
set synth_blackboxes {dir_bank dir_switch}
set clock_period     1111

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The partitions are read as their abstracts and timing views. The die and
# their places follow from the abstracts' sizes and the rows; synthesis runs
# before the abstracts exist.
set blocks           {dir_bank dir_switch}
set core_margin      1.08
source flow/dir_top/outline.tcl
set block_root       [file dirname $::env(BUILD_DIR)]
set bank_lef         $block_root/dir_bank/dir_bank.lef
set switch_lef       $block_root/dir_switch/dir_switch.lef
if {[file exists $bank_lef] && [file exists $switch_lef]} {
  plan_die $bank_lef $switch_lef
  set core_width     [expr {$die_width - 2 * $core_margin}]
  set core_height    [expr {$die_height - 2 * $core_margin}]
}

set macro_halo       1.0

# The rows nearest a block's edge hold cells, and within the halo the core
# grid gives their rails no vias up to the straps: on R20's final top, the
# row just north of the north banks (VSS rail at y 277.56 um, 0.136 um from
# their edge) and the row just north of the switch (196.56 um, 1.016 um)
# were fed only from their ends along M1 and M2, and VSS dropped 6.88% at
# the middle of the north strip (sign-off's ir check, R21). On the sides
# without pins the grid comes to 0.05 um of a bank, and 0.9 um of the
# switch, whose pins face the banks on both edges.
set grid_halo {
  u_bank0  {1.0 1.0  1.0 0.05}
  u_bank1  {1.0 1.0  1.0 0.05}
  u_bank2  {1.0 0.05 1.0 1.0}
  u_bank3  {1.0 0.05 1.0 1.0}
  u_switch {1.0 0.9  1.0 0.9}
}

set pin_corner       2.0

set min_layer        M1
set max_layer        M7
set supply_layer     M7
set straps {
  M5 0.120 0.072 5.4  0.300
  M6 0.288 0.096 2.7  0.513
  M7 0.544 0.096 10.8 2.000
}
set macro_supply_layers {M6 M7}
# M7's pitch and offset here are nominal: the floorplan puts a pair of
# straps over the middle of each partition's supply stripes, where sign-off's
# IR analysis feeds their current in (flow/dir_top/floorplan.tcl). The V6
# arrays between M6 and M7 take cuts at V6's own pitch (0.032 um cuts, 45 nm
# apart in the kit's deck): 21 cuts under a 0.544 um strap across a 0.288 um
# stripe, in place of 6.
set v6_cut_pitch     {0.08 0.08}

set tap_distance     25

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.60

# The pass-through's pins drive and take the fixed stage flops directly,
# except the valid bit, pt_in[543], which meets the stage's reset gate (an
# AND2) first and so keeps its port buffer: without one, sign-off's
# electrical check failed on it (port_buffers, R20's final top). Every other
# input keeps its port buffer, the request header bits that the switch does
# not read (bits 50, 51 and 56 to 79) too: at the top they meet the
# switch's pins, and without buffers sign-off's electrical check failed on
# all 104 (port_buffers, R22's final top).
set direct_ports     {pt_out* {pt_in\[?\]} {pt_in\[??\]} {pt_in\[[0-4]??\]} {pt_in\[5[0-3]?\]}
                      {pt_in\[54[0-2]\]}}
set setup_margin     10

# Chains stitched in serpentine bands of this height (um); no flop left out.
set scan_band        10.0
set scan_exclude     {}

# The lower chain ports belong to the partitions; the top's own chains keep
# the core and fabric clocks apart.
set scan_first_chain 32
set scan_domains     {{core_clk axi_clk} 2 {fabric_clk} 1}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set clock_wire_layer M5
# The top is signed off flat with its own parasitics as the flow estimates
# them, so it keeps a smaller hold margin than the partitions, whose hold
# reads 4 to 6 ps worse in the flat session than alone. Its pass-through
# inputs need hold buffers bit by bit, and at 10 ps they took 4,000 and no
# longer fitted the strips (DPL-0036) in a trial run.
set hold_margin      5

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers    M2-M7
# Hold margin of the ECO's repair on the extracted wires (flow/dir_top/hold.tcl)
set eco_hold_margin  5
set clock_layers     M4-M7
set block_top_layer  M6
# On the routed partitions' views the top's detailed route stood near 1,349
# violations from its fourth iteration on (R18); its report comes every two
# iterations, and the route ends after twenty.
set route_drc_step   2
set route_end_iter   20

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

set gds_allow_empty  {fakeregfile_*}
