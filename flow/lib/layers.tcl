# ----------------------------------------------------------------------------
# layers.tcl  Routing layers and global-route capacity of a level
# ----------------------------------------------------------------------------

# Sourced by the global-route and detailed-route stages, which each route
# globally in a session of their own.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25

# Over a hardened partition (the top), the partition's abstract leaves out
# its top layer, so the layer above stays open over it, and the top layer's
# tracks are closed to this level's wires instead.
if {[info exists block_top_layer]} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment \
      [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}] \
      -layer $block_top_layer -adjustment 1.0
  }
}
