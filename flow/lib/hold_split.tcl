# ----------------------------------------------------------------------------
# hold_split.tcl  Setup paths taken back from hold cells that they share
# ----------------------------------------------------------------------------

# Hold repair puts its delay cell on a driver's net ahead of several loads,
# and a load on a setup path can end up behind it with the hold-critical
# ones: on the switch after its global-route repair, each of the 165
# endpoints that missed setup had one or two such cells on its path (126 ps
# each at the slow corner, the whole miss), although the repair kept setup
# margins of 200 and 60 ps. Here each load that follows a hold cell on a
# path that misses setup goes back onto the hold cell's input net, and a
# hold cell left with no load is removed. Hold is repaired again afterwards
# by the caller, where setup allows. The cells whose pins moved are kept in
# ::split_loads, and the number of cells removed in ::split_removed, for the
# caller to route their nets again.
set split_loads   {}
set split_removed 0
proc split_hold_loads {} {
  set block [ord::get_db_block]
  set moved 0
  set removed 0
  set hold_cells {}
  foreach path_end [find_timing_paths -path_delay max -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set previous {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      # Ports have no cell: a port that drives, or a load that is a port,
      # is passed over, and so is a hold cell right behind a port, which
      # would leave the port without its own buffer.
      if {$previous ne "" && [$pin is_load] && ![$previous is_top_level_port] &&
          ![$pin is_top_level_port]} {
        set driver [sta::sta_to_db_inst [$previous instance]]
        if {$driver ne "NULL" && ([string match HB* [[$driver getMaster] getName]] ||
                                  [string match hold* [$driver getName]])} {
          set input  [$driver findITerm A]
          set iterm  [sta::sta_to_db_pin $pin]
          set input_net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
          if {$input_net ne "NULL" && $iterm ne "NULL" && [llength [$input_net getBTerms]] == 0 &&
              [$iterm getNet] ne $input_net} {
            $iterm disconnect
            $iterm connect $input_net
            incr moved
            lappend ::split_loads [$iterm getInst]
            dict set hold_cells [$driver getName] $driver
          }
        }
      }
      set previous [expr {[$pin is_driver] ? $pin : ""}]
    }
  }
  dict for {name cell} $hold_cells {
    set output [[$cell findITerm Y] getNet]
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} { incr loads }
    }
    if {$loads == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output
      incr removed
      incr ::split_removed
    }
  }
  puts "split_hold_loads: $moved loads moved ahead of [dict size $hold_cells] hold cells, $removed cells removed"
  return $moved
}
