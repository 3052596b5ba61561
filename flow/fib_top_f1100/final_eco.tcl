# Port window trade on the routed top
# Flat timing reads the port paths from the mean arrival of every register of every level,
# about 10 ps later than the top alone at SS for setup and 3 ps earlier at FF for hold, and
# the reference may move by 5 ps more. Port paths are therefore held to margins above zero:
# a cell on a setup path below the setup margin at SS takes a faster flavour while every
# path through it keeps the hold margin at FF, and a cell on a hold path below the hold
# margin at FF takes a slower one while every path through it keeps the setup margin.
proc window_slack {side corner args} {
  set paths [find_timing_paths -path_delay $side -corner $corner {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc window_through {side corner pin} {
  return [window_slack $side $corner -through [get_pins $pin]]
}

# the core_clk inputs of the request, result and update interfaces
set window_ports [get_ports {req_valid req_key[*] req_tag[*] rsp_ready upd_valid upd_bank[*] upd_row[*] upd_slot[*]
  upd_key[*] upd_result[*]}]

# failing port endpoints, worst first
proc window_ends {side corner margin} {
  set ports $::window_ports
  set ends {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -from $ports -slack_max $margin \
      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    lappend ends [get_full_name [$path pin]]
  }
  return $ends
}

# the data cells of an endpoint's worst path with their output pins, flops and clock cells
# left out
proc window_cells {side corner end} {
  set found {}
  foreach path_end [find_timing_paths -path_delay $side -corner $corner -to [get_pins $end] -group_path_count 1 -endpoint_path_count 1] {
    foreach pin [[$path_end path] pins] {
      if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_full_name [$pin instance]]
      if {![regexp {^(clkbuf_|delaybuf_)} $inst] && ![regexp {^(SDF|DFF|ICG)} [get_property [$pin instance] ref_name]]} {
        lappend found [list $inst [get_full_name $pin]]
      }
    }
  }
  return $found
}

proc window_db_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ {\[} ] {\]}} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc window_try {inst pin steps side corner end margin keep_side keep_corner keep_margin} {
  set db_inst [window_db_inst $inst]
  if {$db_inst eq "NULL"} {
    error "window: no instance $inst in the database"
  }
  set master [$db_inst getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} [$master getName] -> cell flavor]} {
    return 0
  }
  set next [dict get $steps $flavor]
  set new_master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$next]
  if {$next eq $flavor || $new_master eq "NULL"} {
    return 0
  }
  set before [window_slack $side $corner -to [get_pins $end]]
  set slews [llength [slew_drivers]]
  $db_inst swapMaster $new_master
  set after [window_slack $side $corner -to [get_pins $end]]
  if {$after > $before && [window_through $keep_side $keep_corner $pin] >= $keep_margin
      && [llength [slew_drivers]] <= $slews} {
    return 1
  }
  $db_inst swapMaster $master
  return 0
}

proc window_repair {side corner margin steps keep_side keep_corner keep_margin} {
  set swaps 0
  foreach end [window_ends $side $corner $margin] {
    for {set round 0} {$round < 3} {incr round} {
      set changed 0
      foreach cell [window_cells $side $corner $end] {
        lassign $cell inst pin
        if {[window_slack $side $corner -to [get_pins $end]] >= $margin} {
          break
        }
        incr changed [window_try $inst $pin $steps $side $corner $end $margin $keep_side $keep_corner $keep_margin]
      }
      incr swaps $changed
      if {!$changed || [window_slack $side $corner -to [get_pins $end]] >= $margin} {
        break
      }
    }
  }
  return $swaps
}

puts [format "window: before setup_ps %.1f hold_ps %.1f" [window_slack max slow -from $window_ports] \
  [window_slack min fast -from $window_ports]]
set window_swaps [window_repair max slow $window_setup_margin_ps $faster min fast $window_hold_margin_ps]
incr window_swaps [window_repair min fast $window_hold_margin_ps $slower max slow $window_setup_margin_ps]
puts [format "window: after setup_ps %.1f hold_ps %.1f, %d flavour swaps" [window_slack max slow -from $window_ports] \
  [window_slack min fast -from $window_ports] $window_swaps]
report_corners window swaps $window_swaps
