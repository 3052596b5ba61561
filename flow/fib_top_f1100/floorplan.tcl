# the 1.1 GHz grade's top keeps the release's floorplan script
source flow/fib_top/floorplan.tcl
