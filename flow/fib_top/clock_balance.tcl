# Detailed routing couples the long clock wires in the channels beside the partitions,
# which neither placement nor global routing estimates. On the routed database the tree's
# cells are swapped between flavours, which keeps their footprints and wires: first each
# partition's leaf toward the partitions' mean, then every cell of the top's register tree
# whose registers' mean stands off that mean. A cell's error is the mean of its errors at
# SS and FF, as in the clock tree stage, which leaves a region whose clock is mostly cell
# delay equally early and late at the two corners. A swap that does not bring its
# registers closer is taken back. Last, the trim below holds the mean of all the top's
# registers within flat timing's reference offset at both corners.
source flow/fib_top/view_latency.tcl

set balance_tolerance 3.0
set balance_speed {R 0 L 1 SL 2}
set balance_flavors {R L SL}

proc balance_arrival {pin_name corner} {
  set at [::clock_arrival::at_vertex [lindex [[get_pins $pin_name] vertices] 0] rise]
  return [expr {[dict get $at core_clk $corner] * 1e12}]
}

# each view's register latency by master and corner, read once from its file
set balance_view_cache {}

# Arrivals are read from the last timing update, so each reading starts with one.
proc balance_partitions {{corner slow}} {
  sta::worst_slack_cmd max
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set name [$inst getName]
      set master [[$inst getMaster] getName]
      if {![dict exists $::balance_view_cache $master $corner]} {
        dict set ::balance_view_cache $master $corner [view_latency $master $corner]
      }
      dict set found $name [expr {[balance_arrival $name/core_clk $corner] + [dict get $::balance_view_cache $master $corner]}]
    }
  }
  return $found
}

proc balance_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# register latencies at a corner by register name
proc balance_registers {{corner slow}} {
  sta::worst_slack_cmd max
  set found {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
    dict set found [[sta::sta_to_db_inst [$pin instance]] getName] [expr {[dict get $corners $corner] * 1e12}]
  }
  return $found
}

# the tree cells above each register, up to the register tree's root
proc balance_cells {registers} {
  set below {}
  foreach name [dict keys $registers] {
    set inst [$::block findInst $name]
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [driver_iterm $net]
      if {$driver eq ""} {
        break
      }
      set cell [$driver getInst]
      set cell_name [$cell getName]
      if {[regexp {^clkbuf_core_(root|trunk|climb)} $cell_name]} {
        break
      }
      if {[regexp {^(clkbuf_|delaybuf_)} $cell_name] && [regexp {_ASAP7_75t_(L|R|SL)$} [[$cell getMaster] getName]]} {
        dict lappend below $cell_name $name
      }
      if {$cell_name eq "clkbuf_core_registers"} {
        break
      }
      set input [$cell findITerm [expr {[string match ICG* [[$cell getMaster] getName]] ? "CLK" : "A"}]]
      set net [$input getNet]
    }
  }
  return $below
}

proc balance_flavor {inst} {
  regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> cell flavor
  return [list $cell $flavor]
}

# one flavour step of a cell, later (direction 1) or earlier (-1); 0 when there is none
proc balance_step {inst direction} {
  lassign [balance_flavor $inst] cell flavor
  set index [expr {[dict get $::balance_speed $flavor] - $direction}]
  if {$index < 0 || $index > 2} {
    return 0
  }
  set master [[ord::get_db] findMaster ${cell}_ASAP7_75t_[lindex $::balance_flavors $index]]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc balance_report {label} {
  foreach corner {slow fast} {
    set partitions [balance_partitions $corner]
    set target [balance_mean [dict values $partitions]]
    set registers [balance_registers $corner]
    dict for {name value} $partitions {
      puts [format "balance: %s %s %s projected_ps %.1f" $label $corner $name $value]
    }
    dict for {cell names} [balance_cells $registers] {
      if {[regexp {^clkbuf_core_(tap_\w+|registers)$} $cell -> group]} {
        set values [lmap name $names {dict get $registers $name}]
        puts [format "balance: %s %s %s registers %d mean_ps %.1f min_ps %.1f max_ps %.1f" $label $corner $group \
          [llength $values] [balance_mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
      }
    }
    set values [dict values $registers]
    puts [format "balance: %s %s target_ps %.1f registers %d mean_ps %.1f skew_ps %.1f" $label $corner $target \
      [llength $values] [balance_mean $values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
  }
}

# errors at SS and FF of a cell's registers or partition against the target, in ps
proc balance_errors {kind name} {
  set errors {}
  foreach corner {slow fast} {
    set partitions [balance_partitions $corner]
    set target [balance_mean [dict values $partitions]]
    if {$kind eq "partition"} {
      lappend errors [expr {[balance_mean [lmap partition $name {dict get $partitions $partition}]] - $target}]
    } else {
      set registers [balance_registers $corner]
      lappend errors [expr {[balance_mean [lmap register $name {dict get $registers $register}]] - $target}]
    }
  }
  return $errors
}

proc balance_error {kind name} {
  return [balance_mean [balance_errors $kind $name]]
}

proc balance_cell {inst kind name} {
  set swaps 0
  for {set step 0} {$step < 2} {incr step} {
    set error [balance_error $kind $name]
    if {abs($error) <= $::balance_tolerance} {
      break
    }
    set master [$inst getMaster]
    if {![balance_step $inst [expr {$error < 0 ? 1 : -1}]]} {
      break
    }
    if {abs([balance_error $kind $name]) >= abs($error)} {
      $inst swapMaster $master
      break
    }
    incr swaps
  }
  return $swaps
}

# Flat timing reads the partitions' registers later than their views project them: by 3.0
# to 3.6 ps at SS and 1.2 to 1.8 ps at FF, the same on both tops (make flat-timing and make
# flat-timing-f1100 of the development build, against the projections in the final stage's
# log). Flat timing counts the top's port budgets from the mean of every register, the top's
# own run from the mean of the top's registers, and holds the two within 5 ps at each corner
# (reference_offset_ps). The top's registers balance toward the mean of the SS and FF errors,
# and their tree is slower at SS against FF than the partitions' trees (base top, flat timing:
# 480.3 against 303.6 ps, and 479.2 against 308.7 ps for every register), so that balance
# can leave the offset near the limit at one corner. Where the
# offset, as flat timing would read it, is beyond the tolerance at SS or FF, the trim steps
# cells of the register tree one flavour each toward the target at both corners.
set balance_view_gap_ps {slow 3.3 fast 1.5}
set balance_trim_tolerance 3.0
set balance_trim_target 2.0
set balance_trim_steps 8
set balance_trim_registers 20

# the top's register mean against the partitions' mean as flat timing reads it, at SS and FF
proc balance_offsets {} {
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk]
  set offsets {}
  foreach corner {slow fast} {
    set target [expr {[balance_mean [dict values [balance_partitions $corner]]] + [dict get $::balance_view_gap_ps $corner]}]
    set values [lmap corners [dict values $latencies] {expr {[dict get $corners $corner] * 1e12}}]
    lappend offsets [expr {[balance_mean $values] - $target}]
  }
  return $offsets
}

proc balance_worst {offsets} {
  return [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
}

proc balance_add {offsets delta} {
  return [lmap offset $offsets change $delta {expr {$offset + $change}}]
}

# Each step of each cell above at least balance_trim_registers registers is timed once (on
# the base top a smaller cell's step moved the mean by 0.15 ps or less), and steps are then
# chosen one at a time by their summed effect, since a cell's step moves only the registers
# below it: each time the step that most lowers the larger offset, until that is within the
# target or no step lowers it by 0.05 ps. On the base top every step moved SS 2 to 4 times as
# much as FF (runs/reset_ready.rst, Top clock trim), so the larger offset ends near the mean
# of the two offsets' sizes. A new reading ends the trim.
proc balance_trim {} {
  set offsets [balance_offsets]
  puts [format "balance: trim start offset_slow_ps %.1f offset_fast_ps %.1f" {*}$offsets]
  if {[balance_worst $offsets] <= $::balance_trim_tolerance} {
    puts "balance: trim end swaps 0"
    return 0
  }
  set cells {}
  dict for {name registers} [balance_cells [balance_registers]] {
    if {[llength $registers] >= $::balance_trim_registers} {
      lappend cells $name
    }
  }
  set deltas {}
  foreach name [lsort $cells] {
    set inst [$::block findInst $name]
    foreach direction {1 -1} {
      set master [$inst getMaster]
      if {![balance_step $inst $direction]} {
        continue
      }
      set trial [balance_offsets]
      $inst swapMaster $master
      dict set deltas [list $name $direction] [lmap value $trial offset $offsets {expr {$value - $offset}}]
    }
  }
  set estimate $offsets
  set chosen {}
  while {[llength $chosen] < $::balance_trim_steps && [balance_worst $estimate] > $::balance_trim_target} {
    set best {}
    set best_worst [expr {[balance_worst $estimate] - 0.05}]
    dict for {key delta} $deltas {
      if {[lindex $key 0] in $chosen} {
        continue
      }
      set worst [balance_worst [balance_add $estimate $delta]]
      if {$worst < $best_worst} {
        set best_worst $worst
        set best $key
      }
    }
    if {![llength $best]} {
      break
    }
    set estimate [balance_add $estimate [dict get $deltas $best]]
    lassign $best name direction
    lappend chosen $name
    balance_step [$::block findInst $name] $direction
    puts [format "balance: trim %s %s estimate_slow_ps %.1f estimate_fast_ps %.1f" $name \
      [[[$::block findInst $name] getMaster] getName] {*}$estimate]
  }
  set offsets [balance_offsets]
  puts [format "balance: trim end swaps %d of %d cells offset_slow_ps %.1f offset_fast_ps %.1f" \
    [llength $chosen] [llength $cells] {*}$offsets]
  return [llength $chosen]
}

# each climb with the delay cells ahead of it, and the partitions below it
proc balance_sides {} {
  set sides {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set leaf [[driver_iterm [[$inst findITerm core_clk] getNet]] getInst]
      set climb [[driver_iterm [[$leaf findITerm A] getNet]] getInst]
      dict lappend sides [$climb getName] [$inst getName]
    }
  }
  set found {}
  dict for {name partitions} $sides {
    set cells [list $name]
    set cell [$::block findInst $name]
    while {1} {
      set driver [driver_iterm [[$cell findITerm A] getNet]]
      if {$driver eq "" || ![string match clkbuf_delay_* [[$driver getInst] getName]]} {
        break
      }
      set cell [$driver getInst]
      lappend cells [$cell getName]
    }
    dict set found $name [list $cells $partitions]
  }
  return $found
}

proc clock_balance {} {
  balance_report before
  set swaps 0

  # each side of the trunk first, since routing moved one climb against the other
  dict for {climb side} [balance_sides] {
    lassign $side cells partitions
    foreach cell $cells {
      incr swaps [balance_cell [$::block findInst $cell] partition $partitions]
    }
  }

  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set leaf [driver_iterm [[$inst findITerm core_clk] getNet]]
      incr swaps [balance_cell [$leaf getInst] partition [$inst getName]]
    }
  }

  # cells with the most registers first, so that the leaves take up what is left
  set below [balance_cells [balance_registers]]
  set order [lsort -integer -decreasing -index 1 [lmap cell [dict keys $below] {list $cell [llength [dict get $below $cell]]}]]
  foreach entry $order {
    set cell [lindex $entry 0]
    incr swaps [balance_cell [$::block findInst $cell] registers [dict get $below $cell]]
  }
  incr swaps [balance_trim]
  balance_report after
  puts "balance: $swaps flavour swaps on the clock tree"
}
