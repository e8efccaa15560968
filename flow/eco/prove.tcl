# ----------------------------------------------------------------------------
# prove.tcl  Proofs of equal function for the patch stage
# ----------------------------------------------------------------------------

# Equal signatures (compare.tcl) only say that two nets agree on the
# simulated words. Conditions that random words seldom meet, such as a lock
# that hits a line held by its own requester, leave nets of different
# function with one signature: R32's second patch took
# u_lookup.w_first_waiter as unchanged and reused such nets, and the
# revision's gate simulation failed in the self-deadlock test. The patch
# therefore takes a net of the database for one of the new netlist, or a
# register as unchanged, only when Yosys proves the two functions equal over
# the cut points (registers by key, macro outputs, input ports).
#
# A term names a function: {net base NAME} or {net new NAME} for a net of
# either netlist, {pool NAME} for a net of the patch's pool (a net of the
# database, or a net that the patch made for a net of the new netlist),
# {not TERM}, and {cell MASTER TERM_A TERM_B} for a two-input cell on pins
# A and B.

set prove_runs  0
set prove_pairs 0
set prove_fails 0

proc prove_port {key} {
  if {![info exists ::prove_port($key)]} {
    set ::prove_port($key) k[array size ::prove_port]
  }
  set name $::prove_port($key)
  dict set ::prove_inputs $name 1
  return $name
}

# Verilog of a Liberty function on the given pin expressions
proc prove_function {master pin arguments} {
  set function [string trim $::cell_function($master,$pin)]
  if {$function eq "1"} { return "1'b1" }
  if {$function eq "0"} { return "1'b0" }
  set text ""
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[^A-Za-z_]} $function] {
    if {[regexp {^[A-Za-z_]} $token]} {
      append text ([dict get $arguments $token])
    } else {
      append text [string map {! ~ * & + |} $token]
    }
  }
  return $text
}

# Wire of a net of one netlist in the module being written, with its cone
proc prove_net {prefix net} {
  upvar #0 ${prefix}_driver driver ${prefix}_master master ${prefix}_pins pins \
           ${prefix}_cut cut
  set memo $::prove_module,$prefix,$net
  if {[info exists ::prove_memo($memo)]} {
    return $::prove_memo($memo)
  }
  if {[regexp {^const:([01])$} $net -> value]} {
    return "1'b$value"
  }
  if {[info exists cut($net)]} {
    set ::prove_memo($memo) [prove_port $cut($net)]
    return $::prove_memo($memo)
  }
  if {![info exists driver($net)]} {
    set ::prove_memo($memo) [prove_port port:$net]
    return $::prove_memo($memo)
  }
  lassign $driver($net) inst pin
  set cell $master($inst)
  if {$cell eq "ASSIGN"} {
    set ::prove_memo($memo) [prove_net $prefix [dict get $pins($inst) A]]
    return $::prove_memo($memo)
  }
  set arguments {}
  foreach input $::cell_inputs($cell,$pin) {
    if {[dict exists $pins($inst) $input]} {
      dict set arguments $input [prove_net $prefix [dict get $pins($inst) $input]]
    } else {
      dict set arguments $input "1'b0"
    }
  }
  set wire $::prove_module\_w[incr ::prove_wires]
  lappend ::prove_lines "  wire $wire = [prove_function $cell $pin $arguments];"
  set ::prove_memo($memo) $wire
  return $wire
}

proc prove_term {term} {
  switch -- [lindex $term 0] {
    net  { return [prove_net [lindex $term 1] [lindex $term 2]] }
    pool {
      set name [lindex $term 1]
      if {[info exists ::pool_origin($name)]} {
        return [prove_net new $::pool_origin($name)]
      }
      return [prove_net base $name]
    }
    not  { return "~([prove_term [lindex $term 1]])" }
    cell {
      lassign $term kind master first second
      cell_kind $master
      return [prove_function $master Y [dict create A [prove_term $first] B [prove_term $second]]]
    }
  }
  error "prove: unknown term $term"
}

# Proves each pair {GOLD GATE} of terms equal; returns a list of 0 or 1.
# Yosys runs once for the lot; a run that does not finish or a status that
# cannot be read stops the stage.
proc prove_equal {pairs} {
  if {![llength $pairs]} {
    return {}
  }
  incr ::prove_runs
  incr ::prove_pairs [llength $pairs]
  set ::prove_inputs {}
  set text {}
  foreach side {0 1} module {gold gate} {
    set ::prove_module $module
    set ::prove_lines {}
    set ::prove_wires 0
    array unset ::prove_memo
    set outputs {}
    set index 0
    foreach pair $pairs {
      lappend outputs "  assign o_$index = [prove_term [lindex $pair $side]];"
      incr index
    }
    set body($module) [concat $::prove_lines $outputs]
  }
  set ports [dict keys $::prove_inputs]
  for {set index 0} {$index < [llength $pairs]} {incr index} {
    lappend ports o_$index
  }
  foreach module {gold gate} {
    append text "module ${module}([join $ports {, }]);\n"
    foreach name [dict keys $::prove_inputs] {
      append text "  input $name;\n"
    }
    for {set index 0} {$index < [llength $pairs]} {incr index} {
      append text "  output o_$index;\n"
    }
    append text [join $body($module) \n] "\nendmodule\n"
  }
  set file $::build/prove.v
  set status $::build/prove.txt
  set channel [open $file w]
  puts $channel $text
  close $channel
  file delete $status
  if {[catch {exec $::env(YOSYS_EXE) -q -p "read_verilog $file; equiv_make gold gate eq;\
        hierarchy -top eq; equiv_simple; tee -q -o $status equiv_status" 2>@1} output]} {
    error "prove: Yosys failed on $file: $output"
  }
  set channel [open $status]
  set report [read $channel]
  close $channel
  if {![regexp {Found (\d+) \$equiv cells} $report -> cells] || $cells != [llength $pairs]} {
    error "prove: $status does not account for the [llength $pairs] pairs of $file"
  }
  set result [lrepeat [llength $pairs] 1]
  foreach {match index} [regexp -all -inline {Unproven \$equiv [^\n]*\\o_(\d+)_gold} $report] {
    lset result $index 0
    incr ::prove_fails
  }
  set unproven [regexp -all {Unproven \$equiv} $report]
  if {$unproven != [llength [lsearch -all $result 0]]} {
    error "prove: $status lists $unproven unproven cells, of which not all were read"
  }
  return $result
}
