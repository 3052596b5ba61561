# the 1.1 GHz grade's top keeps the release's cts_stage script
source flow/fib_top/cts_stage.tcl
