source flow/common/flow.tcl
set check $::env(PREFIX_CHECK)
set flop $::env(PREFIX_FLOP)

proc verdict {failed message} {
  puts "$::check: [expr {$failed ? "FAIL" : "PASS"}] $message"
  exit $failed
}

# check_setup as every stage runs it
if {$check eq "constraints"} {
  read_libraries
  read_db $::env(PREFIX_ODB)
  set_wire_rc_layers
  read_constraints
  if {[catch {check_constraints} message]} {
    verdict 1 $message
  }
  verdict 0 "check_setup clean apart from spare pins"
}

read_db $::env(PREFIX_ODB)
set block [ord::get_db_block]
source flow/common/scan_chains.tcl

# the stitch stage's flop list, and the clock port of each flop in it
if {$check eq "scan_flops"} {
  set flops [scan_flops]
  set spares [lmap inst $flops {expr {[is_spare [$inst getName]] ? [$inst getName] : [continue]}}]
  if {[llength $spares]} {
    verdict 1 "spares listed: [lrange $spares 0 4]"
  }
  if {[lsearch -exact [lmap inst $flops {$inst getName}] $flop] >= 0} {
    puts "$check: $flop listed"
  }
  foreach inst $flops {
    if {[catch {clock_domain $inst} message]} {
      verdict 1 $message
    }
  }
  verdict 0 "[llength $flops] flops listed, each with a clock port"
}

# the chain check of the stitch, final and ECO stages
if {$check eq "chains"} {
  if {[catch {check_scan_chains [level_chains $design_name] $::env(PREFIX_OUT)/chains} message]} {
    verdict 1 $message
  }
  verdict 0 "every scan flop in one chain"
}

# The stitch stage's buffer removal, taken from its script, on the named buffer with its
# output on a net of its own. The spare is dont_touch, which the edit must clear first.
if {$check eq "unloaded_buffer"} {
  set channel [open flow/common/stitch.tcl]
  set text [read $channel]
  close $channel
  set start [string first "proc unloaded_buffer " $text]
  if {$start < 0} {
    error "no unloaded_buffer in flow/common/stitch.tcl"
  }
  set end [string first "\n\}\n" $text $start]
  eval [string range $text $start [expr {$end + 2}]]

  set name $::env(PREFIX_BUFFER)
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  $inst setDoNotTouch 0
  set net [odb::dbNet_create $block ${name}_open]
  [$inst findITerm Y] connect $net
  set found [unloaded_buffer $net]
  if {$found ne ""} {
    verdict 1 "removal would take [$found getName] ([[$found getMaster] getName])"
  }
  verdict 0 "$name kept"
}

error "unknown check $check"
