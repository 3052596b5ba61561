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

# A partition's view charges its output pin with the whole wire to the first top buffer,
# and its scan outputs drive wires of up to 200 um toward the top's pins: at 20 fF a bank's
# scan_out arc is 40 ps slower and its edge 110 ps. A buffer that a partition output drives
# alone on the way to an output port goes beside the partition pin, and repair buffers the
# rest of the wire.
proc leads_to_port {inst} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return 0
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

set moved 0
foreach block_inst [$block getInsts] {
  if {![[$block_inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$block_inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
      continue
    }
    set load [lindex [$net getITerms] 0]
    if {$load eq $iterm} {
      set load [lindex [$net getITerms] 1]
    }
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ni {PLACED} || ![leads_to_port $inst]} {
      continue
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= 20 * $dbu} {
      continue
    }
    $inst setLocation [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}] \
      [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    incr moved
  }
}
puts "place: $moved partition output buffers moved beside their pins"
