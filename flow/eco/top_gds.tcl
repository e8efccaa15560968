# ----------------------------------------------------------------------------
# top_gds.tcl  GDS of the top's ECO revision, with the ECO bank's GDS
# ----------------------------------------------------------------------------

# The top is frozen: its DEF is the base top's, and only the blocks' GDS
# differ. The blocks are read from the folders beside this one (eco/top.mk
# links dir_bank to the ECO bank), as the finish stage reads them.
source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set build $::env(BUILD_DIR)

set lefs [concat [list $tech_lef] $cell_lef $macro_lef [block_views lef]]
set gds  $cell_gds
foreach name $blocks {
  lappend gds [file dirname $build]/$name/final.gds
}
set lefs [lmap file $lefs {file normalize $file}]
set gds  [lmap file $gds {file normalize $file}]
foreach file [concat $lefs $gds [list $build/6_final.def]] {
  if {![file exists $file]} {
    error "top_gds: $file is missing"
  }
}
exec $::env(KLAYOUT) -zz -r flow/lib/gds.py \
  -rd design_def=[file normalize $build/6_final.def] -rd top=$top -rd tech=$klayout_tech \
  -rd lefs=[join $lefs ,] -rd gds=[join $gds ,] \
  -rd allow_empty=[join $gds_allow_empty ,] -rd out=$build/final.gds >@ stdout 2>@ stderr
exec $::env(KLAYOUT) -zz -r flow/lib/picture.py \
  -rd layout_gds=$build/final.gds -rd tech=$klayout_tech -rd out=$build/final.png >@ stdout 2>@ stderr
puts "top_gds: $build/final.gds with [join $gds { }]"
