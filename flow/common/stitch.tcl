source flow/common/flow.tcl
source flow/common/backend.tcl
source flow/common/scan_chains.tcl
open_stage stitch

set chain_clocks [level_chains $design_name]

set block [ord::get_db_block]
set db [ord::get_db]
set scan_buffer [$db findMaster BUFx2_ASAP7_75t_L]

proc center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains run along the long side of the core. The flops of a clock are cut into one band
# a chain across the short side, and each band into an outward and a return half, so that
# a chain leaves its pins and comes back to them. Flops are ordered by the centre of their
# clock tree leaf, so that neighbours in a chain share a leaf and shift paths see no skew.
set core [$block getCoreArea]
set along [expr {[$core dx] >= [$core dy] ? 0 : 1}]
set across [expr {1 - $along}]
set column 8000

set leaves {}
foreach flop [scan_flops] {
  set leaf [[driver_iterm [[$flop findITerm CLK] getNet]] getInst]
  dict lappend leaves [$leaf getName] [list $flop {*}[center $flop]]
}
set flops_by_clock {}
dict for {leaf flops} $leaves {
  set x [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / [llength $flops]}]
  set y [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 2}]] / [llength $flops]}]
  foreach flop [lsort -integer -index [expr {$along + 1}] $flops] {
    dict lappend flops_by_clock [clock_domain [lindex $flop 0]] [list [lindex $flop 0] $x $y]
  }
}
dict for {clock flops} $flops_by_clock {
  if {$clock ni [dict values $chain_clocks]} {
    error "scan: [llength $flops] flops on $clock, which has no chain"
  }
}

proc serpentine {flops along across start_high} {
  set columns {}
  foreach flop $flops {
    dict lappend columns [expr {[lindex $flop [expr {$along + 1}]] / $::column}] $flop
  }
  set keys [lsort -integer [dict keys $columns]]
  if {$start_high} {
    set keys [lreverse $keys]
  }
  set order {}
  set upward 1
  foreach key $keys {
    set sorted [lsort -integer -index [expr {$across + 1}] [dict get $columns $key]]
    if {!$upward} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set upward [expr {!$upward}]
  }
  return $order
}

set orders {}
foreach clock [lsort -unique [dict values $chain_clocks]] {
  set indices {}
  dict for {index chain_clock} $chain_clocks {
    if {$chain_clock eq $clock} {
      lappend indices $index
    }
  }
  set ranked [lmap index $indices {list $index [lindex [pin_center [$block findBTerm scan_in\[$index\]]] $across]}]
  set indices [lmap pair [lsort -integer -index 1 $ranked] {lindex $pair 0}]
  set flops [lsort -integer -index [expr {$across + 1}] [dict get $flops_by_clock $clock]]
  set count [llength $flops]
  set chains [llength $indices]
  set number 0
  foreach index $indices {
    set band [lrange $flops [expr {$number * $count / $chains}] [expr {($number + 1) * $count / $chains - 1}]]
    incr number
    set pin [pin_center [$block findBTerm scan_in\[$index\]]]
    set middle [expr {$along ? ([$core yMin] + [$core yMax]) / 2 : ([$core xMin] + [$core xMax]) / 2}]
    set start_high [expr {[lindex $pin $along] > $middle}]

    # the half of the band nearer the pin goes out, the other comes back
    set half [expr {[llength $band] / 2}]
    set outward [lrange $band 0 [expr {$half - 1}]]
    set inward [lrange $band $half end]
    set near_low [expr {abs([lindex $band 0 [expr {$across + 1}]] - [lindex $pin $across])}]
    set near_high [expr {abs([lindex $band end [expr {$across + 1}]] - [lindex $pin $across])}]
    if {$near_low > $near_high} {
      lassign [list $inward $outward] outward inward
    }
    set order [concat [serpentine $outward $along $across $start_high] [serpentine $inward $along $across [expr {!$start_high}]]]
    dict set orders $index [lmap flop $order {lindex $flop 0}]
  }
}

# the second stage of a synchronizer follows its first, so no chain ends on a first stage
dict for {index order} $orders {
  set names [lmap flop $order {$flop getName}]
  foreach flop $order {
    set name [$flop getName]
    if {![regexp {^(.*)\.stage1((\[[0-9]+\])?\$.*)$} $name -> prefix suffix]} {
      continue
    }
    set partner "$prefix.stage2$suffix"
    set at [lsearch -exact $names $partner]
    if {$at < 0} {
      # synthesis names the last stage after the output it drives
      set partner "$prefix.q$suffix"
      set at [lsearch -exact $names $partner]
    }
    if {$at < 0} {
      error "scan: $name has no second stage $partner in chain $index"
    }
    set names [lreplace $names $at $at]
    set names [linsert $names [expr {[lsearch -exact $names $name] + 1}] $partner]
  }
  dict set orders $index [lmap name $names {$block findInst $name}]
}

proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$flop getName]_scan]
    $iterm connect $net
  }
  return $net
}

# Until now each scan input shifted from its own flop's output (flow/common/scan.tcl), and
# placement's repair may have put a buffer in front of that scan input. Stitching moves the
# scan input to the chain's previous flop and leaves such a buffer driving nothing. A level
# that sets remove_unloaded_scan_buffers removes each buffer so left, and any buffer in front
# of it that it leaves unloaded in turn. The default leaves the netlist as the release has it.
set old_scan_nets {}
if {[info exists ::remove_unloaded_scan_buffers] && $::remove_unloaded_scan_buffers} {
  dict for {index order} $orders {
    foreach flop $order {
      set net [[$flop findITerm SI] getNet]
      if {$net ne "NULL"} {
        dict set old_scan_nets [$net getName] 1
      }
    }
  }
}

# stitch
dict for {index order} $orders {
  set port [$block findBTerm scan_in\[$index\]]
  set port_net [$port getNet]
  set buffer [odb::dbInst_create $block $scan_buffer scan_in_buffer_$index]
  set net [odb::dbNet_create $block scan_in_buffered_$index]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  lassign [pin_center $port] x y
  $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$scan_buffer getWidth])}] \
    [expr {min(max($y, [$core yMin]), [$core yMax] - [$scan_buffer getHeight])}]
  $buffer setPlacementStatus PLACED
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [output_net $flop]
  }

  # scan_out is tied off in the RTL, behind its port buffer
  set out_net [[$block findBTerm scan_out\[$index\]] getNet]
  set driver [driver_iterm $out_net]
  if {$driver eq ""} {
    error "scan: scan_out\[$index\] has no driver"
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[string match BUF* $driver_master]} {
    [[$driver getInst] findITerm A] connect $net
  } elseif {[string match TIE* $driver_master]} {
    $driver disconnect
    set buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer_$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out_net
    lassign [pin_center [$block findBTerm scan_out\[$index\]]] x y
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$scan_buffer getWidth])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax] - [$scan_buffer getHeight])}]
    $buffer setPlacementStatus PLACED
  } else {
    error "scan: scan_out\[$index\] is driven by $driver_master, not a tie or a port buffer"
  }
}

proc unloaded_buffer {net} {
  if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} {
    return ""
  }
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]] || [is_spare [$inst getName]]} {
    return ""
  }
  return $inst
}
set removed_buffers 0
foreach name [dict keys $old_scan_nets] {
  # a net met earlier on another chain of buffers may be gone already
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  while {[set buffer [unloaded_buffer $net]] ne ""} {
    set input [[$buffer findITerm A] getNet]
    puts "scan: removing unloaded buffer [$buffer getName] ([[$buffer getMaster] getName]) on $name"
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed_buffers
    if {$input eq "NULL"} {
      break
    }
    set net $input
    set name [$net getName]
  }
}
if {[dict size $old_scan_nets]} {
  puts "scan: $removed_buffers unloaded buffers removed after stitching"
}

# a tie cell that served only the scan outputs is dead now
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]] && ![is_spare [$inst getName]]} {
    set net [[lindex [$inst getITerms] end] getNet]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
      puts "scan: removing unused [$inst getName]"
      odb::dbInst_destroy $inst
    }
  }
}

check_scan_chains $chain_clocks $build_dir/scan_chains

estimate_parasitics -placement
repair_design
level_script place
detailed_placement
check_placement -verbose
check_supplies

report_stage stitch
save_stage stitch
