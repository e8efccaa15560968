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
# and no hold margin: in trials that was axi_clken_q alone, the AXI clock
# gate's enable register, 57 to 68 ps short of hold at the slow corner itself
# with 73 ps of setup, behind an input whose budget is 900 ps; with 20 ps to
# spare the repair left it as it was.
proc repair_top_hold {hold_margin} {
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
}
