# the grade bank keeps the release bank's macros script
source flow/fib_bank/macros.tcl
