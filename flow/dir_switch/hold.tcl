# ----------------------------------------------------------------------------
# hold.tcl  Hold repair of the switch on routed wires
# ----------------------------------------------------------------------------

# grt.tcl and eco.tcl call a level's own repair_top_hold where the level has
# one. On the global router's wires the clock gates' branches of the switch
# arrive up to 56 ps later at the fast corner than the placement estimate
# gave (the upper gate tree's nets run twice their length along the Steiner
# tree), so the bank-facing input registers behind them need about 60 ps of
# hold. Buffers gave 11 ps each and chains of five and six at every input
# filled the north edge, while a delay cell gives 46 ps fast and 80 ps slow
# on these short nets. Delay cells therefore go wherever setup keeps 100 ps
# after the 200 ps pass of flow/lib/hold.tcl, and buffers take what is left.
proc repair_top_hold {hold_margin} {
  unset_case_analysis [get_ports scan_en]
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 200 -max_buffer_percent 40
  repair_timing -hold -hold_margin $hold_margin -setup_margin 100 -max_buffer_percent 40
  set_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $hold_margin -setup_margin 60 -max_buffer_percent 40
  set_case_analysis 0 [get_ports scan_en]

  # As in flow/lib/hold.tcl: setup paths taken back from hold cells.
  if {[sta::worst_slack_cmd max] < 0} {
    source flow/lib/hold_split.tcl
    if {[split_hold_loads]} {
      unset_case_analysis [get_ports scan_en]
      repair_timing -hold -hold_margin $hold_margin -setup_margin 60 -max_buffer_percent 40
      set_case_analysis 0 [get_ports scan_en]
    }
  }
}
