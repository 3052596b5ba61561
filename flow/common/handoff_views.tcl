source flow/common/view_design.tcl

# The timer sets port delays, loads and derates aside while it writes the model, but a net
# reduced while its port load was set keeps that load, so the loads are left out too. Port
# delays and derates are left out as well, so that the early measurement below times the
# design that the model was written from.
read_view_sdc {set_driving_cell set_load set_input_delay set_output_delay set_timing_derate}

set started [clock seconds]
set late_file $::env(OUT)
write_timing_model -library_name ${top}_$corner $late_file
puts "views: $top $corner written from $folder in [expr {[clock seconds] - $started}] s"

# tables of the late view
set started [clock seconds]
set channel [open $late_file]
set late_lines [split [read $channel] \n]
close $channel
set pin ""
set outputs {}
foreach line $late_lines {
  if {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    set related ""
  } elseif {[regexp {^    \S} $line]} {
    set pin ""
  } elseif {[regexp {^      capacitance : (\S+);$} $line -> cap] && $pin ne ""} {
    dict set outputs $pin cap $cap
  } elseif {[regexp {^        related_pin : "([^"]+)";$} $line -> related]} {
  } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
    if {$type eq "falling_edge"} {
      stop "$pin: clock-to-output from a falling edge of $related"
    }
    if {$type eq "rising_edge"} {
      dict set outputs $pin clocks $related 1
    }
  } elseif {[regexp {^          index_1\("([^"]+)"\);$} $line -> index]
            && [dict exists $outputs $pin clocks]} {
    set axis [lmap value [split $index ,] {string trim $value}]
    if {[dict exists $outputs $pin axis] && [dict get $outputs $pin axis] ne $axis} {
      stop "$pin: clock-to-output tables on two load axes"
    }
    dict set outputs $pin axis $axis
  }
}
set outputs [dict filter $outputs script {name data} {dict exists $data clocks}]
if {![dict size $outputs]} {
  stop "$late_file has no clock-to-output arc"
}
dict for {name data} $outputs {
  if {![dict exists $data axis] || ![dict exists $data cap]} {
    stop "$name: clock-to-output arc without a load axis or pin capacitance"
  }
}

# earliest arrival from each clock's rising edge at each output, and the spread of early
# and late slew there
proc early {name} {
  set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
  set found {}
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf min]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark] || $clock eq "unclocked"} {
        continue
      }
      if {$mark ne "^"} {
        stop "$name: arrival from a falling edge of $clock"
      }
      set time [expr {[$path arrival] - [lindex [[get_clocks $clock] waveform] 0]}]
      if {![dict exists $found $clock $rf] || $time < [dict get $found $clock $rf]} {
        dict set found $clock $rf $time
      }
    }
    $paths finish
    set early [$vertex slew $rf min]
    set late [$vertex slew $rf max]
    set ::slew_spread [expr {max($::slew_spread, ($late - $early) / $late)}]
  }
  return $found
}
set slew_spread 0.0

# The table's index is the net's whole load, the pin capacitance included, so each output
# is loaded with an index point less its pin capacitance. A reduced net keeps the load it
# was reduced with, so every level's parasitics are read again after the loads are set.
# Reading the top's alone leaves the nets that cross into a partition in another state.
set measured {}
sta::find_timing_cmd 1
dict for {name data} $outputs {
  dict set measured $name [dict get $data cap] [early $name]
}
set passes 1
set points [llength [dict get [lindex [dict values $outputs] 0] axis]]
for {set i 0} {$i < $points} {incr i} {
  set loaded {}
  dict for {name data} $outputs {
    set index [lindex [dict get $data axis] $i]
    if {$index > [dict get $data cap]} {
      dict set loaded $name $index
    }
  }
  if {![dict size $loaded]} {
    continue
  }
  dict for {name index} $loaded {
    set_load [expr {$index - [dict get $outputs $name cap]}] [get_ports $name]
  }
  read_parasitics
  sta::find_timing_cmd 0
  incr passes
  dict for {name index} $loaded {
    dict set measured $name $index [early $name]
  }
}

# Index points below the pin capacitance are never read by a timer. They continue the line
# from the unloaded port to the first index point above it, so that interpolation between
# them is exact at the unloaded port.
proc table {name clock rf} {
  set cap [dict get $::outputs $name cap]
  set axis [dict get $::outputs $name axis]
  set base [dict get $::measured $name $cap $clock $rf]
  set values {}
  foreach index $axis {
    if {$index > $cap} {
      lappend values [dict get $::measured $name $index $clock $rf]
    }
  }
  if {![llength $values]} {
    stop "$name: no index point above its pin capacitance"
  }
  set above [lindex $axis [expr {[llength $axis] - [llength $values]}]]
  set first [lindex $values 0]
  set below {}
  foreach index [lrange $axis 0 end-[llength $values]] {
    lappend below [expr {$base + ($first - $base) * ($index - $cap) / ($above - $cap)}]
  }
  return [join [lmap value [concat $below $values] {format %.5f [expr {$value * 1e12}]}] ,]
}

# early view: the late view with the early clock-to-output tables
set early_file [file rootname $late_file]_early.lib
set lines {}
set replaced 0
foreach line $late_lines {
  if {[regexp {^library \((\S+)\) \{$} $line -> library]} {
    set line "library (${library}_early) \{"
  } elseif {[regexp {^    pin\("([^"]+)"\) \{$} $line -> pin]} {
    set related ""
    set type ""
  } elseif {[regexp {^        related_pin : "([^"]+)";$} $line -> related]} {
  } elseif {[regexp {^        timing_type : (\w+);$} $line -> type]} {
  } elseif {[regexp {^        (\w+)\(} $line -> kind]} {
  } elseif {[regexp {^(          values\(")[^"]*("\);)$} $line -> open close]
            && $type eq "rising_edge" && $kind in {cell_rise cell_fall}} {
    set rf [string range $kind 5 end]
    if {![dict exists $measured $pin [dict get $outputs $pin cap] $related $rf]} {
      stop "$pin: no early $rf arrival from $related"
    }
    set line $open[table $pin $related $rf]$close
    incr replaced
  }
  lappend lines $line
}
set expected [expr {2 * [llength [concat {*}[lmap data [dict values $outputs] {dict keys [dict get $data clocks]}]]]}]
if {$replaced != $expected} {
  stop "$replaced early tables written, $expected clock-to-output tables in the late view"
}
set channel [open $early_file w]
puts -nonewline $channel [join $lines \n]
close $channel
puts "views: $top $corner early slew at most [format %.1f [expr {100 * $slew_spread}]]% below the late slew"
puts "views: $top $corner early view of [dict size $outputs] outputs in $passes passes, [expr {[clock seconds] - $started}] s"
