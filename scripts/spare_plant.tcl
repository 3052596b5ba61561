read_db $::env(PLANT_IN)
set block [ord::get_db_block]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "plant: no instance $name"
  }
  return $inst
}

# renames, as pairs of old and new names
if {[info exists ::env(PLANT_RENAME)]} {
  foreach {old new} $::env(PLANT_RENAME) {
    [find_inst $old] rename $new
    puts "plant: $old renamed $new"
  }
}

# One input taken off its tie net. OpenDB refuses to disconnect a pin of a dont_touch
# instance or net, so both flags are cleared for the edit and set again.
if {[info exists ::env(PLANT_FLOAT)]} {
  lassign [split $::env(PLANT_FLOAT) /] name pin
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "plant: $name/$pin is not connected"
  }
  set net [$iterm getNet]
  set inst_flag [$inst isDoNotTouch]
  set net_flag [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $inst_flag
  $net setDoNotTouch $net_flag
  puts "plant: $name/$pin taken off [$net getName]"
}

write_db $::env(PLANT_OUT)
