source flow/common/flow.tcl

read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(OUT)
puts "handoff: $level abstract from $::env(ODB)"
