# the 1.1 GHz grade's top keeps the release's grt_stage script
source flow/fib_top/grt_stage.tcl
