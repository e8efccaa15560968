# ----------------------------------------------------------------------------
# blocks.tcl  Partition shapes on their top layer, for the top's router
# ----------------------------------------------------------------------------

# Each partition's own top-layer shapes (M6), which its abstract leaves out,
# become obstructions of its master, so that the detailed router keeps clear
# of them. Sourced by flow/lib/route.tcl before detailed routing.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set layer [[[ord::get_db] getTech] findLayer $block_top_layer]
foreach name $blocks {
  set master  [[ord::get_db] findMaster $name]
  set channel [open [file dirname $build]/$name/$name.$block_top_layer]
  set count   0
  foreach line [split [read $channel] \n] {
    if {[llength $line] != 4} continue
    odb::dbBox_create $master $layer {*}[lmap value $line {expr {round($value * $dbu)}}]
    incr count
  }
  close $channel
  puts "$name: $count $block_top_layer obstructions"
}
