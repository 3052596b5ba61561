set mode $::env(MODE)
set ::env(SIGNOFF_MODE) $mode
source flow/common/flow.tcl
source flow/common/backend.tcl

# The 1.1 GHz grade's bank keeps the release's settings and reads the grade's constraints.
if {[info exists ::env(HANDOFF_SDC)]} {
  set sdc_files [list $::env(HANDOFF_SDC)]
}

read_libraries {slow fast}
read_db $::env(ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set_wire_rc_layers
read_built_constraints

# Written out by the timer, so the file has the mode's case analysis and budgets resolved
# and reads without the project's scripts.
write_sdc -no_timestamp $::env(OUT)
puts "handoff: $level $mode constraints from $::env(ODB)"
