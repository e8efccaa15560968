# ----------------------------------------------------------------------------
# abstract.tcl  Abstract and timing view of a hardened level
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set build  $::env(BUILD_DIR)
set corner $::env(CORNER)
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, every view would get the slow
# corner's clock-to-output and hide hold at the next level.
# A level built on hardened blocks reads their views of the same corner.
foreach file [concat $liberty($corner) $macro_liberty [block_views $corner]] {
  read_liberty $file
}
read_db $build/$::env(INPUT_DB)

# The views leave out the ports' driving cells: the clock port's would count
# into every arc, and the tables take the input slew anyway.
set channel [open constraints/$::env(LEVEL)_func.sdc]
set sdc     [regsub -all -line {^set_driving_cell .*$} [read $channel] {}]
close $channel
set channel [open $build/abstract_$corner.sdc w]
puts $channel $sdc
close $channel
read_sdc $build/abstract_$corner.sdc
source $platform_dir/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics and clocks
# ----------------------------------------------------------------------------

# A routed level gives its extracted wires, an earlier one placement
# estimates; a built tree is propagated.
if {[string match 6_* $::env(INPUT_DB)]} {
  read_spef $build/6_final.spef
} else {
  estimate_parasitics -placement
}
if {![string match 3_* $::env(INPUT_DB)]} {
  set_propagated_clock [all_clocks]
}

# The view carries the insertion delay of the level's own tree, not the source.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_timing_model -library_name ${top}_$corner -cell_name $top $build/${top}_$corner.lib
if {$corner ne "SS"} {
  exit
}

# The top's abstract is for the hub, which routes over it only on the
# layers above the top's own: every layer up to the top's highest is
# covered whole.
if {[info exists blocks]} {
  write_abstract_lef -bloat_occupied_layers $build/$top.lef
  exit
}

# The abstract covers each occupied layer whole except the top layer, and
# the top layer's own shapes go to a file of their own. The global router
# closes every layer above one that is filled in a gcell, so any M6 in the
# abstract would shut M7 over the level to the next level's wires; the next
# level's detailed routing adds the shapes back as obstructions.
proc obstructions {file} {
  set channel [open $file]
  set text    [read $channel]
  close $channel
  regexp -indices {\n  OBS\n.*?\n  END\n} $text section
  return [list $text $section]
}

write_abstract_lef -bloat_occupied_layers $build/$top.whole.lef
write_abstract_lef -bloat_factor 0 $build/$top.shapes.lef
lassign [obstructions $build/$top.whole.lef] whole whole_obs
lassign [obstructions $build/$top.shapes.lef] shapes shapes_obs
set whole_text  [string range $whole {*}$whole_obs]
set shapes_text [string range $shapes {*}$shapes_obs]
set layer_block "\n    LAYER $max_layer ;\n(?:\\s+RECT\[^\n\]*\n)+"
if {![regexp -- $layer_block $whole_text covered] || ![regexp -- $layer_block $shapes_text own]} {
  error "no $max_layer obstruction in the abstracts of $top"
}

set channel [open $build/$top.lef w]
puts -nonewline $channel [string replace $whole {*}$whole_obs [string map [list $covered "\n"] $whole_text]]
close $channel

set channel [open $build/$top.$max_layer w]
foreach {match x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $own] {
  puts $channel "$x0 $y0 $x1 $y1"
}
close $channel
file delete $build/$top.whole.lef $build/$top.shapes.lef
