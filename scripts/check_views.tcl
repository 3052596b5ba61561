source flow/common/view_design.tcl

set left_out $::env(VIEW_LEFT_OUT)
set out $::env(OUT)

# The view is written without port delays, derates and driving cells, and its margins leave
# out clock uncertainty, so the measurement drops them too. The constraints' port loads stay
# and are noted, because the table is read at the same load.
set port_loads {}
rename ::set_load ::view_set_load
proc ::set_load {args} {
  if {[llength $args] != 2} {
    stop "set_load $args: only a value and ports are read"
  }
  lassign $args value ports
  foreach port $ports {
    dict set ::port_loads [get_full_name $port] $value
  }
  ::view_set_load {*}$args
}
read_view_sdc {set_driving_cell set_input_delay set_output_delay set_timing_derate}
rename ::set_load {}
rename ::view_set_load ::set_load
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
}

proc ps {seconds} {
  return [format %.4f [expr {$seconds * 1e12}]]
}

proc port_pin {name} {
  return [sta::get_port_pin [get_ports $name]]
}

set inputs {}
set outputs {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock_src $pin] || $name in $left_out} {
    continue
  }
  if {[sta::port_direction $port] eq "input"} {
    lappend inputs $name
  } else {
    lappend outputs $name
  }
}
set rows {}

# inputs: with a zero arrival on the port's own clock, setup is the capture edge less the
# port's setup slack and hold is the negative of its hold slack
set clocks [lmap clock [all_clocks] {get_name $clock}]
foreach clock $clocks {
  set period [get_property [get_clocks $clock] period]
  foreach other $clocks {
    if {$other ne $clock} {
      set_false_path -from [get_clocks $clock] -to [get_clocks $other]
    }
  }
  set_input_delay 0 -clock $clock [get_ports $inputs]
  foreach name $inputs {
    set pin [port_pin $name]
    foreach rf {rise fall} {
      # an unconstrained port reads as a huge slack
      set setup [get_property $pin slack_max_$rf]
      set hold [get_property $pin slack_min_$rf]
      if {[string is double -strict $setup] && $setup < 1e6} {
        lappend rows [list $name setup $clock $rf [format %.4f [expr {$period - $setup}]] -]
      }
      if {[string is double -strict $hold] && $hold < 1e6} {
        lappend rows [list $name hold $clock $rf [format %.4f [expr {-$hold}]] -]
      }
    }
  }
  unset_input_delay -clock $clock [get_ports $inputs]
}

# outputs: latest and earliest arrival from each clock's edge, at the constraints' load and
# at every load given
proc arrivals {name load} {
  set vertex [lindex [[port_pin $name] vertices] 0]
  set found {}
  foreach rf {rise fall} {
    foreach side {max min} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark] || $clock eq "unclocked"} {
          continue
        }
        if {$mark ne "^"} {
          stop "$name: arrival from a falling edge of $clock"
        }
        set time [$path arrival]
        set key [list $clock $rf $side]
        if {![dict exists $found $key] || ($side eq "max" && $time > [dict get $found $key])
            || ($side eq "min" && $time < [dict get $found $key])} {
          dict set found $key $time
        }
      }
      $paths finish
    }
  }
  set rows {}
  dict for {key time} $found {
    lassign $key clock rf side
    lappend rows [list $name clock_out_$side $clock $rf [ps $time] $load]
  }
  return $rows
}
sta::find_timing_cmd 0
foreach name $outputs {
  if {![dict exists $port_loads $name]} {
    stop "$name has no load in the constraints"
  }
  lappend rows {*}[arrivals $name [dict get $port_loads $name]]
}

# Each output again at the two index points of its table around the constraints' load, to
# measure the error of interpolating between them. The table is read at the port load plus
# the pin capacitance, as a timer adds it. A net keeps the load it was reduced with, so the
# parasitics are read again after each pass's loads are set.
set axes {}
set channel [open $::env(VIEW_AXES)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line ,] name pin_cap axis
  dict set axes $name [list $pin_cap $axis]
}
close $channel
foreach pass {lo hi} {
  set loads {}
  foreach name $outputs {
    if {![dict exists $axes $name]} {
      stop "$name has no table in the view"
    }
    lassign [dict get $axes $name] pin_cap axis
    set total [expr {[dict get $port_loads $name] + $pin_cap}]
    set lower [lindex $axis 0]
    set upper [lindex $axis 1]
    for {set i 0} {$i < [llength $axis] - 1} {incr i} {
      set lower [lindex $axis $i]
      set upper [lindex $axis $i+1]
      if {$upper >= $total} {
        break
      }
    }
    set index [expr {$pass eq "lo" ? $lower : $upper}]
    dict set loads $name [expr {max($index - $pin_cap, 0.0)}]
  }
  dict for {name load} $loads {
    set_load $load [get_ports $name]
  }
  read_parasitics
  sta::find_timing_cmd 0
  dict for {name load} $loads {
    foreach row [arrivals $name [format %.4f $load]] {
      lappend rows [lreplace $row 1 1 "[lindex $row 1]_$pass"]
    }
  }
}

# clock insertion, the earliest and latest clock pin of any register
set pins [all_registers -clock_pins]
foreach clock $clocks {
  foreach rf {rise fall} {
    foreach side {min max} {
      set best ""
      foreach pin $pins {
        set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock} [$path tag] -> path_clock mark]
              && $path_clock eq $clock && $mark eq [expr {$rf eq "rise" ? "^" : "v"}]} {
            set time [expr {[$path arrival] - ($rf eq "rise" ? 0 : [get_property [get_clocks $clock] period] * 0.5e-12)}]
            if {$best eq "" || ($side eq "max" && $time > $best) || ($side eq "min" && $time < $best)} {
              set best $time
            }
          }
        }
        $paths finish
      }
      if {$best eq ""} {
        stop "$clock reaches no register clock pin"
      }
      lappend rows [list $clock insertion_$side $clock $rf [ps $best] -]
    }
  }
}

set channel [open $out w]
puts $channel "port,kind,clock,edge,flat_ps,load_ff"
foreach row $rows {
  puts $channel [join $row ,]
}
close $channel
puts "views: $top $corner measured [llength $inputs] inputs, [llength $outputs] outputs, [llength $rows] figures"
