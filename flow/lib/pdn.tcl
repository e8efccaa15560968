# ----------------------------------------------------------------------------
# pdn.tcl  Rails, straps, supply pins and macro connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains Core -pins $supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# pdngen's default via arrays between M6 and M7 stand 34 nm apart, against
# the 45 nm spacing of V6, so that pair gets a wider cut pitch, the level's
# own (v6_cut_pitch, x and y in um) where it names one.
proc cut_pitch {below layer} {
  if {$below eq "M6" && $layer eq "M7"} {
    if {[info exists ::v6_cut_pitch]} {
      return [list -cut_pitch $::v6_cut_pitch]
    }
    return {-cut_pitch {0.34 0.08}}
  }
  return {}
}

set below M2
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
  add_pdn_connect -grid core -layers [list $below $layer] {*}[cut_pitch $below $layer]
  set below $layer
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The register files carry their supplies on M4 across their width; the core
# grid's lowest straps cross them and take vias down to those pins. A level
# with hardened blocks names the layers that join their supply pins.
if {![info exists macro_supply_layers]} {
  set macro_supply_layers [list M4 [lindex $straps 0]]
}
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $masters} {
    lappend masters [$master getName]
  }
}
# The core grid keeps the placement halo from every block, unless the level
# gives some instances halos of their own, side by side (grid_halo: instance
# and {left bottom right top} in um).
if {[info exists grid_halo]} {
  set index 0
  foreach {instance halo} $grid_halo {
    define_pdn_grid -name macros_[incr index] -voltage_domains Core -macro \
      -instances $instance -halo $halo
    add_pdn_connect -grid macros_$index -layers $macro_supply_layers {*}[cut_pitch {*}$macro_supply_layers]
  }
}
if {[llength $masters]} {
  define_pdn_grid -name macros -voltage_domains Core -macro -cells $masters \
    -halo [lrepeat 4 $macro_halo]
  add_pdn_connect -grid macros -layers $macro_supply_layers {*}[cut_pitch {*}$macro_supply_layers]
}

pdngen

# Obstructions that a level's floorplan script made for the grid alone
# (pdn_obstructions) come off once it is built.
if {[info exists pdn_obstructions]} {
  foreach obstruction $pdn_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  unset pdn_obstructions
}
