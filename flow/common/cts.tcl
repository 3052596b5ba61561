source flow/common/flow.tcl
source flow/common/backend.tcl
source flow/common/scan_chains.tcl
open_stage cts {slow fast}

set block [ord::get_db_block]
set db [ord::get_db]

# The tree builder would put the SRAMs on a macro tree of their own, away from the
# registers that drive them. Their clock pins are taken off here and hung back on the
# register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set clock_pin [$inst findITerm clk]
    dict set srams [$inst getName] [$clock_pin getNet]
    $clock_pin disconnect
  }
}

level_script cts
repair_clock_inverters
# the leaves are balanced below, so the builder's dummy loads would only add delay
set ndr_option {}
if {[info exists clock_ndr]} {
  set ndr_option [list -apply_ndr $clock_ndr]
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] {*}$ndr_option
set_propagated_clock [all_clocks]

proc clock_output {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
}

# the register clock pins that a clock cell drives, none where it drives other cells too
proc leaf_sinks {inst} {
  set sinks {}
  foreach iterm [[[clock_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return {}
    }
    lappend sinks $iterm
  }
  return $sinks
}

proc spread {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# halves a group of clock pins across its longer side until each part spans 40 um or less
proc split_sinks {iterms} {
  lassign [spread $iterms] dx dy
  if {[llength $iterms] < 2 || $dx + $dy <= 40000} {
    return [list $iterms]
  }
  set axis [expr {$dx >= $dy ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]]] [split_sinks [lrange $sorted $half end]]]
}

# A leaf whose registers spread over more than 40 um is cloned, one copy for each part, all
# fed from the leaf's own input so that the depth of the tree stays the same.
set clones 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set sinks [leaf_sinks $inst]
  if {![llength $sinks]} {
    continue
  }
  set groups [split_sinks $sinks]
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$clones]
    set net [odb::dbNet_create $block clknet_split_$clones]
    incr clones
    $net setSigType CLOCK
    [$clone findITerm A] connect [[$inst findITerm A] getNet]
    [$clone findITerm Y] connect $net
    foreach iterm $group {
      $iterm connect $net
    }
    $clone setLocation {*}[$inst getLocation]
    $clone setPlacementStatus PLACED
  }
}
puts "cts: $clones leaf buffers cloned"

# The builder leaves leaf buffers at the branch points of its H-trees, up to 70 um from
# their registers, which gives clock pins 150 ps of slew. Each leaf moves to the centre of
# the registers that it drives, and the longer wire moves up to its parent net.
set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set sinks [lmap iterm [leaf_sinks $inst] {$iterm getInst}]
  if {![llength $sinks]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [$sink getLocation] 0}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex [$sink getLocation] 1}]] / [llength $sinks]}]
  lassign [$inst getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) > 5000} {
    $inst setLocation $x $y
    incr moved
  }
}
puts "cts: $moved leaf buffers moved to their registers"

# The trunk that every register shares is built of SLVT buffers, which takes about 20 ps
# off the latency of all registers alike.
set trunk 0
foreach inst [$block getInsts] {
  if {[regexp {^(clkbuf_|delaybuf_)} [$inst getName]] && ![llength [leaf_sinks $inst]]} {
    set master [[$inst getMaster] getName]
    if {[regsub {_L$} $master _SL fast_master]} {
      $inst swapMaster [$db findMaster $fast_master]
      incr trunk
    }
  }
}
puts "cts: $trunk trunk buffers in SLVT"
detailed_placement
estimate_parasitics -placement

# targets at the slow corner, in ps
set target_latency 300.0
set latency_tolerance 5.0
set leaf_tolerance 8.0
set sram_lead_min 20.0
set sram_lead_max 90.0
set sram_lead_fast 15.0

proc clock_input {inst} {
  return [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
}

proc add_clock_buffer {master name location input_net} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_$name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  return $net
}

set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set delay_count 0
proc add_clock_delay {iterm} {
  set net [add_clock_buffer $::delay_master delay_$::delay_count [[$iterm getInst] getLocation] [$iterm getNet]]
  incr ::delay_count
  $iterm connect $net
}

# A cell that drives registers beside other clock cells gets a new leaf for its registers,
# so that the delay reaches them alone.
set split_count 0
proc add_leaf_delay {inst} {
  if {[llength [leaf_sinks $inst]]} {
    add_clock_delay [clock_input $inst]
    return
  }
  set output_net [[clock_output $inst] getNet]
  set registers [lmap iterm [$output_net getITerms] {
    expr {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]] ? $iterm : [continue]}
  }]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    set master $::delay_master
  }
  set net [add_clock_buffer $master leaf_$::split_count [$inst getLocation] $output_net]
  incr ::split_count
  foreach iterm $registers {
    $iterm connect $net
  }
}

proc pin_arrival {pin_name {corner slow}} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $at core_clk $corner]} {
    error "cts: no core_clk arrival at $pin_name"
  }
  return [expr {[dict get $at core_clk $corner] * 1e12}]
}

# register latencies, grouped by the leaf that drives them
proc leaf_latencies {{corner slow}} {
  set leaves {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      set inst [sta::sta_to_db_inst [$pin instance]]
      set driver [driver_iterm [[$inst findITerm CLK] getNet]]
      dict lappend leaves [[$driver getInst] getName] [expr {[dict get $corners $corner] * 1e12}]
    }
  }
  return $leaves
}

proc latest_leaf {leaves} {
  set latest 0.0
  dict for {leaf times} $leaves {
    set latest [expr {max($latest, [tcl::mathop::+ {*}$times] / [llength $times])}]
  }
  return $latest
}

# Each SRAM clock pin gets two buffers of its own, fed from the ungated tree net that clocks
# it 20 to 90 ps ahead of the registers (never later, because of the SRAM's 50 ps input
# hold). The registers are balanced to the latest leaf below, so the lead is taken against
# that leaf. The first buffer stands beside the tap, so that the long wire stays off the
# register tree, and the second beside the SRAM, so that its clock pin sees a sharp edge.
set tap_buffer [$db findMaster BUFx4_ASAP7_75t_L]
set sram_buffer [$db findMaster BUFx8_ASAP7_75t_L]
set registers_at [expr {[latest_leaf [leaf_latencies]] - $leaf_tolerance}]
set registers_fast [expr {[latest_leaf [leaf_latencies fast]] - $leaf_tolerance}]
set tree_nets {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set gated 0
  for {set source $inst} {$source ne ""} {} {
    set driver [driver_iterm [[clock_input $source] getNet]]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      set gated 1
      break
    }
  }
  if {!$gated} {
    lappend tree_nets [[$inst findITerm Y] getNet]
  }
}

dict for {name old_net} $srams {
  set sram [$block findInst $name]
  set box [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # the buffers add about 50 ps and the wire about 0.3 ps a micron, which does not scale
  # with the corner, so the lead aimed at is near the top of the window
  set sram_box [$sram getBBox]
  if {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2} {
    set beside [list [expr {[$sram_box xMax] + 1000}] $pin_y]
  } else {
    set beside [list [expr {[$sram_box xMin] - 1000 - [$sram_buffer getWidth]}] $pin_y]
  }
  set candidates {}
  foreach net $tree_nets {
    set driver [driver_iterm $net]
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / 1000.0}]
    set arrival [pin_arrival [[$driver getInst] getName]/Y]
    set lead [expr {$registers_at - $arrival - 50.0 - 0.3 * $distance}]
    lappend candidates [list [expr {abs($lead - 0.2 * $sram_lead_min - 0.8 * $sram_lead_max)}] $net [list $x $y]]
  }

  # a failed try takes its buffers away again, since OpenSTA loses the arcs of a pin that
  # is connected a second time
  set placed 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate score net location
    set tap_net [add_clock_buffer $tap_buffer sram_tap_$name $location $net]
    set sram_net [add_clock_buffer $sram_buffer sram_$name $beside $tap_net]
    [$sram findITerm clk] connect $sram_net
    estimate_parasitics -placement
    set lead [expr {$registers_at - [pin_arrival $name/clk]}]
    set lead_fast [expr {$registers_fast - [pin_arrival $name/clk fast]}]
    if {$lead >= $sram_lead_min && $lead <= $sram_lead_max && $lead_fast >= $sram_lead_fast} {
      puts [format "cts: %s clocked from %s, %.1f ps (fast %.1f ps) ahead of the registers" $name [$net getName] $lead $lead_fast]
      set placed 1
      break
    }
    puts [format "cts: %s from %s would be %.1f ps (fast %.1f ps) ahead" $name [$net getName] $lead $lead_fast]
    foreach added [list $sram_net $tap_net] {
      odb::dbInst_destroy [[driver_iterm $added] getInst]
      odb::dbNet_destroy $added
    }
  }
  if {!$placed} {
    error "cts: no tree net clocks $name within $sram_lead_min to $sram_lead_max ps ahead of the registers"
  }
  if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
}

# the clock gate above a clock cell, or none
proc gate_above {inst} {
  set source $inst
  while {1} {
    set driver [driver_iterm [[clock_input $source] getNet]]
    if {$driver eq ""} {
      return ""
    }
    set source [$driver getInst]
    if {[string match ICG* [[$source getMaster] getName]]} {
      return $source
    }
  }
}

# Where every leaf under a clock gate is early, the delay goes in front of the gate instead
# of in front of each leaf, so that the gate is clocked later and its enable gets the time.
# Only levels that set hoist_gate_delay do this; the others return no leaf.
proc hoist_gate_delays {leaves delayed} {
  if {![info exists ::hoist_gate_delay] || !$::hoist_gate_delay} {
    return {}
  }
  set by_gate {}
  dict for {leaf times} $leaves {
    set inst [$::block findInst $leaf]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gate [gate_above $inst]
    if {$gate ne ""} {
      dict lappend by_gate [$gate getName] $leaf
    }
  }
  set hoisted {}
  dict for {gate gate_leaves} $by_gate {
    if {[llength [lmap leaf $gate_leaves {expr {[dict exists $delayed $leaf] ? $leaf : [continue]}}]] == [llength $gate_leaves]} {
      add_clock_delay [[$::block findInst $gate] findITerm CLK]
      lappend hoisted {*}$gate_leaves
    }
  }
  return $hoisted
}

# The gated queue subtrees spread over the whole east region, and their leaves arrive up
# to 55 ps apart. Every leaf that is early against the latest one gets delay buffers at its
# input. The target stays that of the first round, because a delayed leaf can overshoot it
# by up to half a buffer delay.
set buffer_delay 18.0
set leaves [leaf_latencies]
set target [latest_leaf $leaves]
for {set round 0} {$round < 6} {incr round} {
  set delayed {}
  dict for {leaf times} $leaves {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    if {$target - $mean > max($leaf_tolerance, $buffer_delay / 2)} {
      dict set delayed $leaf $mean
    }
  }
  set hoisted [hoist_gate_delays $leaves $delayed]
  dict for {leaf mean} $delayed {
    if {$leaf ni $hoisted} {
      add_leaf_delay [$block findInst $leaf]
    }
  }
  if {![dict size $delayed]} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
  set leaves [leaf_latencies]
  set shift 0.0
  set count 0
  dict for {leaf before} $delayed {
    if {[dict exists $leaves $leaf]} {
      set times [dict get $leaves $leaf]
      set shift [expr {$shift + [tcl::mathop::+ {*}$times] / [llength $times] - $before}]
      incr count
    }
  }
  if {$count} {
    set buffer_delay [expr {$shift / $count}]
  }
  puts [format "cts: round %d, target %.1f ps, %d leaves delayed by %.1f ps on average" \
    $round $target [dict size $delayed] $buffer_delay]
}

# Then each delay buffer whose leaf is still more than 3 ps off the target is swapped one
# step along these cells, ordered from slow to fast, in steps of 2 to 3 ps.
set delay_steps {BUFx2_ASAP7_75t_R BUFx5_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx2_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL}
for {set round 0} {$round < 3} {incr round} {
  set swapped 0
  dict for {leaf times} [leaf_latencies] {
    set error [expr {[tcl::mathop::+ {*}$times] / [llength $times] - $target}]
    if {abs($error) <= 3.0} {
      continue
    }
    set delay [[driver_iterm [[clock_input [$block findInst $leaf]] getNet]] getInst]
    if {![string match clkbuf_delay_* [$delay getName]]} {
      continue
    }
    set step [expr {[lsearch -exact $delay_steps [[$delay getMaster] getName]] + ($error > 0 ? 1 : -1)}]
    if {$step < 0 || $step >= [llength $delay_steps]} {
      continue
    }
    $delay swapMaster [$db findMaster [lindex $delay_steps $step]]
    incr swapped
  }
  puts "cts: fine round $round, $swapped delay buffers swapped"
  if {!$swapped} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# delay at the root brings the mean latency to its target
for {set round 0} {$round < 8} {incr round} {
  set latencies [concat {*}[dict values [leaf_latencies]]]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "cts: mean latency %.1f ps" $mean]
  if {$mean > $target_latency - $latency_tolerance} {
    break
  }
  # the port net can drive more than one cell, so every load moves behind the delay
  set root_net [[$block findBTerm core_clk] getNet]
  set loads [$root_net getITerms]
  set pin_box [[$block findBTerm core_clk] getBBox]
  set net [add_clock_buffer $delay_master delay_$delay_count [list [$pin_box xMin] [$pin_box yMin]] $root_net]
  incr delay_count
  foreach iterm $loads {
    $iterm connect $net
  }
  set root_delay [[driver_iterm $net] getInst]
  detailed_placement
  estimate_parasitics -placement
}

# A root delay drives the wire from the clock pin to the tree, so one cell size changes the
# mean latency by up to 28 ps. Where the mean is off target, each of these cells is tried in
# the last root delay and the nearest to the target is kept.
proc mean_latency {} {
  set latencies [concat {*}[dict values [leaf_latencies]]]
  return [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
}

set root_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L
  BUFx4f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
  BUFx12f_ASAP7_75t_SL}
if {[info exists root_delay] && abs([mean_latency] - $target_latency) > $latency_tolerance} {
  set best_error [expr {abs([mean_latency] - $target_latency)}]
  set best_cell [[$root_delay getMaster] getName]
  foreach cell $root_cells {
    $root_delay swapMaster [$db findMaster $cell]
    estimate_parasitics -placement
    set mean [mean_latency]
    puts [format "cts: root delay %s, mean latency %.1f ps" $cell $mean]
    if {abs($mean - $target_latency) < $best_error} {
      set best_error [expr {abs($mean - $target_latency)}]
      set best_cell $cell
    }
  }
  $root_delay swapMaster [$db findMaster $best_cell]
  detailed_placement
  estimate_parasitics -placement
  puts [format "cts: root delay %s kept, mean latency %.1f ps" $best_cell [mean_latency]]
}

# later legalization must not move the tree under its registers
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(clkbuf_|delaybuf_|clkload)} [$inst getName]] || [string match ICG* $master]} {
    $inst setPlacementStatus FIRM
  }
}

report_clock_arrivals cts
report_corners cts
save_stage cts
