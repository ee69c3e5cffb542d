# Antenna diodes at the lane's seam inputs
# The outer lanes' seam inputs are tied at the top, on the die's margin north of
# lane 0 and south of lane 3, where the top has no rows: their tie cells stand
# far off and no diode placed at the top can reach the pin, so the top's antenna
# repair stopped on them (run fix-2). A diode inside the lane beside each seam
# input protects the lane's gates whatever wire the top draws to the pin, and the
# abstract then carries its diffusion on the pin.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} {
  error "seam diodes: sg13g2_antennanp not found"
}
set core [$block getCoreArea]
set seam_diodes 0
foreach bterm [$block getBTerms] {
  if {![string match seam_*_in_* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    error "seam diodes: [$bterm getName] has no net"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$diode_master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$diode_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$diode_master getHeight])}]
  set inst [odb::dbInst_create $block $diode_master seam_diode_[incr seam_diodes]]
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
if {$seam_diodes != 54} {
  error "seam diodes: expected 54 seam inputs, found $seam_diodes"
}
puts "seam diodes: $seam_diodes"
