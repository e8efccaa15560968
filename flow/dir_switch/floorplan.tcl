# ----------------------------------------------------------------------------
# floorplan.tcl  Switch pins facing the banks and the agent ports
# ----------------------------------------------------------------------------

set block       [ord::get_db_block]
set dbu         [$block getDbUnitsPerMicron]
set die_width   [expr {double([[$block getDieArea] dx]) / $dbu}]
set die_height  [expr {double([[$block getDieArea] dy]) / $dbu}]

# ----------------------------------------------------------------------------
# Bank pin view
# ----------------------------------------------------------------------------

# The pin view is read into a database of its own, so that the switch keeps
# no library for it.
set abstract    [odb::dbDatabase_create]
odb::read_lef $abstract $tech_lef
odb::read_lef $abstract $bank_lef
set bank        [$abstract findMaster dir_bank]
set bank_dbu    [[$abstract getTech] getDbUnitsPerMicron]
set bank_width  [expr {double([$bank getWidth]) / $bank_dbu}]
set bank_offset [dict create west 0.0 east [bank_pitch $bank_width]]

# ----------------------------------------------------------------------------
# Pins facing the banks
# ----------------------------------------------------------------------------

# Each bank pin that joins the switch gets a switch pin on the same layer, at
# its place after the copy's orientation: R0 and MY copies lie north of the
# switch, MX and R180 copies south, and MY and R180 mirror x. A mirrored copy
# puts its M3 pins 6 nm off the tracks, and the pin placer snaps those.
set facing {R0 {top 0} MY {top 1} MX {bottom 0} R180 {bottom 1}}

source flow/dir_top/pins.tcl
set ports [port_names]

foreach {instance row side orientation} $bank_places {
  regexp {(\d+)$} $instance -> index
  lassign [dict get $facing $orientation] edge mirrored
  set offset [dict get $bank_offset $side]

  foreach mterm [$bank getMTerms] {
    set name [plain [$mterm getName]]
    if {![regexp {^(req|rsp)_} $name]} continue
    set port bk${index}_$name
    if {$port ni $ports} {
      error "bank pin $name has no switch port $port"
    }

    set shape  [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer  [[$shape getTechLayer] getName]
    set width  [expr {double([$shape getDX]) / $bank_dbu}]
    set depth  [expr {double([$shape getDY]) / $bank_dbu}]
    set center [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $bank_dbu}]
    if {$mirrored} {
      set center [expr {$bank_width - $center}]
    }
    set x [expr {$offset + $center}]
    set y [expr {$edge eq "top" ? $die_height : 0.0}]

    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size [list $width [expr {2 * $depth}]] -force_to_die_boundary
  }
}

# ----------------------------------------------------------------------------
# Pins of the other groups
# ----------------------------------------------------------------------------

# Each agent's channels meet the row at its end, port 0 and 2 in the north
# half and 1 and 3 in the south half: requests in the outer quarter, where
# the ingress units stand, and grants in the inner quarter. The row is tall
# enough for all of them, so the top's channels carry no agent wire.
set middle  [expr {$die_height / 2}]
set top     [expr {$die_height - $pin_corner}]
set quarter [expr {($top - $middle) / 2}]
foreach {agent edge outer inner} [list \
    0 left  $top        $middle \
    1 left  $pin_corner $middle \
    2 right $top        $middle \
    3 right $pin_corner $middle] {
  set split [expr {$outer > $inner ? $inner + $quarter : $inner - $quarter}]
  set gnt   [concat [port_group ag${agent}_gnt_*] [port_group ag${agent}_link_up]]
  place_group [port_group ag${agent}_req_*] $edge {*}[lsort -real [list $outer $split]]
  place_group $gnt $edge {*}[lsort -real [list $split $inner]]
}

# The pass-through crosses the row's middle on M7, so the groups that run on
# M7 to the top's strips stand beside its band: write-back west of it on the
# south edge toward the top's output stage, reset, configuration and status
# east of it toward the registers, and scan west of it on the north edge.
set center  [expr {$die_width / 2}]
set clear   [expr {[pass_band_width] / 2 + 2.0}]
place_group [port_group wb_*] bottom [expr {$center - $clear - 50.0}] [expr {$center - $clear}]
# The clock pin goes first, on M5, a vertical layer of the clock's routing,
# and the rest of the group 1 um east of it: on M3 between two status pins one
# track either side, its wire's climb to M4 left two M3 spacing violations
# against them that the detailed router kept to the end (run R17).
set clock_x [expr {$center + $clear + 0.5}]
place_pin -pin_name core_clk -layer M5 -location [list $clock_x 0.0] \
  -pin_size {0.024 0.084} -force_to_die_boundary
set_io_pin_constraint \
  -pin_names [concat [lsearch -all -inline -not [port_group core_*] core_clk] \
                     [port_group cfg_*] [port_group sts_*]] \
  -region [pin_region bottom [expr {$clock_x + 1.0}] [expr {$clock_x + 26.0}]]
set_io_pin_constraint -pin_names [port_group scan_*] \
  -region [pin_region top [expr {$center - $clear - 25.0}] [expr {$center - $clear}]]

place_pins -hor_layers $end_layers -ver_layers $face_layers \
  -corner_avoidance $pin_corner -min_distance 1 -min_distance_in_tracks

# ----------------------------------------------------------------------------
# Edge bands
# ----------------------------------------------------------------------------

# Soft blockages 5 um deep along the bank-facing edges keep port registers and
# logic off the pins' band in global placement, and leave it to the port
# buffers and hold cells that legalization puts there later. Without them the
# band under the west bank's data pins reached 79% of its area in cells, and
# detailed routing left 16,303 violations there after three iterations.
set core       [$block getCoreArea]
set band_depth [expr {round(5.0 * $dbu)}]
foreach {bottom top} [list [$core yMin] [expr {[$core yMin] + $band_depth}] \
                           [expr {[$core yMax] - $band_depth}] [$core yMax]] {
  [odb::dbBlockage_create $block [$core xMin] $bottom [$core xMax] $top] setSoft
}
