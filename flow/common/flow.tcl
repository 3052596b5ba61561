set level $::env(LEVEL)
set level_dir flow/$level
if {[info exists ::env(LEVEL_DIR)]} {
  set level_dir $::env(LEVEL_DIR)
}
set build_dir build/$level
if {[info exists ::env(BUILD_DIR)]} {
  set build_dir $::env(BUILD_DIR)
}
set kit_dir $::env(FLOW_HOME)/platforms/asap7
file mkdir $build_dir/reports $build_dir/logs

set stages {synth floorplan pins macros taps pdn scan gpl dpl cts stitch repair grt drt}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set vt_flavors {L R SL}
set macro_orients {R0 MY}
set macro_lefs {}
set macro_libs {}
set sdc_files [list $level_dir/$level.sdc]

source $level_dir/settings.tcl

proc stage_file {stage} {
  set index [expr {[lsearch -exact $::stages $stage] + 1}]
  if {$index == 0} {
    error "unknown stage $stage"
  }
  if {$stage eq "synth"} {
    return $::build_dir/${index}_synth.v
  }
  return $::build_dir/${index}_$stage.odb
}

proc previous_stage {stage} {
  return [lindex $::stages [expr {[lsearch -exact $::stages $stage] - 1}]]
}

# slow is SS at 0.63 V and 100 C, fast is FF at 0.77 V and 25 C
proc library_files {corner} {
  set tag [dict get {slow SS fast FF} $corner]
  set files {}
  foreach flavor $::vt_flavors {
    set vt [dict get {L LVT R RVT SL SLVT} $flavor]
    lappend files \
      $::kit_dir/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $::kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $::kit_dir/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $::kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $::kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
  foreach lib $::macro_libs {
    if {[dict exists $lib $corner]} {
      lappend files [dict get $lib $corner]
    } else {
      lappend files [dict get $lib typical]
    }
  }
  return $files
}

proc read_libraries {{corners slow}} {
  suppress_message STA 1212
  if {[llength $corners] == 1} {
    foreach file [library_files $corners] {
      read_liberty $file
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [library_files $corner] {
      read_liberty -corner $corner $file
    }
  }
}

proc read_physical {} {
  read_lef $::kit_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $::vt_flavors {
    read_lef $::kit_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach lef $::macro_lefs {
    read_lef $lef
  }
}

# An SDC warning (a name that matches nothing, above all) stops the stage, as does any
# finding of check_setup, so that CI fails on a constraint gap.
proc read_constraints {} {
  foreach file $::sdc_files {
    utl::teeStringBegin
    set failed [catch {uplevel #0 [list source $file]} message]
    set text [utl::teeStringEnd]
    if {$failed} {
      error "$file: $message"
    }
    if {[regexp -line {^(\[(WARNING|ERROR) |(Warning|Error): ).*$} $text line]} {
      error "$file: the constraints raised a warning ($line)"
    }
  }
}

proc set_wire_rc_layers {} {
  source $::kit_dir/setRC.tcl
  # clock nets are routed on M5 and above, where the kit's average clock rc is pessimistic
  set_wire_rc -clock -layer M5
}

# Spare cells are known by their instance prefix alone (flow/common/spares.tcl).
set spare_prefix spare_

proc is_spare {name} {
  return [string match "${::spare_prefix}*" $name]
}

# A spare flop's clock and data are tied, so check_setup lists its pins as unclocked and
# unconstrained. Those items are dropped, and a heading whose items were all spare pins
# goes with them; anything else stops the stage, a heading without items too.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set text [string trim [utl::teeStringEnd]]
  set groups {}
  foreach line [split $text \n] {
    set item [string trim $line]
    if {$item eq ""} {
      continue
    }
    if {[regexp {^(Warning|Error|\[WARNING|\[ERROR)} $item] || ![llength $groups]} {
      lappend groups [list $item]
    } else {
      lset groups end [concat [lindex $groups end] [list $item]]
    }
  }
  set kept {}
  foreach group $groups {
    set items [lrange $group 1 end]
    set others [lmap item $items {expr {[is_spare $item] ? [continue] : $item}}]
    if {![llength $items] || [llength $others]} {
      lappend kept [lindex $group 0] {*}$others
    }
  }
  if {[llength $kept]} {
    puts [join $kept \n]
    error "check_setup found constraint gaps"
  }
}

proc open_stage {stage {corners slow}} {
  read_libraries $corners
  read_db [stage_file [previous_stage $stage]]
  set_wire_rc_layers
  set_dont_use $::dont_use
  read_constraints
  check_constraints
}

proc save_stage {stage} {
  write_db [stage_file $stage]
}

# a setting of another level, read apart from this level's own
proc level_setting {other name} {
  set reader [interp create]
  $reader eval [list set kit_dir $::kit_dir]
  $reader eval [list source flow/$other/settings.tcl]
  set value [$reader eval [list set $name]]
  interp delete $reader
  return $value
}

proc level_script {name} {
  set file $::level_dir/$name.tcl
  if {[file exists $file]} {
    uplevel #0 [list source $file]
  }
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match {FILLER*} [$master getName]] || [string match {DECAP*} [$master getName]]} {
      continue
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# placed cells as sign-off counts them, without macros, taps, fill and decap
proc cell_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      incr count
    }
  }
  return $count
}

proc report_stage {stage {hold 0}} {
  set report $::build_dir/reports/${stage}_timing.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $report
  report_tns -digits 1 >> $report
  report_wns -digits 1 >> $report
  set setup [sta::worst_slack_cmd max]
  set hold_slack ""
  if {$hold} {
    report_checks -path_delay min -group_path_count 10 -digits 1 >> $report
    set hold_slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  }
  set line [format "%s\tsetup_slack_ps %.1f\ttns_ps %.1f\thold_slack_ps %s\tinstances %d\tcells %d\tcell_area_um2 %.1f" \
    $stage [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    $hold_slack [llength [[ord::get_db_block] getInsts]] [cell_count] [cell_area]]
  puts "flow: $line"
  set channel [open $::build_dir/reports/summary.tsv [expr {$stage eq "floorplan" ? "w" : "a"}]]
  puts $channel $line
  close $channel
}

# every supply pin on its net, and every supply net reaching its pins
proc check_supplies {} {
  global_connect
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins not connected"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net]} {
      error "$net: grid check failed"
    }
  }
}

# A macro must be placed and fixed, inside the core, clear of the other macros, on the
# site grid, in an allowed orientation, with each pin on a track of its layer.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set macros {}
  set tracks {}
  set faults 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro: $name is not fixed ([$inst getPlacementStatus])"
      incr faults
    }
    if {[$inst getOrient] ni $::macro_orients} {
      puts "macro: $name is in [$inst getOrient], allowed are $::macro_orients"
      incr faults
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro: $name lies outside the core"
      incr faults
    }
    if {([$box xMin] - [$core xMin]) % $site_width} {
      puts "macro: $name is off the site grid"
      incr faults
    }
    foreach other $macros {
      if {$other eq $inst || [$other getName] < $name} {
        continue
      }
      set b [$other getBBox]
      if {[$box xMin] < [$b xMax] && [$b xMin] < [$box xMax] && [$box yMin] < [$b yMax] && [$b yMin] < [$box yMax]} {
        puts "macro: $name overlaps [$other getName]"
        incr faults
      }
    }
    set master [$inst getMaster]
    set flip_x [expr {[$inst getOrient] in {MY R180}}]
    set flip_y [expr {[$inst getOrient] in {MX R180}}]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
          set x [expr {[$box xMin] + ($flip_x ? [$master getWidth] - $x : $x)}]
          set y [expr {[$box yMin] + ($flip_y ? [$master getHeight] - $y : $y)}]
          set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
          if {![dict exists $tracks $layer]} {
            set grid [$block findTrackGrid $layer]
            dict set tracks $layer [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
          }
          set on_track [expr {($horizontal ? $y : $x) in [dict get $tracks $layer]}]
          if {!$on_track} {
            puts "macro: $name/[$mterm getName] at ($x, $y) is off the [$layer getName] tracks"
            incr faults
          }
        }
      }
    }
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  puts "macros: [llength $macros] legal"
}

proc check_pins {} {
  set unplaced 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      puts "pins: [$bterm getName] has no pin"
      incr unplaced
    }
  }
  if {$unplaced} {
    error "$unplaced ports without a pin"
  }
}
