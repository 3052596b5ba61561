# Spare cell clusters, seeded on a lattice over the core after global placement and
# legalized with the rest. A level asks for them with spare_clusters (the least count, which
# sets the lattice pitch) or spare_pitch. Either way every cell gets a seed within reach.
if {![info exists spare_clusters] && ![info exists spare_pitch]} {
  return
}

set spare_gates {INVx1 INVx2 BUFx2 BUFx4 NAND2x1 NOR2x1 AND2x2 OR2x2 NOR3x1 NOR4xp75 NOR5xp2
  OR3x1 OR4x1 OR5x1 AOI22x1 OAI22x1 XOR2x1 XNOR2x1}
set spare_flops {SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
# Seeds aim at 14.5 um. Cells that repair adds after this stage took the routed bank's
# farthest cell from 18.5 um here to 20.3 um with seeds at 16 um.
set spare_seed_reach 14.5
if {![info exists spare_anchors]} {
  set spare_anchors {}
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [list [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}]]
set row_height 0.27
set site_width 0.054

# cluster cells in four rows, widest first into the shortest row
set cluster_masters {}
foreach gate $spare_gates {
  lappend cluster_masters [list $gate [$db findMaster ${gate}_ASAP7_75t_R]]
}
set flop_index 0
foreach flop $spare_flops {
  lappend cluster_masters [list [lindex [split $flop _] 0]_[incr flop_index] [$db findMaster $flop]]
}
lappend cluster_masters [list TIEHIx1 [$db findMaster TIEHIx1_ASAP7_75t_R]] [list TIELOx1 [$db findMaster TIELOx1_ASAP7_75t_R]]
foreach entry $cluster_masters {
  if {[lindex $entry 1] eq "NULL"} {
    error "spares: no master for [lindex $entry 0]"
  }
}
set by_width [lsort -decreasing -real -index 2 [lmap entry $cluster_masters {
  list {*}$entry [expr {[[lindex $entry 1] getWidth] / double($dbu)}]
}]]
set row_widths {0 0 0 0}
set cluster_layout {}
foreach entry $by_width {
  set row 0
  for {set r 1} {$r < 4} {incr r} {
    if {[lindex $row_widths $r] < [lindex $row_widths $row]} {
      set row $r
    }
  }
  lappend cluster_layout [list {*}$entry $row [lindex $row_widths $row]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $entry 2] + $site_width}]
}
set cluster_width [expr {ceil([tcl::mathfunc::max {*}$row_widths] / $site_width) * $site_width}]
set cluster_height [expr {4 * $row_height}]

# keep-outs: every macro with the level's halo, and the placement blockages
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] / double($dbu) - $macro_halo_x}] [expr {[$box yMin] / double($dbu) - $macro_halo_y}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo_x}] [expr {[$box yMax] / double($dbu) + $macro_halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  lappend blocked [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc spare_fits {x y} {
  lassign $::core_box cx0 cy0 cx1 cy1
  set x0 [expr {$x - $::cluster_width / 2}]
  set y0 [expr {$y - $::cluster_height / 2}]
  set x1 [expr {$x0 + $::cluster_width}]
  set y1 [expr {$y0 + $::cluster_height}]
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    return 0
  }
  foreach box $::blocked {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 0
    }
  }
  return 1
}

# legal seed places on a 2 um grid, for moving a seed off a keep-out
set legal_places {}
lassign $core_box cx0 cy0 cx1 cy1
for {set x [expr {$cx0 + $cluster_width / 2}]} {$x <= $cx1 - $cluster_width / 2} {set x [expr {$x + 2.0}]} {
  for {set y [expr {$cy0 + $cluster_height / 2}]} {$y <= $cy1 - $cluster_height / 2} {set y [expr {$y + 2.0}]} {
    if {[spare_fits $x $y]} {
      lappend legal_places [list $x $y]
    }
  }
}
if {![llength $legal_places]} {
  error "spares: no room for a cluster"
}

proc nearest_legal {x y} {
  if {[spare_fits $x $y]} {
    return [list $x $y]
  }
  set best {}
  set best_distance inf
  foreach place $::legal_places {
    set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    if {$distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  return $best
}

# standard cells that a cluster must reach, as occupied 2 um bins
set cell_bins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {floor(([$box xMin] + [$box xMax]) / 2.0 / $dbu / 2.0) * 2.0 + 1.0}]
  set y [expr {floor(([$box yMin] + [$box yMax]) / 2.0 / $dbu / 2.0) * 2.0 + 1.0}]
  dict set cell_bins "$x $y" 1
}
set cell_bins [dict keys $cell_bins]

proc farthest_bin {seeds} {
  set worst 0.0
  foreach bin $::cell_bins {
    lassign $bin x y
    set nearest inf
    foreach seed $seeds {
      set distance [expr {abs([lindex $seed 0] - $x) + abs([lindex $seed 1] - $y)}]
      if {$distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

# anchors: the centre of each named register group's fan-in
set anchors {}
foreach pattern $spare_anchors {
  set registers [get_cells -quiet $pattern]
  if {![llength $registers]} {
    error "spares: no registers match $pattern"
  }
  set cone [get_fanin -to [get_pins -of_objects $registers -filter "direction == input"] -flat -only_cells]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach cell $cone {
    set inst [$block findInst [get_full_name $cell]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    incr count
  }
  lappend anchors [nearest_legal [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "spares: anchor %s at (%.1f, %.1f) over %d cells" $pattern {*}[lindex $anchors end] $count]
}

# lattice seeds at one pitch, moved off keep-outs, without those within half a pitch of
# another seed
proc lattice_seeds {pitch kept} {
  lassign $::core_box cx0 cy0 cx1 cy1
  set seeds {}
  for {set x [expr {$cx0 + $pitch / 2}]} {$x < $cx1} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$cy0 + $pitch / 2}]} {$y < $cy1} {set y [expr {$y + $pitch}]} {
      set place [nearest_legal $x $y]
      set crowded 0
      foreach other [concat $kept $seeds] {
        if {max(abs([lindex $other 0] - [lindex $place 0]), abs([lindex $other 1] - [lindex $place 1])) < $pitch / 2} {
          set crowded 1
          break
        }
      }
      if {!$crowded} {
        lappend seeds $place
      }
    }
  }
  return $seeds
}

# Seeds at one pitch: the anchors, the lattice seeds that reach a cell, and one more at each
# cell still out of reach, farthest first.
proc cluster_seeds {pitch} {
  set seeds $::anchors
  foreach seed [lattice_seeds $pitch $::anchors] {
    foreach bin $::cell_bins {
      if {abs([lindex $bin 0] - [lindex $seed 0]) + abs([lindex $bin 1] - [lindex $seed 1]) <= $::spare_seed_reach} {
        lappend seeds $seed
        break
      }
    }
  }
  while {1} {
    set worst 0.0
    set worst_bin {}
    foreach bin $::cell_bins {
      lassign $bin x y
      set nearest inf
      foreach seed $seeds {
        set distance [expr {abs([lindex $seed 0] - $x) + abs([lindex $seed 1] - $y)}]
        if {$distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $worst} {
        set worst $nearest
        set worst_bin $bin
      }
    }
    if {$worst <= $::spare_seed_reach} {
      return $seeds
    }
    # of the places that reach the worst cell, the one that reaches most cells still out
    set open {}
    foreach bin $::cell_bins {
      lassign $bin x y
      set reached 0
      foreach seed $seeds {
        if {abs([lindex $seed 0] - $x) + abs([lindex $seed 1] - $y) <= $::spare_seed_reach} {
          set reached 1
          break
        }
      }
      if {!$reached} {
        lappend open $bin
      }
    }
    set best {}
    set best_count 0
    foreach place $::legal_places {
      lassign $place px py
      if {abs($px - [lindex $worst_bin 0]) + abs($py - [lindex $worst_bin 1]) > $::spare_seed_reach} {
        continue
      }
      set count 0
      foreach bin $open {
        if {abs($px - [lindex $bin 0]) + abs($py - [lindex $bin 1]) <= $::spare_seed_reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $place
        set best_count $count
      }
    }
    if {![llength $best]} {
      error [format "spares: no cluster fits within %.1f um of the cell at (%.1f, %.1f)" $::spare_seed_reach {*}$worst_bin]
    }
    lappend seeds $best
  }
}

if {[info exists spare_clusters]} {
  # partitions: the pitch that gives the fewest clusters, at least the share's count
  set seeds {}
  for {set pitch 30.0} {$pitch >= 8.0} {set pitch [expr {$pitch - 0.5}]} {
    set candidate [cluster_seeds $pitch]
    if {[llength $candidate] >= $spare_clusters && (![llength $seeds] || [llength $candidate] < [llength $seeds])} {
      set seeds $candidate
      set spare_pitch $pitch
    }
  }
} else {
  set seeds [cluster_seeds $spare_pitch]
}
set seed_reach [farthest_bin $seeds]
puts [format "spares: %d clusters at a pitch of %.2f um, farthest cell %.1f um from a seed" \
  [llength $seeds] $spare_pitch $seed_reach]
if {$seed_reach > $spare_seed_reach} {
  error [format "spares: a cell lies %.1f um from the nearest seed, more than %.1f" $seed_reach $spare_seed_reach]
}

# clusters: inputs tied, about half to each tie cell, outputs open
proc row_orient {y} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      return [$row getOrient]
    }
  }
  return R0
}

set cluster 0
set spare_area 0.0
foreach seed $seeds {
  set tag [format spare_%02d $cluster]
  set x0 [expr {round(([lindex $seed 0] - $cluster_width / 2 - [lindex $core_box 0]) / $site_width) * $site_width + [lindex $core_box 0]}]
  set y0 [expr {round(([lindex $seed 1] - $cluster_height / 2 - [lindex $core_box 1]) / $row_height) * $row_height + [lindex $core_box 1]}]
  set ties {}
  foreach kind {hi lo} {
    dict set ties $kind [odb::dbNet_create $block ${tag}_$kind]
  }
  set tie_turn 0
  foreach entry $cluster_layout {
    lassign $entry name master width row offset
    set inst [odb::dbInst_create $block $master ${tag}_$name]
    set x [expr {round(($x0 + $offset) * $dbu)}]
    set y [expr {round(($y0 + $row * $row_height) * $dbu)}]
    $inst setOrient [row_orient $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    foreach {pin supply} {VDD VDD VSS VSS} {
      [$inst findITerm $pin] connect [$block findNet $supply]
    }
    if {$name eq "TIEHIx1"} {
      [$inst findITerm H] connect [dict get $ties hi]
    } elseif {$name eq "TIELOx1"} {
      [$inst findITerm L] connect [dict get $ties lo]
    } else {
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        $iterm connect [dict get $ties [expr {[incr tie_turn] % 2 ? "lo" : "hi"}]]
      }
    }
    # the tree builder stops on a dont_touch flop
    if {![string match SDFH* $name]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {kind net} $ties {
    $net setDoNotTouch 1
  }
  incr cluster
}
puts [format "spares: %d cells, %.1f um2" [expr {$cluster * [llength $cluster_layout]}] $spare_area]
