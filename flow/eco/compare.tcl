# ----------------------------------------------------------------------------
# compare.tcl  Netlist reading and signatures by simulation
# ----------------------------------------------------------------------------

# Both netlists are simulated on the same random words at their cut points:
# register outputs by register name, macro outputs, input ports and ties.
# Each net then carries a signature of sim_width bits, and two nets of equal
# signature are taken as the same function. The words come in three bands,
# one uniform and two in which every cut point mostly takes the vector's
# common value, so that wide compares such as a tag against an address
# match often enough to be tested.
set sim_width 6144

proc random_word {} {
  set hex {}
  for {set i 0} {$i < $::sim_width / 32} {incr i} {
    append hex [format %08x [expr {int(rand() * 4294967296.0)}]]
  }
  return [expr "0x$hex"]
}

proc sim_setup {} {
  expr {srand(20261223)}
  set third [expr {$::sim_width / 3}]
  set ::sim_mask   [expr {(1 << $::sim_width) - 1}]
  set ::band_plain [expr {(1 << $third) - 1}]
  set ::band_rare  [expr {((1 << (2 * $third)) - 1) ^ $::band_plain}]
  set ::band_often [expr {$::sim_mask ^ $::band_plain ^ $::band_rare}]
  set ::common     [random_word]
  set ::anon_scale [expr {[random_word] | 1}]
}

proc cut_word {} {
  set rare  [expr {[random_word] & [random_word] & [random_word] & [random_word]}]
  set often [expr {[random_word] & [random_word]}]
  return [expr {([random_word] & $::band_plain) |
                (($::common ^ $rare) & $::band_rare) |
                (($::common ^ $often) & $::band_often)}]
}

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------

# Liberty's function of each output pin becomes a Tcl proc on the input
# pins' words. A function that names an internal state (IQN) marks a
# register, whose outputs are cut points; so are a macro's outputs.
proc cell_kind {master} {
  if {[info exists ::cell_kinds($master)]} {
    return $::cell_kinds($master)
  }
  set outputs {}
  set inputs {}
  set object [[ord::get_db] findMaster $master]
  foreach mterm [$object getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    regsub {\[\d+\]$} [$mterm getName] {} pin
    if {[$mterm getIoType] eq "OUTPUT"} {
      lappend outputs $pin
    } else {
      lappend inputs $pin
    }
  }
  set ::cell_outputs($master) [lsort -unique $outputs]
  set kind [expr {$outputs eq {} ? "none" : "logic"}]
  if {[$object isBlock]} {
    set kind macro
  }
  set cell [lindex [get_lib_cells -quiet */$master] 0]
  if {$kind eq "logic"} {
    set functions {}
    set iter [$cell liberty_port_iterator]
    while {[$iter has_next]} {
      set port [$iter next]
      if {[$port bus_name] in $outputs} {
        lappend functions [$port bus_name] [$port function]
      }
    }
    $iter finish
    foreach {pin function} $functions {
      foreach name [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $function] {
        if {$name ni $inputs} {
          set kind register
        }
      }
    }
    if {$kind eq "logic"} {
      foreach {pin function} $functions {
        set body [string map {! ~ * & + |} $function]
        regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $body {$\1} body
        if {$body eq "1"} {
          set body {$::sim_mask}
        }
        proc ::fn_${master}_$pin $inputs "expr {$body}"
        set ::cell_inputs($master,$pin) $inputs
        set ::cell_function($master,$pin) $function
      }
    }
  }
  set ::cell_kinds($master) $kind
  return $kind
}

proc output_pin {master pin} {
  cell_kind $master
  regsub {\[\d+\]$} $pin {} base
  return [expr {$base in $::cell_outputs($master)}]
}

# ----------------------------------------------------------------------------
# Netlist from Yosys
# ----------------------------------------------------------------------------

# Names lose Verilog's escapes, as the database keeps them.
proc plain_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return $text
}

# Fills the arrays of one netlist under the prefix: instances with master
# and pins, nets with driver and loads, ports with direction.
proc read_netlist {file prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver \
           ${prefix}_loads loads ${prefix}_port port
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach {match direction range name} [regexp -all -line -inline \
      {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $text] {
    if {[regexp {\[(\d+):(\d+)\]} $range -> high low]} {
      for {set bit $low} {$bit <= $high} {incr bit} {
        set port($name\[$bit\]) $direction
      }
    } else {
      set port($name) $direction
    }
  }
  foreach {match cell name body} [regexp -all -inline \
      {\n\s+(\S+)\s+(\\\S+|\S+)\s+\(((?:[^;])*?)\);} $text] {
    if {$cell in {module wire input output assign}} continue
    set name [plain_name $name]
    set master($name) $cell
    set pins($name) {}
    foreach {all pin connection} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $body] {
      set connection [string trim $connection]
      if {[string index $connection 0] eq "\{"} {
        set items [regexp -all -inline {\\\S+ |[^\s,{}]+} [string range $connection 1 end-1]]
        set bit [llength $items]
        foreach item $items {
          incr bit -1
          lappend pins($name) "$pin\[$bit\]" [net_name $item]
        }
      } elseif {$connection ne ""} {
        lappend pins($name) $pin [net_name $connection]
      }
    }
  }
  foreach {match left right} [regexp -all -line -inline {^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;} $text] {
    set master(assign:$left) ASSIGN
    set pins(assign:$left) [list A [net_name $right] Y [net_name $left]]
  }
  foreach name [array names master] {
    set assign [expr {$master($name) eq "ASSIGN"}]
    foreach {pin net} $pins($name) {
      if {$assign ? $pin eq "Y" : [output_pin $master($name) $pin]} {
        set driver($net) [list $name $pin]
      } else {
        lappend loads($net) [list $name $pin]
      }
    }
  }
}

proc net_name {text} {
  set text [plain_name $text]
  if {[regexp {^1'[bh]([01])$} $text -> value]} {
    return const:$value
  }
  return $text
}

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

# The register key is its name without the suffix that Yosys adds by flop
# type, which a change of enable or reset may alter.
proc register_key {name} {
  regsub {\$.*$} $name {} key
  return $key
}

# Word of a net in one netlist; cut points take their key's word.
proc net_word {prefix net} {
  upvar #0 ${prefix}_word word ${prefix}_driver driver ${prefix}_master master \
           ${prefix}_pins pins ${prefix}_port port ${prefix}_cut cut
  if {[info exists word($net)]} {
    return $word($net)
  }
  if {[regexp {^const:([01])$} $net -> value]} {
    return [expr {$value ? $::sim_mask : 0}]
  }
  if {[info exists cut($net)]} {
    set word($net) [key_word $cut($net)]
    return $word($net)
  }
  if {![info exists driver($net)]} {
    set word($net) [key_word port:$net]
    return $word($net)
  }
  lassign $driver($net) inst pin
  set cell $master($inst)
  if {$cell eq "ASSIGN"} {
    set word($net) [net_word $prefix [dict get $pins($inst) A]]
    return $word($net)
  }
  set arguments {}
  foreach input $::cell_inputs($cell,$pin) {
    if {[dict exists $pins($inst) $input]} {
      lappend arguments [net_word $prefix [dict get $pins($inst) $input]]
    } else {
      lappend arguments 0
    }
  }
  set word($net) [::fn_${cell}_$pin {*}$arguments]
  return $word($net)
}

proc key_word {key} {
  if {![info exists ::key_words($key)]} {
    set ::key_words($key) [cut_word]
  }
  return $::key_words($key)
}

proc signature {word} {
  return [format %llx [expr {$word & $::sim_mask}]]
}

# Cut points of one netlist: register outputs and macro outputs.
proc find_cuts {prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_cut cut \
           ${prefix}_registers registers
  array unset cut
  set registers {}
  foreach inst [lsort [array names master]] {
    set cell $master($inst)
    if {$cell eq "ASSIGN"} continue
    set kind [cell_kind $cell]
    if {$kind eq "register"} {
      lappend registers $inst
      foreach {pin net} $pins($inst) {
        if {[output_pin $cell $pin]} {
          set cut($net) [register_key $inst]/$pin
        }
      }
    } elseif {$kind eq "macro"} {
      foreach {pin net} $pins($inst) {
        if {[output_pin $cell $pin]} {
          set cut($net) $inst/$pin
        }
      }
    }
  }
}

# Registers that synthesis left unnamed are keyed by their input's
# signature, found again until the keys settle: copies of one register then
# share a key, and are interchangeable.
proc key_unnamed {prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_cut cut \
           ${prefix}_registers registers ${prefix}_word word
  set unnamed [lsearch -all -inline -regexp $registers {^_\d+_$}]
  foreach inst $unnamed {
    foreach {pin net} $pins($inst) {
      if {[output_pin $master($inst) $pin]} {
        set cut($net) anon:0/$pin
      }
    }
  }
  for {set round 0} {$round < 4} {incr round} {
    array unset word
    set changed 0
    foreach inst $unnamed {
      set data [signature [net_word $prefix [dict get $pins($inst) D]]]
      foreach {pin net} $pins($inst) {
        if {![output_pin $master($inst) $pin]} continue
        set key anon:$data/$pin
        if {$cut($net) ne $key} {
          set cut($net) $key
          set value [expr "0x$data"]
          set ::key_words($key) [expr {($value * $::anon_scale + $::common) & $::sim_mask}]
          set changed 1
        }
      }
    }
    if {!$changed} break
  }
  array unset word
}

# ----------------------------------------------------------------------------
# Netlist from the database
# ----------------------------------------------------------------------------

# The same arrays from the open block, with the nets and instances kept by
# their plain names; power, clock and unconnected pins are left out.
proc read_database {prefix} {
  upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_driver driver \
           ${prefix}_loads loads ${prefix}_port port ${prefix}_net net_object \
           ${prefix}_inst inst_object
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {[cell_kind $cell] eq "none"} continue
    set name [string map {\\ {}} [$inst getName]]
    set master($name) $cell
    set inst_object($name) $inst
    set pins($name) {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set net_name [string map {\\ {}} [$net getName]]
      set net_object($net_name) $net
      set pin [[$iterm getMTerm] getName]
      lappend pins($name) $pin $net_name
      if {[$iterm isOutputSignal]} {
        set driver($net_name) [list $name $pin]
      } else {
        lappend loads($net_name) [list $name $pin]
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set net_name [string map {\\ {}} [$net getName]]
    set net_object($net_name) $net
    set port([string map {\\ {}} [$bterm getName]]) [string tolower [$bterm getIoType]]
    set ::${prefix}_port_net([string map {\\ {}} [$bterm getName]]) $net_name
  }
}
