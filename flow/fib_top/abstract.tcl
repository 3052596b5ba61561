source flow/common/flow.tcl

set corner $::env(CORNER)
set out_dir $::env(ABSTRACT_DIR)
file mkdir $out_dir

# One corner a session, because with several loaded every view takes the slow corner's
# clock-to-output and hides hold misses at the top.
set tag [dict get {slow SS fast FF typ TT} $corner]
foreach file [library_files slow] {
  if {[string match $::kit_dir/lib/NLDM/asap7sc7p5t_* $file]} {
    set file [string map [list _SS_ _${tag}_] $file]
  }
  read_liberty $file
}
read_db $::env(SOURCE)
set_wire_rc_layers
read_constraints

# A placed database has no clock tree yet, so its views take the planned internal
# latency from clock pin to register and are estimates until the tree is built.
set planned_latency 300
set built [llength [get_cells -quiet {clkbuf_* clkload*}]]
if {$built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency $planned_latency [get_clocks core_clk]
}
set_clock_latency -source 0 [all_clocks]

# Wires are estimated once the clock is propagated. Estimated before, a built tree's nets
# take no clock parasitics, and the dispatch's trial view read 235.5 ps of register latency
# where its own stage reported 302.0 ps.
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner $out_dir/${level}_$corner.lib

# registers' mean latency for the top's balance, the planned figure before the tree
set mean_ps $planned_latency
set count 0
if {$built} {
  lassign [::clock_arrival::measure core_clk] clock pins means
  if {[dict size $means] != 1} {
    error "abstract: no register latency of core_clk at $corner"
  }
  set mean_ps [expr {[lindex [dict values $means] 0] * 1e12}]
  set count [dict size $pins]
}
set channel [open $out_dir/${level}_$corner.latency w]
puts $channel [format "core_clk registers %d mean_ps %.1f" $count $mean_ps]
close $channel

# An output that the partition ties off (a scan chain not yet stitched) has no arc in the
# view, so the top would see an unconstrained port. It becomes a constant instead.
set tied {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[regexp {^TIE(LO|HI)} $master -> value]} {
      dict set tied [$bterm getName] [expr {$value eq "HI" ? 1 : 0}]
      break
    }
    if {![string match BUF* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set channel [open $out_dir/${level}_$corner.lib]
set text [read $channel]
close $channel
dict for {name value} $tied {
  set pattern "pin(\"$name\") \{\n      direction : output;\n"
  set text [string map [list $pattern "$pattern      function : \"$value\";\n"] $text]
}

# Without a tree the clock pin's tree paths measure the port driver on the bare clock net.
# The top takes them as the partition's insertion delay, so they carry the planned latency
# that the arcs already contain.
if {!$built} {
  regsub -all {(_clock_tree_path;\s+cell_rise\(scalar\) \{\s+values\(")[-0-9.]+("\);\s+\}\s+cell_fall\(scalar\) \{\s+values\(")[-0-9.]+} \
    $text "\\1$planned_latency\\2$planned_latency" text
}
set channel [open $out_dir/${level}_$corner.lib w]
puts -nonewline $channel $text
close $channel
if {[dict size $tied]} {
  puts "abstract: tied outputs [dict keys $tied]"
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
}
puts "abstract: $level $corner from $::env(SOURCE), clock tree [expr {$built ? "built" : "planned at $planned_latency ps"}]"
