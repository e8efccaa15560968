# ----------------------------------------------------------------------------
# flat_timing.tcl  Flat sta session of every level, one mode and corner
# ----------------------------------------------------------------------------

source flow/lib/platform.tcl
set top $::env(FLAT_TOP)

foreach file [concat $liberty($::env(FLAT_CORNER)) $macro_liberty] {
  read_liberty $file
}

# ----------------------------------------------------------------------------
# The top's own constraints
# ----------------------------------------------------------------------------

# Port budgets count from the register nearest the mean clock arrival
# (at_mean_arrival), and the top's sign-off takes that mean over the top's
# own registers, the partitions being macros. Read flat, the SDC took it over
# every level's registers and the register files' clock pins as well, and
# counted axi_clken's budget from u_bank0's u_handoff0 register file, 58 ps
# earlier than the top's own run did at the slow corner in shift mode (R23).
# The SDC is therefore read first on the top's netlist alone, the partitions
# as empty boxes, and written out with its reference pins resolved; the flat
# session reads that. Without the flag at_mean_arrival takes the clocks as
# ideal and counts the budgets from the clock's source (197 ps before the AXI
# registers at SS on R20's finals).
if {$::env(FLAT_STEP) eq "top"} {
  read_verilog [lindex $::env(FLAT_NETLISTS) 0]
  link_design $top
  read_spef [dict get $::env(FLAT_SPEFS) $top]
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  set_propagated_clock [all_clocks]
  if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
      lassign [split $key ,] clock pin
      puts "flat reference $clock $pin [get_property [get_pins $pin] arrival_max_rise]"
    }
  }
  write_sdc -no_timestamp $::env(FLAT_RESOLVED)
  puts "flat resolved $::env(FLAT_RESOLVED)"
  exit
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach file $::env(FLAT_NETLISTS) {
  read_verilog $file
}
link_design $top

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# A partition's parasitics are read once under each of its instances.
foreach {level file} $::env(FLAT_SPEFS) {
  if {$level eq $top} {
    read_spef $file
    continue
  }
  set instances [get_cells -quiet -filter "ref_name == $level" *]
  if {[llength $instances] == 0} {
    puts "flat error no instance of $level in $top"
    exit 1
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $file
  }
  puts "flat instances $level [llength $instances]"
}
# Drivers without parasitics count only where they have loads: the tree's
# dummy loads (clkload*) and the register files' unused read bits drive no
# net, and a driver with nothing to drive has no wire to annotate.
report_parasitic_annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded {}
set unloaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {$pin ne "" && [llength $loads] == 0} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
puts "flat unannotated [llength $loaded] loaded, $unloaded without loads [lrange $loaded 0 4]"

# ----------------------------------------------------------------------------
# Constraints and slack
# ----------------------------------------------------------------------------

read_sdc $::env(FLAT_RESOLVED)
set_propagated_clock [all_clocks]

proc worst_endpoint {delay} {
  set path [lindex [find_timing_paths -path_delay $delay -sort_by_slack] 0]
  if {$path eq ""} {
    return -
  }
  return [get_full_name [get_property $path endpoint]]
}

puts "flat unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
puts "flat setup [worst_slack -max] [total_negative_slack -max] [worst_endpoint max]"
puts "flat hold [worst_slack -min] [total_negative_slack -min] [worst_endpoint min]"

report_checks -path_delay max -group_path_count 5
report_checks -path_delay min -group_path_count 5

# ----------------------------------------------------------------------------
# Clock arrival by level
# ----------------------------------------------------------------------------

# The late arrival at each register's clock pin, grouped by the partition
# instance that holds it or the top's own; clock gates are left out. The
# spread between the groups is the skew across the levels that no single
# level's report shows.
set groups {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  set parts [split [get_full_name $pin] /]
  set group top
  if {[llength $parts] > 2} {
    set owner [get_cells -quiet [lindex $parts 0]]
    if {$owner ne "" && [get_property $owner ref_name] in $::env(FLAT_PARTITIONS)} {
      set group [lindex $parts 0]
    }
  }
  set time [get_property $pin arrival_max_rise]
  if {[string is double -strict $time] && abs($time) < 1e20} {
    dict lappend groups $group $time
  }
}
dict for {group values} $groups {
  set values [lsort -real $values]
  puts [format "flat clock %s %d %.2f %.2f %.2f" $group [llength $values] [lindex $values 0] \
    [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $values end]]
}

