# the grade bank keeps the release bank's pdn script
source flow/fib_bank/pdn.tcl
