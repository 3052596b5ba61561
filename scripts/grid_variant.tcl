# SOURCE=final.odb GRID_OUT=variant.odb GRID_M7="width spacing pitch offset" GRID_M8="..."
# openroad -exit scripts/grid_variant.tcl
# The new straps take no notice of the top's signal routing on M7, which they short or
# overlap, so a variant serves IR analysis only and never routing or sign-off.
read_db $::env(SOURCE)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]

proc microns_to_dbu {value} {
  return [expr {round($value * $::dbu / $::grid) * $::grid}]
}

set rails {VDD VSS}
set settings {}
foreach layer {M7 M8} {
  if {[info exists ::env(GRID_$layer)] && $::env(GRID_$layer) ne ""} {
    dict set settings $layer [lmap value $::env(GRID_$layer) {microns_to_dbu $value}]
  }
}
if {![dict size $settings]} {
  error "grid_variant: neither GRID_M7 nor GRID_M8 is given"
}
dict for {name setting} $settings {
  lassign $setting width spacing pitch offset
  if {[llength $setting] != 4 || $width <= 0 || $spacing <= 0 || $pitch < [llength $rails] * ($width + $spacing)} {
    error "grid_variant: $name needs width, spacing, pitch and offset with a pitch of at least two straps and gaps"
  }
}

proc cut_layer {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [[$box getTechLayer] getName]
    }
  }
  error "grid_variant: via [$via getName] has no cut"
}

# via arrays of the release grid, by layers and crossing size
set templates {}
set vias {}
foreach via [$block getVias] {
  if {[regexp {^via(\d)_(\d)_(\d+)_(\d+)_\d+_\d+_(\d+)_\d+$} [$via getName] -> bottom top width height pitch]} {
    dict set vias "M$bottom M$top $width $height" $via
    dict set templates "M$bottom M$top" [list $via $pitch]
  }
}

# removed shapes: the changed layers and the via arrays on both sides of them
set removed_layers [dict keys $settings]
set connections {}
foreach {bottom top} {M6 M7 M7 M8 M8 M9} {
  if {$bottom in $removed_layers || $top in $removed_layers} {
    lappend connections $bottom $top
  }
}
set removed_cuts [lmap {bottom top} $connections {string map {M V} $bottom}]
set spans {}
set kept {}
foreach net_name $rails {
  set net [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set count 0
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[cut_layer $via] in $removed_cuts} {
        odb::dbSBox_destroy $box
        incr count
      }
      continue
    }
    set layer [[$box getTechLayer] getName]
    if {$layer in $removed_layers} {
      set key "$net_name $layer"
      set span [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[dict exists $spans $key]} {
        lassign [dict get $spans $key] x1 y1 x2 y2
        set span [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
          [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
      }
      dict set spans $key $span
      odb::dbSBox_destroy $box
      incr count
    } else {
      dict lappend kept "$net_name $layer" [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  puts "grid_variant: $net_name removed $count shapes on $removed_layers $removed_cuts"
}

# new straps, each rail within the span of the straps that it replaces
set straps {}
dict for {layer setting} $settings {
  lassign $setting width spacing pitch offset
  set vertical [expr {[[$tech findLayer $layer] getDirection] eq "VERTICAL"}]
  foreach net_name $rails {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    lassign [dict get $spans "$net_name $layer"] x1 y1 x2 y2
    set low [expr {$vertical ? $x1 : $y1}]
    set high [expr {$vertical ? $x2 : $y2}]
    set start [expr {($vertical ? [$core xMin] : [$core yMin]) + $offset + [lsearch $rails $net_name] * ($width + $spacing)}]
    while {$start < $low} {
      incr start $pitch
    }
    for {set edge $start} {$edge + $width <= $high} {incr edge $pitch} {
      set box [expr {$vertical ? [list $edge $y1 [expr {$edge + $width}] $y2] : [list $x1 $edge $x2 [expr {$edge + $width}]]}]
      odb::dbSBox_create $swire [$tech findLayer $layer] {*}$box STRIPE
      dict lappend straps "$net_name $layer" $box
    }
    puts "grid_variant: $net_name [llength [dict get $straps "$net_name $layer"]] $layer straps [expr {$width / double($dbu)}] um every [expr {$pitch / double($dbu)}] um"
  }
}
foreach key [dict keys $straps] {
  dict set kept $key [dict get $straps $key]
}

# partitions' supply pins, placed
set pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set frame [$inst getBBox]
  lassign [dict get {R0 {0 0} MX {0 1} MY {1 0} R180 {1 1}} [$inst getOrient]] flip_x flip_y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $rails} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        set x1 [expr {$flip_x ? [$frame xMax] - [$shape xMax] : [$frame xMin] + [$shape xMin]}]
        set x2 [expr {$flip_x ? [$frame xMax] - [$shape xMin] : [$frame xMin] + [$shape xMax]}]
        set y1 [expr {$flip_y ? [$frame yMax] - [$shape yMax] : [$frame yMin] + [$shape yMin]}]
        set y2 [expr {$flip_y ? [$frame yMax] - [$shape yMin] : [$frame yMin] + [$shape yMax]}]
        dict lappend pins "[$net getName] [[$shape getTechLayer] getName]" [list $x1 $y1 $x2 $y2 [$inst getName]]
      }
    }
  }
}

# via arrays at every crossing, with the release grid's cut pitch per layer pair
proc via_for {bottom top width height} {
  set key "$bottom $top $width $height"
  if {[dict exists $::vias $key]} {
    return [dict get $::vias $key]
  }
  lassign [dict get $::templates "$bottom $top"] template pitch
  set params [$template getViaParams]
  set cut [$params getXCutSize]
  set space [expr {$pitch - $cut}]
  set columns [expr {($width - $cut) / $pitch + 1}]
  set rows [expr {($height - $cut) / $pitch + 1}]
  if {$columns < 1 || $rows < 1} {
    return ""
  }
  set x_enclosure [expr {($width - $columns * $cut - ($columns - 1) * $space) / 2}]
  set y_enclosure [expr {($height - $rows * $cut - ($rows - 1) * $space) / 2}]
  $params setXCutSpacing $space
  $params setYCutSpacing $space
  $params setNumCutCols $columns
  $params setNumCutRows $rows
  foreach side {Bottom Top} {
    $params setX${side}Enclosure $x_enclosure
    $params setY${side}Enclosure $y_enclosure
  }
  set name "via[string range $bottom 1 end]_[string range $top 1 end]_${width}_${height}_${rows}_${columns}_${pitch}_$pitch"
  set via [odb::dbVia_create $::block $name]
  $via setViaParams $params
  dict set ::vias $key $via
  return $via
}

set landed {}
set joined {}
foreach net_name $rails {
  set swire [lindex [[$block findNet $net_name] getSWires] 0]
  foreach {bottom top} $connections {
    set lowers [expr {[dict exists $kept "$net_name $bottom"] ? [dict get $kept "$net_name $bottom"] : {}}]
    if {$bottom eq "M6" && [dict exists $pins "$net_name M6"]} {
      lappend lowers {*}[dict get $pins "$net_name M6"]
    }
    set count 0
    foreach lower $lowers {
      lassign $lower lx1 ly1 lx2 ly2 owner
      foreach upper [dict get $kept "$net_name $top"] {
        lassign $upper ux1 uy1 ux2 uy2
        set x1 [expr {max($lx1, $ux1)}]
        set y1 [expr {max($ly1, $uy1)}]
        set x2 [expr {min($lx2, $ux2)}]
        set y2 [expr {min($ly2, $uy2)}]
        if {$x2 <= $x1 || $y2 <= $y1} {
          continue
        }
        set via [via_for $bottom $top [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
        if {$via eq ""} {
          continue
        }
        odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
        incr count
        if {$owner ne ""} {
          dict incr landed "$net_name $owner"
        }
        dict set joined "$net_name $bottom $lower $top" 1
      }
    }
    puts "grid_variant: $net_name [string map {M V} $bottom] arrays $count"
  }
}

# every new strap reaches the layer above, and every partition lands on M7
set faults 0
foreach key [dict keys $straps] {
  lassign $key net_name layer
  set above [dict get {M7 M8 M8 M9} $layer]
  foreach box [dict get $straps $key] {
    if {![dict exists $joined "$net_name $layer $box $above"]} {
      puts "grid_variant: $net_name $layer strap at $box has no via to $above"
      incr faults
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![dict exists $settings M7]} {
    continue
  }
  foreach net_name $rails {
    set count [expr {[dict exists $landed "$net_name [$inst getName]"] ? [dict get $landed "$net_name [$inst getName]"] : 0}]
    puts "grid_variant: [$inst getName] $net_name V6 arrays on its pins $count"
    if {!$count} {
      incr faults
    }
  }
}

# the solver's own connectivity check from the M9 pins
foreach net_name $rails {
  set voltage [expr {[[$block findNet $net_name] getSigType] eq "POWER" ? 0.7 : 0.0}]
  set_pdnsim_net_voltage -net $net_name -voltage $voltage
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "grid_variant: $net_name check_power_grid: $message"
    incr faults
  }
}
if {$faults} {
  error "grid_variant: $faults faults, $::env(GRID_OUT) not written"
}

write_db $::env(GRID_OUT)
puts "grid_variant: wrote $::env(GRID_OUT)"
