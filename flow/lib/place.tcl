# ----------------------------------------------------------------------------
# place.tcl  Port buffers, repair and detailed placement
# ----------------------------------------------------------------------------

set input_db 3_1_global.odb
source flow/lib/open.tcl

# The flow times the shift paths too, so that they get their hold repair.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

buffer_ports -inputs -outputs -buffer_cell $buffer_cell

# Ports that a level names in direct_ports keep their straight wires to the
# flops under their pins: a port buffer would stand beside the flops and
# send every wire sideways and back.
if {[info exists direct_ports]} {
  set port_buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $direct_ports {
      if {![string match $pattern [$bterm getName]]} continue
      foreach iterm [[$bterm getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq $buffer_cell} {
          lappend port_buffers [[$iterm getInst] getName]
        }
      }
    }
  }
  if {[llength $port_buffers]} {
    remove_buffers {*}[lsort -unique $port_buffers]
  }
}
# A level that names an input_hold_cell gives every input port whose buffer
# feeds only scan-flop data pins that delay cell beside those pins, so that
# the port's hold comes with its own delay. Each of the switch's inputs is
# budgeted from the mean clock arrival and needs 40 to 100 ps of hold at the
# fast corner; hold repair gave 2,444 of its 2,669 inputs one or two cells
# more, which crowded its bank-facing edges until its second global route
# no longer converged (R15). The cell stands at its flops, not at the port:
# as the port buffer itself it drove the wire of 20 to 60 um to flops that
# the placer draws towards the logic they feed, its slew on that wire went
# over the 30% margin of the global-route stage's repair, which split the
# wire with a buffer and so took the wire's share of the cell's delay away
# (at the fast corner 79 ps with the wire on one input, about 40 ps
# without it), and that stage's hold repair started from 4,164 endpoints at up to
# -81.2 ps and put chains of up to six buffers of about 11 ps each on the
# inputs (R29). The port buffer drives the long wire.
if {[info exists input_hold_cell]} {
  set hold_master [[ord::get_db] findMaster $input_hold_cell]
  set block [ord::get_db_block]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set port_buffer [$iterm getInst]
      if {[[$port_buffer getMaster] getName] ne $buffer_cell} continue
      set wire [[$port_buffer findITerm Y] getNet]
      set loads {}
      set flops_only 1
      foreach load [$wire getITerms] {
        if {![$load isInputSignal]} continue
        lappend loads $load
        if {![string match SDF* [[[$load getInst] getMaster] getName]] ||
            [[$load getMTerm] getName] ne "D"} {
          set flops_only 0
        }
      }
      if {!$flops_only || ![llength $loads]} continue
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [[$load getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      set name  input_hold_$added
      set cell  [odb::dbInst_create $block $hold_master $name]
      $cell setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
      $cell setPlacementStatus PLACED
      set feed [odb::dbNet_create $block net_$name]
      [$cell findITerm A] connect $wire
      [$cell findITerm Y] connect $feed
      foreach load $loads {
        $load disconnect
        $load connect $feed
      }
      incr added
    }
  }
  puts "place: $added input delay cells $input_hold_cell beside their flops"
}
estimate_parasitics -placement
repair_design
detailed_placement

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement
global_connect

# ----------------------------------------------------------------------------
# Reports and database
# ----------------------------------------------------------------------------

set report_stage place
source flow/lib/reports.tcl
write_db $build/3_place.odb
