# Global placement leaves the buffer of a port anywhere along the wire from the fixed pin
# to its far load, since any place on that line costs the same length. The scan ports' own
# buffers stood 110 um from their pins at the trial, so the pin's outside driver or the
# buffer drove the whole wire. Each port buffer more than 20 um from its pin goes beside it,
# and repair and routing then buffer the rest of the wire.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} {
    continue
  }
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ni {PLACED}} {
    continue
  }
  set pin [$bterm getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= 20 * $dbu} {
    continue
  }
  set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "place: $moved port buffers moved beside their pins"
