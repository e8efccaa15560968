# ----------------------------------------------------------------------------
# reread_sdc.tcl  Constraints read again on extracted parasitics
# ----------------------------------------------------------------------------

# The ports' budgets count from the register whose clock arrival lies
# nearest the mean when the SDC is read (at_mean_arrival), and open.tcl reads
# it on the placement estimate. Sign-off chooses that register on the routed
# wires, so a session that reads extracted parasitics reads the SDC again
# after them. On R35's switch the register chosen on the estimate put
# wb_link_up at +10.7 ps at SS; the one chosen on the extracted wires, as
# sign-off chose it, gives +1.2 ps (sign-off: +1.0 ps).
proc read_constraints_again {} {
  read_sdc constraints/$::env(LEVEL)_func.sdc
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
