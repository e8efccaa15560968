# ----------------------------------------------------------------------------
# hold.tcl  Hold repair that keeps the slow corner's setup
# ----------------------------------------------------------------------------

# Hold is repaired with scan_en free, so that the shift paths get their
# buffers too, and setup stays as the functional mode has it.
#
# A delay cell is both smaller and slower than a buffer, but its delay grows
# about five times from the fast corner to the slow one (HB4xp67: 40 against
# 140 to 230 ps), against about two and a half times for a buffer. Hold
# repair weighed a delay cell's cost to setup by less than that: the switch's
# agent grant registers went from +9.9 to -50 ps, and the top's pass-through
# inputs to -76 ps, behind delay cells. Delay cells therefore go only where
# setup has 200 ps to spare (the scan links, most of them), and buffers do
# the rest with 60 ps to spare; the delay cells fall under the fractional
# drive ban, which is lifted for the first pass alone.
proc repair_hold {hold_margin} {
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 200 -max_buffer_percent 40
  set_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 60 -max_buffer_percent 40
  set_case_analysis 0 [get_ports scan_en]

  # A setup path that now runs through a hold cell, put there for another of
  # the driver's loads, goes back ahead of it (hold_split.tcl), and hold is
  # repaired once more where setup allows.
  if {[sta::worst_slack_cmd max] < 0} {
    source flow/lib/hold_split.tcl
    if {[split_hold_loads]} {
      unset_case_analysis [get_ports scan_en]
      repair_timing -hold -hold_margin $hold_margin -setup_margin 60 -max_buffer_percent 40
      set_case_analysis 0 [get_ports scan_en]
    }
  }
}
