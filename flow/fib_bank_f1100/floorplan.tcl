# the grade bank keeps the release bank's floorplan script
source flow/fib_bank/floorplan.tcl
