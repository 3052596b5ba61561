# Trial edit of the metal-only ECO stage that moves a load: the BUFx2 spare of the cluster
# nearest the hit term is put ahead of one load of a register output without held-layer
# wiring, so the old wire is cut back from that load and the function is unchanged.
set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

set sum_x 0
set sum_y 0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_hit_select.resp_* [$inst getName]]} {
    lassign [centre $inst] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
}
set hit_term [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

set buffer {}
foreach inst [$block getInsts] {
  if {[string match spare_*_BUFx2 [$inst getName]]
      && ($buffer eq "" || [distance [centre $inst] $hit_term] < [distance [centre $buffer] $hit_term])} {
    set buffer $inst
  }
}

# the nearest register output with two or more loads and no wiring on M5 or M6
set candidates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] >= 3} {
    lappend candidates [list [distance [centre $inst] [centre $buffer]] $net]
  }
}
foreach candidate [lsort -integer -index 0 $candidates] {
  set net [lindex $candidate 1]
  if {![llength [lmap layer [eco_wire_layers [$net getName]] {expr {$layer in {M5 M6} ? $layer : [continue]}}]]} {
    break
  }
}
set load {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal] && ($load eq "" ||
      [distance [centre [$iterm getInst]] [centre $buffer]] < [distance [centre [$load getInst]] [centre $buffer]])} {
    set load $iterm
  }
}
set load_inst [[$load getInst] getName]
set load_pin [[$load getMTerm] getName]

eco_take [$buffer getName]
eco_connect [$buffer getName] A [$net getName]
eco_net eco_trial_buffered
eco_connect [$buffer getName] Y eco_trial_buffered
eco_connect $load_inst $load_pin eco_trial_buffered
puts "edit: [$buffer getName] drives $load_inst/$load_pin, which leaves [$net getName]"
