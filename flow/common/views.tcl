source flow/common/flow.tcl
source flow/common/backend.tcl

set corner $::env(CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# One corner a session, because with several loaded every view takes the slow corner's
# clock-to-output and hides hold misses at the top.
set tag [dict get {slow SS fast FF typ TT} $corner]
foreach file [library_files slow] {
  if {[string match $::kit_dir/lib/NLDM/asap7sc7p5t_* $file]} {
    set file [string map [list _SS_ _${tag}_] $file]
  }
  read_liberty $file
}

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
  error "views: [dict size $twice] cells defined by two libraries, first [lrange $twice 0 3]"
}

read_db $build_dir/final.odb
read_spef $build_dir/final.spef

read_view_constraints

write_timing_model -library_name ${level}_$corner $view_dir/${level}_$corner.lib

# The view's clock tree arcs give the earliest and latest paths, and the earliest goes to an
# SRAM, so the top balances its registers to the registers' mean, written beside the view.
lassign [::clock_arrival::measure core_clk] clock pins means
if {[dict size $means] != 1} {
  error "views: no register latency of core_clk at $corner"
}
set channel [open $view_dir/${level}_$corner.latency w]
puts $channel [format "core_clk registers %d mean_ps %.1f" [dict size $pins] [expr {[lindex [dict values $means] 0] * 1e12}]]
close $channel
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$level.lef
}
puts "views: $level $corner"
