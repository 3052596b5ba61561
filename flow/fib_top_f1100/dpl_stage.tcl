source flow/common/flow.tcl
open_stage dpl

estimate_parasitics -placement
repair_design
level_script place

# The top's port and partition output buffers go beside their pins, some of them into the
# blocked channels by the dispatch, and legalization moves them out again. They are
# legalized ahead of the spares, which must reach every cell where it will stand.
detailed_placement
source flow/common/spares.tcl
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
estimate_parasitics -placement

report_stage dpl
save_stage dpl
