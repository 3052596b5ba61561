set stage_started [clock seconds]

# global routing resources, signal and clock layers
set min_routing_layer M2
set min_clock_layer M4
if {![info exists max_routing_layer]} {
  set max_routing_layer M6
}

proc set_routing {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  set_global_routing_layer_adjustment $::min_routing_layer-$::max_routing_layer 0.25
}

# Setup and hold at each corner, with the area and the stage's run time, into
# reports/backend.tsv. Extra figures of the stage come as name value pairs.
proc report_corners {stage args} {
  set line [list $stage]
  foreach corner {slow fast} {
    lappend line \
      setup_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -max]] \
      tns_${corner}_ps [format %.1f [sta::total_negative_slack -corner $corner -max]] \
      hold_${corner}_ps [format %.1f [sta::worst_slack -corner $corner -min]] \
      hold_tns_${corner}_ps [format %.1f [sta::total_negative_slack -corner $corner -min]]
  }
  lappend line instances [llength [[ord::get_db_block] getInsts]] cell_area_um2 [format %.1f [cell_area]] \
    {*}$args minutes [format %.1f [expr {([clock seconds] - $::stage_started) / 60.0}]]
  puts "backend: [join $line { }]"
  set channel [open $::build_dir/reports/backend.tsv a]
  puts $channel [join $line \t]
  close $channel
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $::build_dir/reports/${stage}_${corner}_setup.rpt
    report_checks -corner $corner -path_delay min -group_path_count 5 -endpoint_path_count 1 \
      -fields {slew cap fanout} -digits 1 > $::build_dir/reports/${stage}_${corner}_hold.rpt
  }
}

# Latency of every register from the clock pin at each corner (the mean of early and late,
# as sign-off takes it), and each SRAM's clock against the registers that drive its inputs.
proc report_clock_arrivals {stage} {
  set report [open $::build_dir/reports/${stage}_clock.rpt w]
  set summary {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set line [format "%s %s registers %d latency_min %.1f latency_mean %.1f latency_max %.1f skew %.1f" \
        $clock $corner [llength $values] [lindex $values 0] $mean [lindex $values end] \
        [expr {[lindex $values end] - [lindex $values 0]}]]
      puts $report $line
      puts "clock: $line"
      dict set summary $clock $corner [list $mean [expr {[lindex $values end] - [lindex $values 0]}]]
    }
  }
  foreach macro [get_cells -quiet -filter "ref_name == fakeram_256x128" *] {
    set name [get_full_name $macro]
    set clock_pin [get_pins $name/clk]
    set sram [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
    set drivers {}
    foreach register [get_fanin -to [get_pins $name/* -filter "direction == input"] -startpoints_only -only_cells -flat] {
      set clock_pins [get_pins -quiet [get_full_name $register]/CLK]
      if {[llength $clock_pins]} {
        lappend drivers $clock_pins
      }
    }
    set driver_pins [lsort -unique [lmap pin $drivers {get_full_name $pin}]]
    dict for {clock corners} $sram {
      dict for {corner time} $corners {
        set arrivals {}
        foreach pin_name $driver_pins {
          set pin [get_pins $pin_name]
          set at [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
          if {[dict exists $at $clock $corner]} {
            lappend arrivals [dict get $at $clock $corner]
          }
        }
        if {![llength $arrivals]} {
          continue
        }
        set earliest [tcl::mathfunc::min {*}$arrivals]
        set latest [tcl::mathfunc::max {*}$arrivals]
        set line [format "%s %s sram %.1f drivers %d earliest %.1f latest %.1f lead_min %.1f lead_max %.1f" \
          $name $corner [expr {$time * 1e12}] [llength $arrivals] [expr {$earliest * 1e12}] [expr {$latest * 1e12}] \
          [expr {($earliest - $time) * 1e12}] [expr {($latest - $time) * 1e12}]]
        puts $report $line
        puts "clock: $line"
      }
    }
  }
  close $report
  return $summary
}

# Port budgets count from the mean register arrival, which exists only once the tree is
# built and its parasitics are estimated, so the constraints are read a second time.
proc read_built_constraints {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

# Timing views are written without the SDC's driving cells, because write_timing_model
# counts the clock port's driver (about 25 ps) into every arc, and the top drives the
# clock pin from its own tree.
proc read_view_constraints {} {
  rename ::set_driving_cell ::sdc_set_driving_cell
  proc ::set_driving_cell {args} {}
  set_wire_rc_layers
  read_built_constraints
  rename ::set_driving_cell {}
  rename ::sdc_set_driving_cell ::set_driving_cell
}
