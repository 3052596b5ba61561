source flow/common/flow.tcl
set stage_started [clock seconds]
set work_dir $::env(ECO_WORK)
lassign [split $::env(ECO_LAYERS) -] bottom_layer top_layer

read_physical
read_def $work_dir/trimmed.def
set block [ord::get_db_block]

# nets to route, each with its new pins
set routed {}
set channel [open $work_dir/route.tsv]
foreach line [split [read $channel] \n] {
  if {$line eq ""} {
    continue
  }
  set fields [split $line \t]
  dict set routed [lindex $fields 0] [list [lindex $fields 1] [lrange $fields 2 end]]
}
close $channel

# The metal and cut rectangles of a wire, as {layer x1 y1 x2 y2} and {via x y}.
proc wire_shapes {wire} {
  set rects {}
  set vias {}
  set path_itr [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set point [odb::dbWirePathShape_point_get $path_shape]
        lappend vias [list $via [$point getX] [$point getY]]
      } else {
        lappend rects [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  odb::delete_dbWirePathItr $path_itr
  odb::delete_dbWirePath $path
  odb::delete_dbWirePathShape $path_shape
  return [list $rects $vias]
}

# A held net keeps its wire as special wiring, which the router treats as fixed. Boxes
# get a shape type, because the router extends a box of type NONE by half its width, and
# a direction with an even width, because it takes a box of two odd sides for an error.
proc hold_net {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  lassign [wire_shapes $wire] rects vias
  odb::dbWire_destroy $wire
  set swire [odb::dbSWire_create $net ROUTED]
  foreach rect $rects {
    lassign $rect layer x1 y1 x2 y2
    if {($y2 - $y1) % 2 == 0 && ($x2 - $x1 >= $y2 - $y1 || ($x2 - $x1) % 2)} {
      set direction $::odb::dbSBox_HORIZONTAL
    } elseif {($x2 - $x1) % 2 == 0} {
      set direction $::odb::dbSBox_VERTICAL
    } else {
      incr x2
      set direction $::odb::dbSBox_VERTICAL
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE $direction
  }
  foreach via $vias {
    odb::dbSBox_create $swire {*}$via COREWIRE
  }
  return [expr {[llength $rects] + [llength $vias]}]
}

# An anchored net keeps its wire as one pin of its own, which the router reaches from the
# new pins; the old pins leave the net, since that wire joins them already. Cuts become
# obstructions, so that new vias keep their spacing to them.
# The wire's shapes within 3 um of a macro become obstructions too. The macro's pin leaves
# the net here, and branches joined there broke the end-of-line rule against it and found
# no room beside the clock wires along the SRAM's edge.
proc near_macro {x1 y1 x2 y2} {
  set margin [expr {3 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  foreach box $::macro_boxes {
    lassign $box mx1 my1 mx2 my2
    if {$x1 < $mx2 + $margin && $mx1 - $margin < $x2 && $y1 < $my2 + $margin && $my1 - $margin < $y2} {
      return 1
    }
  }
  return 0
}

# shapes of a kept wire above the routing layers are obstructions, since the router takes a
# pin shape there for a guide that it may not use
proc above_routing {layer} {
  return [expr {[$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $::top_layer] getRoutingLevel]}]
}

proc anchor_net {net} {
  set block [ord::get_db_block]
  lassign [wire_shapes [$net getWire]] rects vias
  odb::dbWire_destroy [$net getWire]
  set bterm [odb::dbBTerm_create $net eco_anchor_[$net getId]]
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  # a wire that lies wholly by a macro keeps all its shapes as the pin
  set away [lmap rect $rects {expr {[near_macro {*}[lrange $rect 1 end]] || [[lindex $rect 0] getName] eq "M1"
    || [above_routing [lindex $rect 0]] ? [continue] : $rect}}]
  set by_macro [expr {[llength $away] ? 1 : 0}]
  foreach rect $rects {
    if {[above_routing [lindex $rect 0]] || ($by_macro && [near_macro {*}[lrange $rect 1 end]])} {
      odb::dbObstruction_create $block {*}$rect
    } else {
      odb::dbBox_create $bpin {*}$rect
    }
  }
  foreach via $vias {
    lassign $via via x y
    foreach box [$via getBoxes] {
      set layer [$box getTechLayer]
      set rect [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      if {[$layer getType] eq "CUT" || [above_routing $layer] || ($by_macro && [near_macro {*}$rect])} {
        odb::dbObstruction_create $block $layer {*}$rect
      } else {
        odb::dbBox_create $bpin $layer {*}$rect
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

set held 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $routed $name]} {
    incr held_shapes [hold_net $net]
    incr held
    continue
  }
  lassign [dict get $routed $name] mode pins
  if {$mode eq "anchor"} {
    anchor_net $net
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $pins} {
        $iterm disconnect
      }
    }
    foreach bterm [$net getBTerms] {
      if {![string match eco_anchor_* [$bterm getName]] && "PIN/[$bterm getName]" ni $pins} {
        $bterm disconnect
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco_route: $name $mode, [llength [$net getITerms]] cell pins, [llength [$net getBTerms]] ports"
}
puts "eco_route: $held nets held with $held_shapes special shapes, [dict size $routed] nets to route on $bottom_layer-$top_layer"

# Routing of the new connections alone. Vias come from the technology LEF only, since a
# generated via would be missing from the start database.
file delete $work_dir/route_drc.rpt
if {[dict size $routed]} {
  set_routing_layers -signal $bottom_layer-$top_layer
  global_route -allow_congestion -verbose
  detailed_route -disable_via_gen -output_drc $work_dir/route_drc.rpt -verbose 1
}
write_def $work_dir/routed.def

set violations 0
if {[file exists $work_dir/route_drc.rpt]} {
  set channel [open $work_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "eco_route: $violations violations, [expr {[clock seconds] - $stage_started}] s"
