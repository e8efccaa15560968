# ----------------------------------------------------------------------------
# finish.tcl  Fill, final database, netlist and GDS
# ----------------------------------------------------------------------------

set clock_tree_built 1
set input_db 5_2_eco.odb
source flow/lib/open.tcl

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Plain fillers carry only the rails, so they go in after routing without
# meeting a wire; decaps have first-metal shapes of their own.
filler_placement [lsearch -all -inline $fill_cells FILLER*]
global_connect
check_placement

# ----------------------------------------------------------------------------
# DEF and netlist
# ----------------------------------------------------------------------------

write_def    $build/6_final.def
write_verilog -remove_cells [lsearch -all -inline $fill_cells *] $build/6_final.v

# ----------------------------------------------------------------------------
# GDS and picture
# ----------------------------------------------------------------------------

# A level built on hardened blocks takes their abstracts and their GDS.
set lefs [concat [list $tech_lef] $cell_lef $macro_lef [block_views lef]]
set gds  $cell_gds
if {[info exists blocks]} {
  foreach name $blocks {
    lappend gds [file dirname $build]/$name/final.gds
  }
}
# The reader takes a LEF or GDS path relative to the DEF's folder: each is
# given in full, or a block's LEF is not found and the block becomes an empty
# dummy macro, with its mirrored copies out of place (R20's top).
set lefs [lmap file $lefs {file normalize $file}]
set gds  [lmap file $gds {file normalize $file}]
exec $::env(KLAYOUT) -zz -r flow/lib/gds.py \
  -rd design_def=$build/6_final.def -rd top=$top -rd tech=$klayout_tech \
  -rd lefs=[join $lefs ,] -rd gds=[join $gds ,] \
  -rd allow_empty=[join $gds_allow_empty ,] -rd out=$build/final.gds >@ stdout 2>@ stderr
exec $::env(KLAYOUT) -zz -r flow/lib/picture.py \
  -rd layout_gds=$build/final.gds -rd tech=$klayout_tech -rd out=$build/final.png >@ stdout 2>@ stderr

# Extraction drops the router's patches, so every view of the layout is
# written before it, and the database under its own name only at the end, so
# that a failed step leaves the stage to run again.
write_db $build/6_final.new.odb

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# The platform has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
source flow/lib/reread_sdc.tcl
read_constraints_again
set report_stage finish
source flow/lib/reports.tcl

file rename -force $build/6_final.new.odb $build/6_final.odb
