# ----------------------------------------------------------------------------
# grt.tcl  Global route and repair on routed wire estimates
# ----------------------------------------------------------------------------

# Wires that the router takes around the register files and into the pin
# channels run longer than the placement estimate, so timing is repaired
# again here. Setup is repaired in the functional mode, hold with scan_en
# free as well (flow/lib/hold.tcl, or the level's own hold.tcl). The
# repaired and legalized database is saved with the router's guides, which
# the route stage follows. On the switch, the router's incremental mode was
# still maze-routing the changed nets after legalization after 1 h 45 min,
# and a second full route was still removing overflow at its 32nd round
# after 40 minutes (the first took 14 minutes and 13 rounds).

set clock_tree_built 1
set input_db 4_cts.odb
source flow/lib/open.tcl
source flow/lib/layers.tcl

global_route -congestion_report_file $build/reports/congestion_grt.rpt -verbose

estimate_parasitics -global_routing
repair_design

# A level that names grt_slew_margin (percent) repairs slew and capacitance
# once more with that margin and with scan_en free. On the switch's routed
# wires the extracted slew ran a median 1.15 times the router's estimate on
# scan-enable pins and 1.42 times on functional pins (up to 1.75 for one in
# ten; on the one net taken apart, 279 vias gave 4.7 of its 7.9 kOhm), and its
# scan-enable nets, constant in the functional mode, went unrepaired here (488
# ps on the router's wires): after the detailed route 1,025 pins missed the
# slew limit (run R17), and the ECO's 421 buffers for them kept its detailed
# route from finishing.
if {[info exists grt_slew_margin]} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin $grt_slew_margin -cap_margin $grt_slew_margin
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -setup_margin $setup_margin
if {[file exists flow/$::env(LEVEL)/hold.tcl]} {
  source flow/$::env(LEVEL)/hold.tcl
  repair_top_hold $hold_margin
} else {
  source flow/lib/hold.tcl
  repair_hold $hold_margin
}

# Figures on the first route's wires, before the new cells are legalized.
set report_stage repair
source flow/lib/reports.tcl

detailed_placement
check_placement
global_connect
write_db $build/5_1_grt.odb
