set corner $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)
set sdc_file $::env(FLAT_SDC)
set insertion_max_ps $::env(FLAT_INSERTION_MAX_PS)
set skew_max_ps $::env(FLAT_SKEW_MAX_PS)
set unannotated_max $::env(FLAT_UNANNOTATED_MAX)
set reference_max_ps $::env(FLAT_REFERENCE_MAX_PS)
set spare_prefix $::env(FLAT_SPARE_PREFIX)
set sram_cell fakeram_256x128
set faults {}

proc stop {message} {
  puts "flat: $::corner FAIL $message"
  exit 1
}

proc fault {message} {
  lappend ::faults $message
  puts "flat: $::corner FAIL $message"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc found {candidates what} {
  foreach file $candidates {
    if {[file exists $file]} {
      return $file
    }
  }
  stop "no $what: [join $candidates { or }] missing"
}

# levels as MODULE=FOLDER, the top first
set levels {}
foreach word $::env(FLAT_LEVELS) {
  if {![regexp {^([^=]+)=(.+)$} $word -> module dir]} {
    stop "level '$word' is not MODULE=FOLDER"
  }
  dict set levels $module $dir
}
set top [lindex [dict keys $levels] 0]
set partitions [lrange [dict keys $levels] 1 end]

# kit libraries at the corner
suppress_msg 1212
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir/liberty
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      OA_${vt}_${corner}_nldm_211120.lib.gz SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty [found [list $kit_dir/asap7sc7p5t_$name] library]
  }
  # The kit conditions the clock gate's clock arc on its enables, so OpenSTA would stop the
  # clock at a gate whose enable is held. Sign-off reads the arc without the condition, and so
  # does this copy.
  set source [found [list $kit_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib] library]
  set channel [open $source]
  set text [string map [list {when : "(ENA) + (!ENA * SE)";} {}] [read $channel]]
  close $channel
  set copy $out_dir/liberty/[file tail $source]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
# the SRAM has a typical view only
read_liberty [found [list $kit_dir/$sram_cell.lib] library]

# netlists, partitions first
foreach module [lreverse [dict keys $levels]] {
  set dir [dict get $levels $module]
  set netlist [found [list $dir/layout/final.v $dir/final.v] "netlist of $module"]
  if {[catch {read_verilog $netlist} message]} {
    stop "$netlist: $message"
  }
  dict set netlists $module $netlist
}
if {[catch {link_design $top} message] || $message == 0} {
  stop "link_design $top failed: $message"
}

# every leaf must be a library cell
set unlinked {}
set srams {}
foreach instance [sta::network_leaf_instances] {
  set cell [$instance liberty_cell]
  if {$cell eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([[$instance cell] name])"
  } elseif {[$cell name] eq $sram_cell} {
    lappend srams $instance
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] instances not linked to a library cell, first [lrange $unlinked 0 4]"
}

# partition copies among the top's children
set copies {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  set module [[$child cell] name]
  if {$module in $partitions} {
    dict lappend copies $module [get_full_name $child]
  } elseif {![$child is_leaf]} {
    stop "[get_full_name $child] is an instance of $module, which is not among the levels given"
  }
}
$children finish
foreach module $partitions {
  if {![dict exists $copies $module]} {
    stop "no instance of $module in $top"
  }
}
set copy_names [concat {*}[dict values $copies]]

proc level_of {name} {
  foreach copy $::copy_names {
    if {[string first $copy/ $name] == 0} {
      return $copy
    }
  }
  return $::top
}

# parasitics, the top's and one file for each partition copy
set parasitic_reads {}
foreach module [dict keys $levels] {
  set dir [dict get $levels $module]
  set file [found [list $dir/parasitics/$corner.spef $dir/final.spef] "parasitics of $module"]
  if {$module eq $top} {
    lappend parasitic_reads [list $file]
  } else {
    foreach copy [dict get $copies $module] {
      lappend parasitic_reads [list $file -path $copy]
    }
  }
}

proc read_parasitics {} {
  foreach read $::parasitic_reads {
    set file [lindex $read 0]
    set channel [open $file]
    set divider /
    while {[gets $channel line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
        break
      }
    }
    close $channel
    sta::set_path_divider $divider
    sta::redirect_string_begin
    set failed [catch {read_spef {*}[lrange $read 1 end] $file} message]
    set text [sta::redirect_string_end]
    sta::set_path_divider /
    if {$failed || [regexp -line {^.*(Warning|Error).*$} $text line]} {
      if {$failed} {
        set line $message
      }
      stop "read_spef [lrange $read 1 end] $file: $line"
    }
  }
}
read_parasitics

# The port budgets count from the mean register arrival, which leaves out the clock pins of
# macros only where the arrival helper finds an OpenROAD database. OpenSTA has none, so the
# SRAM is named to the helper as a macro, as it is in sign-off's session.
namespace eval ::ord {
  proc get_db {} {
    return ::flat_macros
  }
}
proc ::flat_macros {method} {
  return [dict get {getLibs ::flat_macros getMasters ::flat_sram} $method]
}
proc ::flat_sram {method} {
  return [dict get [list isBlock 1 getName $::sram_cell] $method]
}

# func mode with the clocks as built
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
sta::redirect_string_begin
set failed [catch {source $sdc_file} message]
set text [sta::redirect_string_end]
puts -nonewline $text
if {$failed} {
  stop "$sdc_file: $message"
}
if {[regexp -line {^.*(Warning|Error).*$} $text line]} {
  stop "$sdc_file: $line"
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The SRAM view is typical only. The partitions' own constraints derate it by 10%, and the
# top's constraints do not name it, so the flat session applies the same derates.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$sram_cell]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$sram_cell]

# The port budgets read the clock arrivals, after which the timer keeps each net's reduced
# model and misses the constraints' loads, so the parasitics are read a second time.
read_parasitics

# annotation
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read report_parasitic_annotation"
}
# A spare's open output is listed as an unannotated driver, and is left out. A spare pin
# on a net still counts.
set spare_drivers 0
set unannotated_names {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[string match "${spare_prefix}*" [lindex [split $name /] end-1]]} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1 && [$pin net] eq "NULL"} {
      incr spare_drivers
      continue
    }
  }
  lappend unannotated_names $name
}
set unannotated [expr {$unannotated + $partial - $spare_drivers}]
set unannotated_names [lrange $unannotated_names 0 19]
if {$spare_drivers} {
  puts "flat: $corner $spare_drivers open spare outputs left out of the unannotated drivers"
}
if {$unannotated > $unannotated_max} {
  fault "unannotated $unannotated drivers, above $unannotated_max"
}

# setup and hold by launching and capturing level
set by_levels {}
foreach side {max min} {
  dict set worst $side [sta::worst_slack_cmd $side]
  dict set total $side [sta::total_negative_slack_cmd $side]
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set end_pin [$end pin]
    set start_pin [get_property $end startpoint]
    set from [expr {[$start_pin is_top_level_port] ? "port" : [level_of [get_full_name $start_pin]]}]
    set to [expr {[$end_pin is_top_level_port] ? "port" : [level_of [get_full_name $end_pin]]}]
    set key [list $from $to]
    set slack [$end slack]
    if {![dict exists $by_levels $key $side]} {
      dict set by_levels $key $side [list $slack 0.0 0 0 [get_full_name $start_pin] [get_full_name $end_pin]]
    }
    lassign [dict get $by_levels $key $side] least negative failing count start_name end_name
    if {$slack < $least} {
      set least $slack
      set start_name [get_full_name $start_pin]
      set end_name [get_full_name $end_pin]
    }
    if {$slack < 0} {
      set negative [expr {$negative + $slack}]
      incr failing
    }
    dict set by_levels $key $side [list $least $negative $failing [incr count] $start_name $end_name]
  }
}
set setup_ps [ps [dict get $worst max]]
set hold_ps [ps [dict get $worst min]]
if {[dict get $worst max] < 0} {
  fault "setup_ps $setup_ps below 0"
}
if {[dict get $worst min] < 0} {
  fault "hold_ps $hold_ps below 0"
}

# clock insertion, the mean of early and late at each register clock pin
set register_pins {}
foreach pin [all_registers -clock_pins] {
  dict set register_pins [get_full_name $pin] $pin
}
set sram_clock_pins {}
foreach instance $srams {
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[dict exists $register_pins [get_full_name $pin]]} {
      dict set sram_clock_pins [get_full_name $instance] $pin
    }
  }
  $pins finish
  if {![dict exists $sram_clock_pins [get_full_name $instance]]} {
    stop "[get_full_name $instance] has no clock pin among the registers"
  }
}
set insertion {}
set register_latency {}
set clocked {}
dict for {clock pins} [::clock_arrival::latencies [list $sram_cell]] {
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    set name [get_full_name $pin]
    set level [level_of $name]
    set times {}
    if {[dict exists $insertion $clock $level]} {
      set times [dict get $insertion $clock $level]
    }
    dict set insertion $clock $level [concat $times $time]
    dict set register_latency $clock [get_full_name [$pin instance]] $time
    dict set clocked $name 1
  }
}
# a spare flop's clock is tied
set unclocked {}
set spare_pins 0
dict for {name pin} $register_pins {
  if {![dict exists $clocked $name] && [[[$pin instance] liberty_cell] name] ne $sram_cell} {
    if {[string match "${spare_prefix}*" [get_name [$pin instance]]]} {
      incr spare_pins
    } else {
      lappend unclocked $name
    }
  }
}
if {$spare_pins} {
  puts "flat: $corner $spare_pins spare register clock pins get no clock, left out"
}
if {[llength $unclocked]} {
  fault "[llength $unclocked] register clock pins get no clock, first [lrange $unclocked 0 4]"
}
if {![dict exists $insertion core_clk]} {
  stop "core_clk reaches no register"
}

proc spread {times} {
  set times [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [list [llength $times] [lindex $times 0] $mean [lindex $times end]]
}

set summary_clocks {}
dict for {clock by_level} $insertion {
  lassign [spread [concat {*}[dict values $by_level]]] count least mean most
  dict set summary_clocks $clock [list $count $least $mean $most]
}
lassign [dict get $summary_clocks core_clk] count least mean most
set insertion_max [ps $most]
set skew [ps [expr {$most - $least}]]
if {$insertion_max > $insertion_max_ps} {
  fault "insertion_max_ps $insertion_max above $insertion_max_ps"
}
if {$skew > $skew_max_ps} {
  fault "skew_ps $skew above $skew_max_ps"
}
# The top's own run counts its port budgets from the mean of its own registers, and this
# run from the mean of every register. The two agree while the top's registers are
# balanced to the partitions'.
if {![dict exists $insertion core_clk $top]} {
  stop "core_clk reaches no register of $top itself"
}
set reference_offset [ps [expr {[lindex [spread [dict get $insertion core_clk $top]] 2] - $mean}]]
if {abs($reference_offset) > $reference_max_ps} {
  fault "reference_offset_ps $reference_offset beyond $reference_max_ps"
}

set ring_insertion_max none
set ring_skew none
if {[dict exists $summary_clocks ring_clk]} {
  lassign [dict get $summary_clocks ring_clk] count least mean most
  set ring_insertion_max [ps $most]
  set ring_skew [ps [expr {$most - $least}]]
  if {$ring_skew > $skew_max_ps} {
    fault "ring_skew_ps $ring_skew above $skew_max_ps"
  }
}

# SRAM clock against the registers that drive its inputs, and hold at its inputs
if {![llength $srams]} {
  stop "no $sram_cell instance in $top"
}
set sram_rows {}
set sram_hold none
set sram_insertion_max none
foreach instance $srams {
  set name [get_full_name $instance]
  set clock_pin [dict get $sram_clock_pins $name]
  set arrival [::clock_arrival::at_vertex [lindex [$clock_pin vertices] 0] rise]
  if {![dict exists $arrival core_clk]} {
    fault "$name: core_clk does not reach its clock pin"
    continue
  }
  set sram_time [lindex [dict values [dict get $arrival core_clk]] 0]
  if {$sram_insertion_max eq "none" || [ps $sram_time] > $sram_insertion_max} {
    set sram_insertion_max [ps $sram_time]
  }
  set inputs {}
  set least ""
  set least_pin ""
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {$pin eq $clock_pin || [sta::pin_direction $pin] ne "input"} {
      continue
    }
    lappend inputs $pin
    # an input without a hold check reads as an infinite slack
    set slack [sta::time_ui_sta [get_property $pin slack_min]]
    if {$slack < 1e-6 && ($least eq "" || $slack < $least)} {
      set least $slack
      set least_pin [get_full_name $pin]
    }
  }
  $pins finish
  if {$least eq ""} {
    fault "$name: no hold check on any input"
    continue
  }
  set drivers {}
  foreach register [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set register_name [get_full_name $register]
    if {[dict exists $register_latency core_clk $register_name]} {
      lappend drivers [dict get $register_latency core_clk $register_name]
    }
  }
  if {![llength $drivers]} {
    fault "$name: no core_clk register drives its inputs"
    continue
  }
  set earliest [tcl::mathfunc::min {*}$drivers]
  set latest [tcl::mathfunc::max {*}$drivers]
  lappend sram_rows [list $name [ps $sram_time] [llength $drivers] [ps $earliest] [ps $latest] \
    [ps [expr {$earliest - $sram_time}]] [ps [expr {$latest - $sram_time}]] [ps $least] $least_pin]
  if {$sram_hold eq "none" || [ps $least] < $sram_hold} {
    set sram_hold [ps $least]
  }
  if {$least < 0} {
    fault "$name: hold [ps $least] ps at $least_pin"
  }
}
if {$sram_insertion_max ne "none" && $sram_insertion_max > $insertion_max_ps} {
  fault "sram_insertion_max_ps $sram_insertion_max above $insertion_max_ps"
}

# report
set verdict [expr {[llength $faults] ? "FAIL" : "PASS"}]
set line [list flat: $corner setup_ps $setup_ps tns_ps [ps [dict get $total max]] hold_ps $hold_ps \
  hold_tns_ps [ps [dict get $total min]] insertion_max_ps $insertion_max skew_ps $skew reference_offset_ps $reference_offset \
  sram_insertion_max_ps $sram_insertion_max ring_insertion_max_ps $ring_insertion_max ring_skew_ps $ring_skew \
  sram_hold_ps $sram_hold unannotated $unannotated $verdict]
set report $out_dir/$corner.rpt
set channel [open $report w]
puts $channel [join $line " "]
puts $channel ""
puts $channel "corner $corner, mode func, constraints $sdc_file"
dict for {module netlist} $netlists {
  puts $channel "level $module: $netlist"
}
foreach read $parasitic_reads {
  puts $channel "parasitics: $read"
}
dict for {module names} $copies {
  puts $channel "copies of $module: $names"
}
puts $channel "unannotated drivers: $unannotated"
foreach name $unannotated_names {
  puts $channel "  $name"
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $channel "port budgets from: [join [split $key ,] { at }]"
}
foreach message $faults {
  puts $channel "FAIL $message"
}

puts $channel "\nslack by launching and capturing level, each endpoint under its worst path (ps)"
puts $channel [format "%-12s %-12s %9s %11s %8s %9s %11s %8s %9s" from to setup setup_tns failing hold hold_tns failing endpoints]
foreach key [lsort [dict keys $by_levels]] {
  set fields [list {*}$key]
  set count 0
  foreach side {max min} {
    if {[dict exists $by_levels $key $side]} {
      lassign [dict get $by_levels $key $side] least negative failing count
      lappend fields [ps $least] [ps $negative] $failing
    } else {
      lappend fields - - -
    }
  }
  puts $channel [format "%-12s %-12s %9s %11s %8s %9s %11s %8s %9s" {*}$fields $count]
}

puts $channel "\nclock insertion by level (ps, mean of early and late)"
puts $channel [format "%-10s %-12s %9s %8s %8s %8s %8s" clock level registers min mean max skew]
dict for {clock by_level} $insertion {
  foreach level [concat [list $top] $copy_names all] {
    if {$level eq "all"} {
      set times [concat {*}[dict values $by_level]]
    } elseif {[dict exists $by_level $level]} {
      set times [dict get $by_level $level]
    } else {
      continue
    }
    lassign [spread $times] count least mean most
    puts $channel [format "%-10s %-12s %9d %8s %8s %8s %8s" $clock $level $count [ps $least] [ps $mean] [ps $most] \
      [ps [expr {$most - $least}]]]
  }
}

puts $channel "\nSRAM clock against the registers driving its inputs, and hold at its inputs (ps)"
puts $channel [format "%-34s %8s %8s %9s %8s %8s %8s %8s  %s" sram clock drivers earliest latest lead_min lead_max hold pin]
foreach row $sram_rows {
  puts $channel [format "%-34s %8s %8s %9s %8s %8s %8s %8s  %s" {*}$row]
}
close $channel

# worst paths, overall and between levels
set cross {}
dict for {key sides} $by_levels {
  lassign $key from to
  if {$from ne $to && $from ne "port" && $to ne "port"} {
    lappend cross $key
  }
}
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
foreach key $cross {
  foreach side {max min} {
    if {[dict exists $by_levels $key $side]} {
      lassign [dict get $by_levels $key $side] least negative failing count start_name end_name
      report_checks -path_delay $side -from [get_pins $start_name] -to [get_pins $end_name] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $report
    }
  }
}

puts [join $line " "]
if {[llength $faults]} {
  exit 1
}
