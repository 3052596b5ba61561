# the grade bank keeps the release bank's cts script
source flow/fib_bank/cts.tcl
