# the grade bank keeps the release bank's port order script
source flow/fib_bank/port_order.tcl
