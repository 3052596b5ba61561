# the 1.1 GHz grade's top keeps the release's final_stage script
source flow/fib_top/final_stage.tcl
