# the 1.1 GHz grade's top keeps the release's pdn script
source flow/fib_top/pdn.tcl
