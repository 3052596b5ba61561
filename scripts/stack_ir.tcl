# STACK_IR_DATA=stack.data STACK_IR_OUT=folder openroad -exit -no_init scripts/stack_ir.tcl
# The data file is written by scripts/stack_ir.py.
set out $::env(STACK_IR_OUT)
set partition_dbs {}
set powers {}
set sources {}
set resistances {}
set drop_vias {}
set channel [open $::env(STACK_IR_DATA)]
while {[gets $channel line] >= 0} {
  set fields [split $line " "]
  switch -- [lindex $fields 0] {
    top_odb { set top_odb [lindex $fields 1] }
    sram_lef { set sram_lef [lindex $fields 1] }
    sram_master { set sram_master [lindex $fields 1] }
    volts { set volts [lindex $fields 1] }
    partition { dict set partition_dbs [lindex $fields 1] [lindex $fields 2] }
    resistance { dict set resistances [lindex $fields 1] [lindex $fields 2] }
    drop_vias { lappend drop_vias [lindex $fields 1] }
    source { dict lappend sources [lindex $fields 1] [lrange $fields 2 4] }
    power { dict set powers [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] }
    default { error "stack_ir: unparsed data line: $line" }
  }
}
close $channel

# orientations as flips of x and y
set flips {R0 {0 0} MX {0 1} MY {1 0} R180 {1 1}}
set orients {{0 0} R0 {0 1} MX {1 0} MY {1 1} R180}

proc flip_orient {orient flip_x flip_y} {
  if {![dict exists $::flips $orient]} {
    error "stack_ir: orientation $orient is not handled"
  }
  lassign [dict get $::flips $orient] x y
  return [dict get $::orients [list [expr {$x ^ $flip_x}] [expr {$y ^ $flip_y}]]]
}

# place(frame x, frame y, frame x max, frame y max, die x, die y, flip x, flip y) maps a
# partition point into the top
proc map_point {place x y} {
  lassign $place x1 y1 x2 y2 die_x die_y flip_x flip_y
  set x [expr {$flip_x ? $x2 - ($x - $die_x) : $x1 + ($x - $die_x)}]
  set y [expr {$flip_y ? $y2 - ($y - $die_y) : $y1 + ($y - $die_y)}]
  return [list $x $y]
}

proc map_box {place box} {
  lassign [map_point $place [$box xMin] [$box yMin]] x1 y1
  lassign [map_point $place [$box xMax] [$box yMax]] x2 y2
  return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

proc cut_layer {via} {
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      return [[$box getTechLayer] getName]
    }
  }
  error "stack_ir: via [$via getName] has no cut"
}

proc via_of {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} {
    set via [$box getTechVia]
  }
  return $via
}

read_db $top_odb
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# kit resistances, per square and per cut
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  set name [$layer getName]
  if {[dict exists $resistances $name]} {
    $layer setResistance [dict get $resistances $name]
  } else {
    $layer setResistance 0.0
  }
}

if {[$db findMaster $sram_master] eq "NULL"} {
  read_lef $sram_lef
}

# left-out via layers of the top's grid, for the check's failing case
set supply_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    lappend supply_nets $net
  }
}
foreach net $supply_nets {
  set dropped 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [cut_layer [via_of $box]] in $drop_vias} {
        odb::dbSBox_destroy $box
        incr dropped
      }
    }
  }
  if {[llength $drop_vias]} {
    puts "stack_ir: [$net getName] left out $dropped vias on $drop_vias"
  }
}

# partitions, with each one's pin layer and its footprint in the top
set partitions {}
set frames {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq $sram_master} {
    continue
  }
  if {![dict exists $partition_dbs [$master getName]]} {
    error "stack_ir: no database given for [$inst getName] ([$master getName])"
  }
  set pin_layers {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  if {[dict size $pin_layers] != 1} {
    error "stack_ir: [$inst getName] has supply pins on [dict keys $pin_layers], one layer expected"
  }
  dict set partitions [$inst getName] [list $inst [dict keys $pin_layers]]
  set frame [$inst getBBox]
  dict set frames [$inst getName] [format "%s,%s,%.4f,%.4f,%.4f,%.4f,%s" [$master getName] [$inst getOrient] \
    [expr {[$frame xMin] / double($dbu)}] [expr {[$frame yMin] / double($dbu)}] \
    [expr {[$frame xMax] / double($dbu)}] [expr {[$frame yMax] / double($dbu)}] [dict keys $pin_layers]]
}
foreach master [dict keys $partition_dbs] {
  set found 0
  dict for {name entry} $partitions {
    if {[[[lindex $entry 0] getMaster] getName] eq $master} {
      incr found
    }
  }
  if {!$found} {
    error "stack_ir: the top places no instance of $master"
  }
}

# The top's vias that land on a partition's pins are where the top's grid hands over. A probe
# cell with one pin on the pin layer is placed at each of them, so the solver writes its voltage.
set landings {}
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [via_of $box]
      set bottom [[$via getBottomLayer] getName]
      lassign [$box getViaXY] x y
      dict for {name entry} $partitions {
        lassign $entry inst pin_layer
        set frame [$inst getBBox]
        if {$bottom eq $pin_layer && $x > [$frame xMin] && $x < [$frame xMax]
            && $y > [$frame yMin] && $y < [$frame yMax]} {
          dict lappend landings [$net getName] [list $name $pin_layer $x $y]
        }
      }
    }
  }
}

# the top's straps above the partitions' pins, to sum the current per strap
set pin_levels {}
dict for {name entry} $partitions {
  lappend pin_levels [[$tech findLayer [lindex $entry 1]] getRoutingLevel]
}
set strap_file [open $out/top_straps.csv w]
puts $strap_file "net,layer,x_min,y_min,x_max,y_max"
foreach net $supply_nets {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [tcl::mathfunc::max {*}$pin_levels]} {
        puts $strap_file [format "%s,%s,%.4f,%.4f,%.4f,%.4f" [$net getName] [[$box getTechLayer] getName] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
          [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
}
close $strap_file

# the top's own cells
set watts_set 0
foreach inst [$block getInsts] {
  set cell_name [string map {\\ {}} [$inst getName]]
  if {![dict exists $powers top $cell_name]} {
    error "stack_ir: top cell $cell_name has no power entry"
  }
  set watts [dict get $powers top $cell_name]
  if {$watts > 0.0} {
    psm::set_inst_power $inst [sta::cmd_scene] $watts
    incr watts_set
  }
}
if {[llength [$block getInsts]] != [dict size [dict get $powers top]]} {
  error "stack_ir: the top's power list has [dict size [dict get $powers top]] cells, its database [llength [$block getInsts]]"
}

# Every partition's grid and cells are copied into the top's block, so that one PSM solve, the
# solver that sign-off runs, sees the whole stack. Cells without power draw nothing and are left
# out, because they would only add nodes.
set via_copies {}
set copied_insts 0
set skipped_insts 0
set missing {}
dict for {name entry} $partitions {
  lassign $entry inst pin_layer
  set master_name [[$inst getMaster] getName]
  set part_db [odb::dbDatabase_create]
  odb::read_db $part_db [dict get $partition_dbs $master_name]
  set part_block [[$part_db getChip] getBlock]
  set die [$part_block getDieArea]
  set frame [$inst getBBox]
  if {[$die dx] != [$frame getDX] || [$die dy] != [$frame getDY]} {
    error "stack_ir: $name is [$frame getDX] x [$frame getDY] in the top, its database [$die dx] x [$die dy]"
  }
  lassign [dict get $flips [$inst getOrient]] flip_x flip_y
  set place [list [$frame xMin] [$frame yMin] [$frame xMax] [$frame yMax] [$die xMin] [$die yMin] $flip_x $flip_y]

  # special wires and vias, on the top's net that the partition's pin is tied to
  foreach part_net [$part_block getNets] {
    if {[$part_net getSigType] ni {POWER GROUND}} {
      continue
    }
    set iterm [$inst findITerm [$part_net getName]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "stack_ir: $name has no top net on its [$part_net getName] pin"
    }
    set top_net [$iterm getNet]
    set top_swire [odb::dbSWire_create $top_net ROUTED]
    foreach swire [$part_net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [via_of $box]
          set key "${master_name}_[$via getName]_[$inst getOrient]"
          if {![dict exists $via_copies $key]} {
            set copy [odb::dbVia_create $block "stack_ir_$key"]
            foreach shape [$via getBoxes] {
              set x1 [expr {$flip_x ? -[$shape xMax] : [$shape xMin]}]
              set x2 [expr {$flip_x ? -[$shape xMin] : [$shape xMax]}]
              set y1 [expr {$flip_y ? -[$shape yMax] : [$shape yMin]}]
              set y2 [expr {$flip_y ? -[$shape yMin] : [$shape yMax]}]
              odb::dbBox_create $copy [$tech findLayer [[$shape getTechLayer] getName]] $x1 $y1 $x2 $y2
            }
            dict set via_copies $key $copy
          }
          lassign [$box getViaXY] x y
          lassign [map_point $place $x $y] x y
          odb::dbSBox_create $top_swire [dict get $via_copies $key] $x $y [$box getWireShapeType]
        } else {
          set layer [$tech findLayer [[$box getTechLayer] getName]]
          odb::dbSBox_create $top_swire $layer {*}[map_box $place $box] [$box getWireShapeType]
        }
      }
    }
  }

  # cells and macros that draw current, each with its own level's power
  set matched 0
  foreach cell [$part_block getInsts] {
    set cell_name [string map {\\ {}} [$cell getName]]
    if {![dict exists $powers $master_name $cell_name]} {
      lappend missing "$master_name/$cell_name"
      continue
    }
    set watts [dict get $powers $master_name $cell_name]
    incr matched
    if {$watts <= 0.0} {
      incr skipped_insts
      continue
    }
    set cell_master [$db findMaster [[$cell getMaster] getName]]
    if {$cell_master eq "NULL"} {
      error "stack_ir: no master [[$cell getMaster] getName] for $master_name/$cell_name"
    }
    set copy [odb::dbInst_create $block $cell_master "$name/$cell_name"]
    $copy setOrient [flip_orient [$cell getOrient] $flip_x $flip_y]
    set target [map_box $place [$cell getBBox]]
    $copy setLocation [lindex $target 0] [lindex $target 1]
    $copy setPlacementStatus FIRM
    set placed [$copy getBBox]
    if {[list [$placed xMin] [$placed yMin] [$placed xMax] [$placed yMax]] ne $target} {
      error "stack_ir: $name/$cell_name lands at [$placed xMin] [$placed yMin], expected $target"
    }
    psm::set_inst_power $copy [sta::cmd_scene] $watts
    incr copied_insts
  }
  if {$matched != [dict size [dict get $powers $master_name]]} {
    error "stack_ir: $master_name's power list has [dict size [dict get $powers $master_name]] cells, $matched of them in its database"
  }
  odb::dbDatabase_destroy $part_db
  odb::dbInst_destroy $inst
  puts "stack_ir: $name ($master_name [dict get $frames $name]) stitched"
}
if {[llength $missing]} {
  error "stack_ir: [llength $missing] partition cells have no power entry, first [lrange $missing 0 4]"
}

puts "stack_ir: $copied_insts partition cells stitched, $skipped_insts without power left out, $watts_set top cells with power"

foreach net $supply_nets {
  set type [expr {[$net getSigType] eq "POWER" ? "-power" : "-ground"}]
  add_global_connection -net [$net getName] -pin_pattern "^[$net getName]\$" $type
}
global_connect

set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "stack_ir: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "stack_ir: $unconnected supply pins are not connected"
}

# Probe cells, one master a net and pin layer, are read from a LEF of their own, because
# the timer links only masters that were read in.
set probe_size 0.036
set probe_masters {}
dict for {net_name points} $landings {
  foreach point $points {
    dict set probe_masters "stack_ir_probe_${net_name}_[lindex $point 1]" [list $net_name [lindex $point 1]]
  }
}
set probe_lef [open $out/probes.lef w]
puts $probe_lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
dict for {master_name entry} $probe_masters {
  lassign $entry net_name layer
  set use [expr {[[$block findNet $net_name] getSigType] eq "POWER" ? "POWER" : "GROUND"}]
  puts $probe_lef "MACRO $master_name\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE $probe_size BY $probe_size ;"
  puts $probe_lef "  PIN $net_name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $layer ;"
  puts $probe_lef "        RECT 0 0 $probe_size $probe_size ;\n    END\n  END $net_name\nEND $master_name"
}
puts $probe_lef "END LIBRARY"
close $probe_lef
if {[dict size $probe_masters]} {
  read_lef $out/probes.lef
}

set probe_file [open $out/landings.csv w]
puts $probe_file "probe,net,partition,layer,x,y"
set probe_count 0
set half_probe [expr {round($probe_size * $dbu / 2)}]
dict for {net_name points} $landings {
  set net [$block findNet $net_name]
  foreach point $points {
    lassign $point partition layer x y
    set probe_name "stack_ir_probe_$probe_count"
    set probe_inst [odb::dbInst_create $block [$db findMaster "stack_ir_probe_${net_name}_$layer"] $probe_name]
    $probe_inst setLocation [expr {$x - $half_probe}] [expr {$y - $half_probe}]
    $probe_inst setPlacementStatus FIRM
    [$probe_inst findITerm $net_name] connect $net
    puts $probe_file [format "%s,%s,%s,%s,%.4f,%.4f" $probe_name $net_name $partition $layer \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr probe_count
  }
}
close $probe_file
puts "stack_ir: $probe_count probes on the top's landings"

# The bumps are the only sources: each net's pins become plain wires, and its port gets one
# pin on every feed point, a square as wide as the strap under it.
foreach net $supply_nets {
  set net_name [$net getName]
  if {![dict exists $sources $net_name]} {
    error "stack_ir: no bumps for $net_name"
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set ports [$net getBTerms]
  foreach port $ports {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  if {![llength $ports]} {
    lappend ports [odb::dbBTerm_create $net $net_name]
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        dict lappend straps [[$box getTechLayer] getName] $box
      }
    }
  }
  set pin [odb::dbBPin_create [lindex $ports 0]]
  foreach point [dict get $sources $net_name] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap ""
    foreach box [expr {[dict exists $straps $layer] ? [dict get $straps $layer] : {}}] {
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set strap $box
      }
    }
    if {$strap eq ""} {
      error "stack_ir: bump of $net_name at $point is on no strap of its layer"
    }
    set half [expr {min([$strap getDX], [$strap getDY]) / 2}]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $pin setPlacementStatus FIRM
  puts "stack_ir: $net_name fed at [llength [dict get $sources $net_name]] bumps"
}

set partition_file [open $out/partitions.csv w]
puts $partition_file "instance,master,orient,x_min,y_min,x_max,y_max,pin_layer"
dict for {name frame} $frames {
  puts $partition_file "$name,$frame"
}
close $partition_file

set net_file [open $out/nets.csv w]
puts $net_file "net,type,voltage"
foreach net $supply_nets {
  set voltage [expr {[$net getSigType] eq "POWER" ? $volts : 0.0}]
  set_pdnsim_net_voltage -net [$net getName] -voltage $voltage
  puts $net_file "[$net getName],[$net getSigType],$voltage"
}
close $net_file
foreach net $supply_nets {
  set net_name [$net getName]
  check_power_grid -net $net_name
  analyze_power_grid -net $net_name -voltage_file $out/$net_name.voltage.csv \
    -enable_em -em_outfile $out/$net_name.current.csv
}
puts "stack_ir: done"
