# the 1.1 GHz grade's dispatch keeps the release's floorplan script
source flow/fib_dispatch/floorplan.tcl
