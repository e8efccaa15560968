# ----------------------------------------------------------------------------
# route_layers.tcl  The switch's second global route, on the repaired netlist
# ----------------------------------------------------------------------------

# The first global route (flow/lib/grt.tcl, 25% of each layer held back for
# the detailed router) ends with no overflow after 13 rounds at 50.7% of the
# derated tracks. On the repaired netlist, with its 1,330 new buffers and
# delay cells legalized into the crossbar, the same route was still removing
# overflow at round 19 after 27 minutes, and at round 32 after 40 minutes
# in R14. This route holds back 20% instead.
set_global_routing_layer_adjustment $signal_layers 0.20
