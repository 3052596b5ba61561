set corner $::env(CORNER)
set folder $::env(HANDOFF_FOLDER)
set work_dir $::env(BUILD_DIR)
set levels $::env(VIEW_LEVELS)
set top [lindex $levels 0]
set sram_cell fakeram_256x128
file mkdir $work_dir

proc stop {message} {
  puts "views: $::top $::corner FAIL $message"
  exit 1
}

proc found {file} {
  if {![file exists $file]} {
    stop "$file missing"
  }
  return $file
}

# the top's constraints, or the grade's
set view_sdc flow/$top/$top.sdc
if {[info exists ::env(VIEW_SDC)]} {
  set view_sdc $::env(VIEW_SDC)
}
found $view_sdc

# kit libraries of the corner, and the SRAM's typical view
suppress_msg 1212
set tag [dict get {slow SS typ TT fast FF} $corner]
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty [found $kit_dir/asap7sc7p5t_$name]
  }
  # The kit conditions the clock gate's clock arc on its enables, which stops the clock at a
  # gate whose enable is held. Sign-off and flat timing read the arc without the condition.
  set source [found $kit_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib]
  set channel [open $source]
  set text [string map [list {when : "(ENA) + (!ENA * SE)";} {}] [read $channel]]
  close $channel
  set copy $work_dir/[file tail $source]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
read_liberty [found $kit_dir/$sram_cell.lib]

# a cell defined twice would link to whichever library came last
set owners {}
set libraries [sta::liberty_library_iterator]
while {[$libraries has_next]} {
  set library [$libraries next]
  foreach cell [$library find_liberty_cells_matching * 0 0] {
    dict lappend owners [get_name $cell] [$library name]
  }
}
$libraries finish
set twice [dict filter $owners script {cell names} {expr {[llength $names] > 1}}]
if {[dict size $twice]} {
  stop "[dict size $twice] cells defined by two libraries, first [lrange $twice 0 3]"
}
puts "views: $top $corner [dict size $owners] cells from [llength [lsort -unique [concat {*}[dict values $owners]]]] libraries"

# netlists, partitions first
foreach level [lreverse $levels] {
  read_verilog [found $folder/$level/$level.v]
}
if {![link_design $top]} {
  stop "link_design $top failed"
}
set unlinked 0
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    incr unlinked
  }
}
if {$unlinked} {
  stop "$unlinked instances not linked to a library cell"
}

# parasitics, the top's and one file for each partition copy
set copies {}
set children [[sta::top_instance] child_iterator]
while {[$children has_next]} {
  set child [$children next]
  set module [[$child cell] name]
  if {$module in $levels} {
    dict lappend copies $module [get_full_name $child]
  }
}
$children finish
set parasitic_reads {}
foreach level $levels {
  set spef [found $folder/$level/${level}_$corner.spef]
  if {$level eq $top} {
    lappend parasitic_reads [list $spef]
  } elseif {![dict exists $copies $level]} {
    stop "no instance of $level in $top"
  } else {
    foreach path [dict get $copies $level] {
      lappend parasitic_reads [list $spef -path $path]
    }
  }
}

proc read_parasitics {} {
  foreach read $::parasitic_reads {
    sta::redirect_string_begin
    set failed [catch {read_spef {*}[lrange $read 1 end] [lindex $read 0]} message]
    set text [sta::redirect_string_end]
    if {$failed || [regexp -line {^.*(Warning|Error).*$} $text message]} {
      stop "read_spef $read: $message"
    }
  }
}
read_parasitics

# Constraints with scan_en left free, so that the view carries the functional and the shift
# paths at each port. The clock ports are driven ideally, because the parent level drives
# them from its own tree.
proc read_view_sdc {stubs} {
  foreach command $stubs {
    rename ::$command ::view_$command
    proc ::$command {args} {}
  }
  set ::env(SIGNOFF_MODE) flow
  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch {uplevel #0 [list source $::view_sdc]} message]
  set text [sta::redirect_string_end]
  foreach command $stubs {
    rename ::$command {}
    rename ::view_$command ::$command
  }
  if {$failed || [regexp -line {^.*(Warning|Error).*$} $text message]} {
    stop "$::view_sdc: $message"
  }
  foreach clock [all_clocks] {
    set_propagated_clock $clock
  }
}
