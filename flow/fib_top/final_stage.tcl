source flow/common/flow.tcl
source flow/common/backend.tcl
source flow/common/scan_chains.tcl
set stages [concat $stages final]
open_stage final {slow fast}

# Threshold-voltage swaps on the routed top
# The last setup, hold and slew misses after detailed routing are a few paths, and cells of
# one size share their footprint and pins across the three flavours, so they are mended by
# swapping flavours on the routed database: faster on setup paths and slow drivers, slower
# on hold paths. The wires stay as they are.
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/14_drt.spef
}
read_built_constraints
report_corners eco_start

set block [ord::get_db_block]
source flow/fib_top/clock_balance.tcl
clock_balance
report_clock_arrivals balance

set faster {R L L SL SL SL}
set slower {SL L L R R R}

# instances that drive a pin of the failing paths, flops and clock cells left out
proc path_instances {args} {
  utl::teeStringBegin
  report_checks {*}$args -format full -digits 1
  set text [utl::teeStringEnd]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {\s([A-Za-z0-9_]+)/Y \(([A-Za-z0-9_]+)_ASAP7_75t_(L|R|SL)\)} $line -> inst cell flavor]} {
      if {![regexp {^clk|^ICG|^DFF|^SDF} $inst$cell]} {
        lappend found $inst
      }
    }
  }
  return [lsort -unique $found]
}

proc slew_drivers {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set found {}
  foreach line [split $text \n] {
    if {[regexp {^\s*([A-Za-z0-9_]+)/Y\s} $line -> inst]} {
      lappend found $inst
    }
  }
  return [lsort -unique $found]
}

proc swap_flavor {inst_name steps} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    return 0
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> cell flavor]} {
    return 0
  }
  set next [dict get $steps $flavor]
  if {$next eq $flavor} {
    return 0
  }
  set new_master [[ord::get_db] findMaster ${cell}_ASAP7_75t_$next]
  if {$new_master eq "NULL"} {
    return 0
  }
  $inst swapMaster $new_master
  return 1
}

# the clock leaf of a register that misses hold, so that a faster leaf clocks it earlier
proc hold_leaves {} {
  utl::teeStringBegin
  report_checks -corner fast -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1 -format end
  set text [utl::teeStringEnd]
  set block [ord::get_db_block]
  set found {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)/D\s} $line -> name]} {
      continue
    }
    set inst [$block findInst [string map {[ \[ ] \]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend found [[$iterm getInst] getName]
      }
    }
  }
  return [lsort -unique $found]
}

set swaps 0
for {set round 0} {$round < 4} {incr round} {
  set setup_cells [path_instances -corner slow -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1]
  set hold_cells [path_instances -corner fast -path_delay min -slack_max 0 -group_path_count 50 -endpoint_path_count 1]
  set slew_cells [slew_drivers]
  set changed 0
  foreach inst [lsort -unique [concat $setup_cells $slew_cells]] {
    incr changed [swap_flavor $inst $faster]
  }
  foreach inst $hold_cells {
    if {$inst ni $setup_cells && $inst ni $slew_cells} {
      incr changed [swap_flavor $inst $slower]
    }
  }
  if {!$changed} {
    foreach inst [hold_leaves] {
      incr changed [swap_flavor $inst $faster]
    }
  }
  puts "eco: round $round, [llength $setup_cells] setup, [llength $hold_cells] hold and [llength $slew_cells] slew cells, $changed swaps"
  incr swaps $changed
  if {!$changed} {
    break
  }
}
report_corners eco swaps $swaps
level_script final_eco

# Plain fill of each flavour closes every row, taps stay where they are. Decap is left
# out, because its metal, added after routing, can break spacing to the wires.
filler_placement [concat {*}[lmap flavor $vt_flavors {list FILLERxp5_ASAP7_75t_$flavor FILLER_ASAP7_75t_$flavor}]]
global_connect
check_placement -verbose
check_supplies

check_scan_chains [level_chains $design_name] $build_dir/final_scan_chains

# database, DEF and netlist ahead of extraction, which drops the router's patches
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $build_dir/final.v

define_process_corner -ext_model_index 0 rcx
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/final.spef
}
set_propagated_clock [all_clocks]
read_built_constraints
write_sdc -no_timestamp $build_dir/final.sdc

report_clock_arrivals final
report_stage final 1
report_corners final
