# ----------------------------------------------------------------------------
# timing.tcl  Extracted slack of the ECO revision in one mode
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
source flow/$::env(LEVEL)/setup.tcl
set build $::env(BUILD_DIR)
set mode  $::env(ECO_MODE)
set_thread_count $::env(THREADS)
source $platform_dir/liberty_suppressions.tcl

define_corners slow fast
foreach file [concat $liberty(SS) $macro_liberty] {
  read_liberty -corner slow $file
}
foreach file [concat $liberty(FF) $macro_liberty] {
  read_liberty -corner fast $file
}
read_db $build/6_final.odb
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef

# The port budgets count from the tree's mean arrival, so the SDC is read
# with the tree built and the parasitics in place.
set clock_tree_built 1
read_sdc constraints/$::env(LEVEL)_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst slack by corner
# ----------------------------------------------------------------------------

set report [open $build/reports/eco_timing_$mode.txt w]
set failed 0
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1]
    set slack [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : "none"}]
    if {$slack eq "none" || $slack < 0} {
      set failed 1
    }
    set endpoint [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : "-"}]
    set line [format "%-6s %-5s %-6s %8s ps  %s" $mode $corner $check \
                [expr {$slack eq "none" ? $slack : [format %.1f $slack]}] $endpoint]
    puts $line
    puts $report $line
  }
}
close $report
if {$failed} {
  error "negative or missing slack in $mode mode"
}
