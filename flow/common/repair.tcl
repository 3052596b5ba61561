source flow/common/flow.tcl
source flow/common/backend.tcl
open_stage repair {slow fast}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_built_constraints
estimate_parasitics -placement
report_corners repair_start

# Hold is repaired 15 ps beyond the limit: hold inside a partition reads 4 to 6 ps worse in
# flat timing than alone, and extracted wires cost the fast corner another 7 ps or so.
level_script place

# The top's inputs have no hold budget outside (a minimum input delay of 0) against about
# 460 ps of derated register latency, so some 500 of its port paths need hold buffers, more
# than the resizer's default share of the design.
set hold_buffer_option {}
if {[info exists hold_buffer_percent]} {
  set hold_buffer_option [list -max_buffer_percent $hold_buffer_percent]
}
if {![info exists setup_repair_margin]} {
  set setup_repair_margin 20
}
set wire_option {}
if {[info exists max_wire_length]} {
  set wire_option [list -max_wire_length $max_wire_length]
}
repair_design -slew_margin 20 -cap_margin 20 {*}$wire_option
repair_timing -setup -repair_tns 100 -setup_margin $setup_repair_margin
repair_timing -hold -hold_margin 15 {*}$hold_buffer_option
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement

report_clock_arrivals repair
report_stage repair 1
report_corners repair
save_stage repair
