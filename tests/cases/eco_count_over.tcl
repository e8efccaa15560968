# ----------------------------------------------------------------------------
# eco_count_over.tcl  Final bank changed past the ECO limits
# ----------------------------------------------------------------------------

# A deliberately bad input for scripts/eco_count: 151 cells added, 301
# moved by one site and one new flop on a clock net of its own, outside
# every scan chain. The count must reject all three.

read_db $::env(CASE_DB)
set db    [ord::get_db]
set block [ord::get_db_block]
set site  [[lindex [$block getRows] 0] getSite]

# Cells added
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
for {set i 0} {$i < 151} {incr i} {
  odb::dbInst_create $block $buffer extra_buffer_$i
}

# Cells moved
set moved 0
foreach inst [$block getInsts] {
  if {$moved == 301} break
  if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] ||
      [string match FILLER* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + [$site getWidth]}] $y
  incr moved
}

# Flop off the clock tree and the chains
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] extra_flop]
[$flop findITerm CLK] connect [odb::dbNet_create $block extra_clock]

write_db $::env(CASE_OUT)
