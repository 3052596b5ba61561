source flow/fib_bank/settings.tcl

# floorplan
# The outline, pins and SRAM places are the revision B bank's, whose core width came from
# the release's synthesized area, so the width is fixed here rather than derived again.
set core_width 140.940

# spare cells
# 2% of the revision B bank's 3,142.1 um2 of routed cells in clusters of 2.858 um2, one of
# them at the hit term and one at each key channel's half compares
set spare_clusters 22
set spare_anchors {u_hit_select.resp_* u_upper_channel.match* u_lower_channel.match*}
