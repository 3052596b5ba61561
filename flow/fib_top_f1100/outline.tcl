# the 1.1 GHz grade's top keeps the release's outline script
source flow/fib_top/outline.tcl
