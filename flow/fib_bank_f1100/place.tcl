# the grade bank keeps the release bank's place script
source flow/fib_bank/place.tcl
