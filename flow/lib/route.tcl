# ----------------------------------------------------------------------------
# route.tcl  Detailed route on the global-route stage's guides
# ----------------------------------------------------------------------------

# The detailed router follows the guides that the global-route stage saved
# with its repaired database (flow/lib/grt.tcl): the first route's wires,
# and the new cells' nets as the repair routed them. Guides that miss a pin
# which legalization moved afterwards are patched by the router. A second
# global route from the start, as this stage ran before, took the switch's
# critical nets round the congestion and missed setup by 401 ps where the
# stored guides gave +15 ps (R16).

set clock_tree_built 1
set input_db 5_1_grt.odb
source flow/lib/open.tcl
source flow/lib/layers.tcl

if {![grt::have_routes]} {
  error "$input_db holds no global route"
}

estimate_parasitics -global_routing
set report_stage global_route
source flow/lib/reports.tcl

# A level over hardened partitions (the top) keeps its detailed router
# clear of their top-layer shapes.
if {[file exists flow/$::env(LEVEL)/blocks.tcl]} {
  source flow/$::env(LEVEL)/blocks.tcl
}

# A level may have the router write its violations every few iterations, so
# that a run whose count stops falling can be read while it runs, and may
# end the route after a set number of iterations (route_drc_step and
# route_end_iter in its Routing section); the count left then stands in the
# stage's report.
set route_args {}
if {[info exists route_drc_step]} {
  lappend route_args -drc_report_iter_step $route_drc_step
}
if {[info exists route_end_iter]} {
  lappend route_args -droute_end_iter $route_end_iter
}
detailed_route -output_drc $build/reports/route_drc.rpt -verbose 1 {*}$route_args
write_db $build/5_route.odb
