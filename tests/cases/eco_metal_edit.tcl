# Trial edit of the metal-only ECO stage: the AND2 spare of the cluster nearest the hit
# term takes two register outputs that have no held-layer wiring, and its output drives the
# cluster's INVx1 spare, whose output stays open, so the function is unchanged.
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

set and_gate {}
foreach inst [$block getInsts] {
  if {[string match spare_*_AND2x2 [$inst getName]]
      && ($and_gate eq "" || [distance [centre $inst] $hit_term] < [distance [centre $and_gate] $hit_term])} {
    set and_gate $inst
  }
}
set cluster [string range [$and_gate getName] 0 end-6]
set inverter [$block findInst ${cluster}INVx1]

# register outputs nearest the gate, without wiring on M5 or M6
set candidates {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend candidates [list [distance [centre $inst] [centre $and_gate]] [$net getName]]
}
set inputs {}
foreach candidate [lsort -integer -index 0 $candidates] {
  set name [lindex $candidate 1]
  if {![llength [lmap layer [eco_wire_layers $name] {expr {$layer in {M5 M6} ? $layer : [continue]}}]]} {
    lappend inputs $name
  }
  if {[llength $inputs] == 2} {
    break
  }
}

eco_take [$and_gate getName]
eco_take [$inverter getName]
eco_connect [$and_gate getName] A [lindex $inputs 0]
eco_connect [$and_gate getName] B [lindex $inputs 1]
eco_net eco_trial_and
eco_connect [$and_gate getName] Y eco_trial_and
eco_connect [$inverter getName] A eco_trial_and
puts "edit: [$and_gate getName] takes [join $inputs { and }], [$inverter getName] takes its output"
