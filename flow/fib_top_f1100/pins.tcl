# the 1.1 GHz grade's top keeps the release's pins script
source flow/fib_top/pins.tcl
