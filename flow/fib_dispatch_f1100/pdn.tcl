# the 1.1 GHz grade's dispatch keeps the release's pdn script
source flow/fib_dispatch/pdn.tcl
