source flow/common/flow.tcl
source flow/common/backend.tcl
source flow/common/scan_chains.tcl

# The start is a routed and filled level (final.odb with its final.spef), by default the
# level's own build. The results are written as final.* into BUILD_DIR, so that folder must
# differ from the start's.
set start_dir build/$level
if {[info exists ::env(ECO_START)]} {
  set start_dir $::env(ECO_START)
}
if {[file normalize $start_dir] eq [file normalize $build_dir]} {
  error "eco: BUILD_DIR $build_dir holds the start database, give the ECO a folder of its own"
}
if {![info exists ::env(ECO_EDIT)] || ![file exists $::env(ECO_EDIT)]} {
  error "eco: ECO_EDIT must name the edit script"
}
set edit_file $::env(ECO_EDIT)

# start database and its parasitics
read_libraries {slow fast}
read_db $start_dir/final.odb
set_wire_rc_layers
set_dont_use $dont_use
read_constraints
check_constraints
foreach corner {slow fast} {
  read_spef -corner $corner $start_dir/final.spef
}
read_built_constraints
report_corners eco_start
set block [ord::get_db_block]

# every cell but fill with its master, origin and orientation
proc placement_snapshot {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      continue
    }
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# the pins of every signal net
proc net_snapshot {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return $nets
}

# Cells that are new, resized or moved against a snapshot, as three lists, and the
# snapshot's cells that are gone.
proc cell_changes {before} {
  set added {}
  set resized {}
  set moved {}
  set after [placement_snapshot]
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      lappend added $name
      continue
    }
    set old [dict get $before $name]
    if {[lindex $state 0] ne [lindex $old 0]} {
      lappend resized $name
    }
    if {[lrange $state 1 end] ne [lrange $old 1 end]} {
      lappend moved $name
    }
  }
  set removed {}
  foreach name [dict keys $before] {
    if {![dict exists $after $name]} {
      lappend removed $name
    }
  }
  return [list $added $resized $moved $removed]
}

proc destroy_wires {nets} {
  set count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# A failed ECO keeps its database for inspection and stops the stage.
proc eco_failure {message} {
  write_db $::build_dir/eco_failed.odb
  error "eco: $message (database in $::build_dir/eco_failed.odb)"
}

# fill out, routing changes tracked from here
remove_fillers
set start_cells [placement_snapshot]
set start_nets [net_snapshot]
set_routing
global_route -start_incremental

# The edit runs in a scope of its own, so that its variables cannot overwrite the stage's.
# It reaches the stage's settings through the global namespace (::build_dir, ::level).
apply {{file} {source $file}} $edit_file
lassign [cell_changes $start_cells] added resized moved removed
puts "eco: edit added [llength $added], resized [llength $resized], moved [llength $moved] and removed [llength $removed] cells"

# Only the new, resized and moved cells are legalized. Every other placed cell is locked
# for detailed_placement and released after it.
set free [concat $added $resized $moved]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $free} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  eco_failure "[llength $unplaced] cells are not placed ([lrange $unplaced 0 9])"
}
if {[catch {check_placement -verbose} message]} {
  eco_failure "placement check after legalization: $message"
}

# Touched nets have new pins, or a pin on a new, resized or moved cell. Their wires go,
# and global routing gives them new guides.
lassign [cell_changes $start_cells] added resized moved removed
set changed_cells [concat $added $resized $moved]
set touched {}
dict for {name pins} [net_snapshot] {
  if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
set touched_nets [lmap name [dict keys $touched] {$block findNet $name}]
puts "eco: [llength $touched_nets] touched nets, [destroy_wires $touched_nets] wires destroyed"

utl::teeStringBegin
global_route -end_incremental -verbose -congestion_report_file $build_dir/reports/eco_congestion.rpt
set text [utl::teeStringEnd]
if {![regexp -line {^Total\s.*\s(\d+)\s*$} $text -> overflow]} {
  eco_failure "no congestion table in the global router's output"
}
if {$overflow > 0} {
  eco_failure "$overflow global routing overflow, see reports/eco_congestion.rpt"
}
set unguided {}
foreach net $touched_nets {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    lappend unguided [$net getName]
  }
}
if {[llength $unguided]} {
  eco_failure "[llength $unguided] touched nets have no route guides ([lrange $unguided 0 9])"
}

# detailed routing, once: a stop on a pin without access (DRT-1231) fails the stage, to be
# mended by a new edit
set violations_report $build_dir/reports/eco_violations.rpt
file delete $violations_report
if {[catch {detailed_route -output_drc $violations_report -verbose 1} message]} {
  eco_failure "detailed_route stopped: $message"
}
set violations 0
if {[file exists $violations_report]} {
  set channel [open $violations_report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "eco: routed with $violations violations"

# the kit's LEFs carry no antenna rules, so a count other than zero means a changed kit
set antennas [check_antennas -report_file $build_dir/reports/eco_antennas.rpt]
puts "eco: $antennas nets over the antenna ratio"

# results
set open_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets]} {
  eco_failure "[llength $open_nets] nets without wires ([lrange $open_nets 0 9])"
}
if {$violations} {
  eco_failure "$violations router violations, see reports/eco_violations.rpt"
}
if {$antennas} {
  eco_failure "$antennas nets over the antenna ratio, see reports/eco_antennas.rpt"
}

# fill, supplies and scan chains
filler_placement [concat {*}[lmap flavor $vt_flavors {list FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor}]]
global_connect
check_placement -verbose
check_supplies
check_scan_chains [level_chains $design_name] $build_dir/final_scan_chains

# database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set_propagated_clock [all_clocks]
read_built_constraints
write_sdc -no_timestamp $build_dir/final.sdc

report_clock_arrivals eco
report_stage eco 1

# summary against the start
lassign [cell_changes $start_cells] added resized moved removed
report_corners eco violations $violations antennas $antennas added [llength $added] moved [llength $moved] \
  resized [llength $resized] removed [llength $removed]
puts [format "eco: %s violations %d antennas %d added %d moved %d resized %d removed %d setup_slow_ps %.1f hold_slow_ps %.1f setup_fast_ps %.1f hold_fast_ps %.1f minutes %.1f" \
  $level $violations $antennas [llength $added] [llength $moved] [llength $resized] [llength $removed] \
  [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] \
  [sta::worst_slack -corner fast -max] [sta::worst_slack -corner fast -min] \
  [expr {([clock seconds] - $stage_started) / 60.0}]]
