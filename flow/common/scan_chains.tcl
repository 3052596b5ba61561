# chains that each level stitches itself, with their clocks as the RTL declares them
proc level_chains {design} {
  return [dict get {
    fib_bank {0 core_clk 1 core_clk}
    fib_dispatch {0 core_clk 1 core_clk}
    fib_top {10 core_clk 11 ring_clk}
  } $design]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# clock port that reaches a register, through clock buffers, inverters and gates
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      break
    }
    set source [$driver getInst]
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$source findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$source findITerm A] getNet]
    } else {
      break
    }
  }
  error "scan: no clock port found for [$inst getName]"
}

# every scan flop but the spares, whose clock and inputs are tied
proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![is_spare [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Scan inputs and scan_out ports that a net reaches through buffers and inverters, each
# with the number of inverters on the way. Functional loads are passed over.
proc scan_loads {net {inversions 0} {depth 0}} {
  set found {}
  if {$depth > 32} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out*} [$bterm getName]]} {
      lappend found [list port [$bterm getName] $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inversions]
    } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set step [expr {[string match INV* $master] ? 1 : 0}]
        lappend found {*}[scan_loads $output [expr {$inversions + $step}] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# Follows the chain from scan_in[index] to scan_out[index]. Returns the flops, each with
# the parity of the inversions between the scan_in pin and the value that it stores, and
# the parity at scan_out.
proc trace_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set inversions 0
  set chain {}
  set seen {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan: chain $index has [llength $loads] scan loads at net [$net getName] after [llength $chain] flops"
    }
    lassign [lindex $loads 0] kind object step
    set inversions [expr {$inversions + $step}]
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        error "scan: chain $index ends at $object"
      }
      return [list $chain [expr {$inversions % 2}]]
    }
    if {[dict exists $seen [$object getName]]} {
      error "scan: chain $index loops at [$object getName]"
    }
    dict set seen [$object getName] 1
    lappend chain [list $object [expr {$inversions % 2}]]
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan: chain $index stops at [$object getName], whose QN is open"
    }
    incr inversions
  }
}

# Every scan flop must sit in exactly one declared chain, with the chain's clock, and no
# chain may end on the first stage of a synchronizer. Writes the order and the inversions.
proc check_scan_chains {chain_clocks prefix} {
  set placed {}
  set lengths {}
  set faults 0
  set json [open $prefix.json w]
  set csv [open $prefix.csv w]
  puts $csv "chain,position,instance,clock,stored_inversion"
  puts $json "\{\n  \"chains\": \["
  set first 1
  dict for {index clock} $chain_clocks {
    lassign [trace_chain $index] chain output_inversion
    set position 0
    set last ""
    foreach link $chain {
      lassign $link flop inversion
      set name [$flop getName]
      set domain [clock_domain $flop]
      if {$domain ne $clock} {
        puts "scan: $name in chain $index is clocked by $domain, not $clock"
        incr faults
      }
      if {[dict exists $placed $name]} {
        puts "scan: $name is in chains [dict get $placed $name] and $index"
        incr faults
      }
      dict set placed $name $index
      puts $csv "$index,$position,$name,$domain,$inversion"
      set last $name
      incr position
    }
    if {[regexp {\.stage1(\[[0-9]+\])?\$} $last]} {
      puts "scan: chain $index ends on the synchronizer stage $last"
      incr faults
    }
    dict set lengths $index [llength $chain]
    puts $json [format "%s    \{\"index\": %d, \"clock\": \"%s\", \"length\": %d, \"scan_out_inverted\": %s, \"last\": \"%s\"\}" \
      [expr {$first ? "" : ","}] $index $clock [llength $chain] [expr {$output_inversion ? "true" : "false"}] $last]
    set first 0
    puts "scan: chain $index ($clock) [llength $chain] flops, scan_out [expr {$output_inversion ? "inverted" : "not inverted"}]"
  }
  puts $json "  \]\n\}"
  close $json
  close $csv
  set total [llength [scan_flops]]
  if {[dict size $placed] != $total} {
    puts "scan: [expr {$total - [dict size $placed]}] of $total scan flops are in no chain"
    incr faults
  }
  foreach clock [lsort -unique [dict values $chain_clocks]] {
    set sizes {}
    dict for {index chain_clock} $chain_clocks {
      if {$chain_clock eq $clock} {
        lappend sizes [dict get $lengths $index]
      }
    }
    if {[tcl::mathfunc::max {*}$sizes] - [tcl::mathfunc::min {*}$sizes] > 1} {
      puts "scan: $clock chains are unbalanced ($sizes)"
      incr faults
    }
  }
  if {$faults} {
    error "scan: $faults chain faults"
  }
}
