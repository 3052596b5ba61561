# the 1.1 GHz grade's dispatch keeps the release's pins script
source flow/fib_dispatch/pins.tcl
