source flow/common/flow.tcl
open_stage dpl

estimate_parasitics -placement
repair_design
level_script place
source flow/common/spares.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement

report_stage dpl
save_stage dpl
