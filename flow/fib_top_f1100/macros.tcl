# the 1.1 GHz grade's top keeps the release's macros script
source flow/fib_top/macros.tcl
