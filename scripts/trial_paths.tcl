# Setup at SS and hold at FF of a stage database after its clock tree, by path class: the
# unit that launches and the unit that captures, each endpoint under its worst path.
source flow/common/flow.tcl
source flow/common/backend.tcl

read_libraries {slow fast}
read_db $::env(ODB)
set_wire_rc_layers
set_dont_use $dont_use
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_built_constraints
estimate_parasitics -placement

set near_ps [expr {[info exists ::env(NEAR_PS)] ? $::env(NEAR_PS) : 100}]
set report $::env(OUT)

# a unit is a port bus, a partition instance or the first level of the RTL hierarchy
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    regsub {\[\d+\]$} $name {} name
    return "pin:$name"
  }
  set cell [get_full_name [$pin instance]]
  set master [[ord::get_db] findMaster [get_property [$pin instance] ref_name]]
  if {$master ne "NULL" && [$master isBlock]} {
    return $cell
  }
  if {[regexp {^([^.]+)\.} $cell -> unit]} {
    regsub {\[\d+\]$} $unit {} unit
    return $unit
  }
  regsub {\$.*$} $cell {} cell
  regsub {(\[\d+\])+$} $cell {} cell
  return $cell
}

proc ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

set classes {}
foreach {side corner} {max slow min fast} {
  foreach end [sta::find_timing_paths -corner $corner -path_delay $side -group_path_count 100000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start_pin [get_property $end startpoint]
    set end_pin [$end pin]
    set key [list $side [unit_of $start_pin] [unit_of $end_pin]]
    set slack [ps [$end slack]]
    if {![dict exists $classes $key]} {
      dict set classes $key [list $slack 0 0 [get_full_name $start_pin] [get_full_name $end_pin]]
    }
    lassign [dict get $classes $key] worst count near start_name end_name
    if {$slack < $worst} {
      set worst $slack
      set start_name [get_full_name $start_pin]
      set end_name [get_full_name $end_pin]
    }
    incr count
    if {$slack < $near_ps} {
      incr near
    }
    dict set classes $key [list $worst $count $near $start_name $end_name]
  }
}

set channel [open $report w]
puts $channel "# [file tail $::env(ODB)] of $level: setup at SS and hold at FF by launching and capturing unit"
puts $channel "# near: endpoints with slack under $near_ps ps; worst path's start and end"
puts $channel [format "%-5s %-28s %-28s %9s %9s %6s  %s" check from to worst_ps endpoints near "start -> end"]
foreach side {max min} {
  set rows {}
  dict for {key value} $classes {
    if {[lindex $key 0] eq $side} {
      lappend rows [concat [lrange $key 1 2] $value]
    }
  }
  foreach row [lsort -real -index 2 $rows] {
    lassign $row from to worst count near start_name end_name
    puts $channel [format "%-5s %-28s %-28s %9s %9d %6d  %s -> %s" [expr {$side eq "max" ? "setup" : "hold"}] \
      $from $to $worst $count $near $start_name $end_name]
  }
}
close $channel
puts "trial: $level setup_ps [format %.1f [sta::worst_slack -corner slow -max]] hold_ps [format %.1f [sta::worst_slack -corner fast -min]] report $report"
