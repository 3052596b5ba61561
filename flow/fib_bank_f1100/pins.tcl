# the grade bank keeps the release bank's pins script
source flow/fib_bank/pins.tcl
