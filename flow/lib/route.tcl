# ----------------------------------------------------------------------------
# route.tcl  Global route and detailed route of the repaired database
# ----------------------------------------------------------------------------

# The repaired database (grt.tcl) is routed globally from the start in this
# session, and then in detail. Detailed routing starts only with no global
# overflow: the router stops this stage otherwise.

set clock_tree_built 1
set input_db 5_1_grt.odb
source flow/lib/open.tcl
source flow/lib/layers.tcl

# A level may give this route more room than the first (its route_layers.tcl).
if {[file exists flow/$::env(LEVEL)/route_layers.tcl]} {
  source flow/$::env(LEVEL)/route_layers.tcl
}

global_route -congestion_report_file $build/reports/congestion_route.rpt -verbose
global_connect

estimate_parasitics -global_routing
set report_stage global_route
source flow/lib/reports.tcl

# A level over hardened partitions (the top) keeps its detailed router
# clear of their top-layer shapes.
if {[file exists flow/$::env(LEVEL)/blocks.tcl]} {
  source flow/$::env(LEVEL)/blocks.tcl
}

detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1
write_db $build/5_route.odb
