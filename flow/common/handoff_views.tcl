source flow/common/flow.tcl
source flow/common/backend.tcl

set corner $::env(CORNER)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

# One corner a session, as for the partitions' views. The partitions come in as the views
# of the revision being handed off, at the same corner, in place of the level's settings.
suppress_message STA 1212
set macro_libs {}
set tag [dict get {slow SS fast FF typ TT} $corner]
foreach file [library_files slow] {
  read_liberty [string map [list _SS_ _${tag}_] $file]
}
foreach file $::env(MACRO_LIBS) {
  read_liberty $file
}
read_db $::env(ODB)
read_spef $::env(SPEF)

read_view_constraints

write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
puts "handoff: $level $corner view from $::env(ODB) with $::env(MACRO_LIBS)"
