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
# A level that names an input_hold_cell gives that delay cell to every input
# port whose buffer feeds only scan-flop data pins, so that the port's hold
# comes with its own buffer. Each of the switch's inputs is budgeted from the
# mean clock arrival with a minimum of 0 and needs 40 to 50 ps of hold at the
# fast corner; hold repair gave 2,444 of its 2,669 inputs one or two cells
# more, which crowded its bank-facing edges until its second global route
# no longer converged (R15).
if {[info exists input_hold_cell]} {
  set hold_master [[ord::get_db] findMaster $input_hold_cell]
  set swapped 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set port_buffer [$iterm getInst]
      if {[[$port_buffer getMaster] getName] ne $buffer_cell} continue
      set flops_only 1
      set loads 0
      foreach load [[[$port_buffer findITerm Y] getNet] getITerms] {
        if {![$load isInputSignal]} continue
        incr loads
        if {![string match SDF* [[[$load getInst] getMaster] getName]] ||
            [[$load getMTerm] getName] ne "D"} {
          set flops_only 0
        }
      }
      if {$flops_only && $loads} {
        $port_buffer swapMaster $hold_master
        incr swapped
      }
    }
  }
  puts "place: $swapped input port buffers made $input_hold_cell"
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
