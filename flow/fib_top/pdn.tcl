add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and channel straps for the top's own cells
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 crosses the partitions and picks up their M6 straps. Sign-off draws a partition's
# current from the middle of each of its supply pins, so a VDD strap covers the middle of
# every bank with a VSS strap about 0.2 um to its west, in pairs every 4.09 um. At that
# pitch no pair comes within 0.9 um of a partition's edge beside a channel. A strap across
# the dispatch's west edge left four shorts to its pins at detailed routing.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bank_middles {}
foreach name {u_bank0 u_bank2} {
  set box [[$block findInst $name] getBBox]
  lappend bank_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set m7_width 0.544
set m7_gap 0.1
set m7_overlap 0.1
set m7_pitch [expr {([lindex $bank_middles 1] - [lindex $bank_middles 0]) / 49.0}]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset [expr {fmod([lindex $bank_middles 0] - $m7_overlap - $m7_gap - $m7_width / 2.0 - $core_x, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch -offset $m7_offset -snap_to_grid

# M8 and M9 carry no signals
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.5 -pitch 5.0 -offset 2.0

# M9 comes in groups of three straps under each bump column, VSS columns halfway between
# the VDD ones
set bump_x [list $bump_first [expr {$bump_first + $bump_offset}]]
foreach net {VDD VSS} first $bump_x {
  foreach step [list -$bump_strap_spread 0 $bump_strap_spread] {
    set offset [expr {fmod($first + $step - 0.8, $bump_pitch)}]
    add_pdn_stripe -grid core -layer M9 -width 1.6 -pitch $bump_pitch -offset $offset -nets $net
  }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default V6 and V7 arrays break the cut spacing rule (45 nm), and V8 arrays the
# wire checks, so each connection gets its own cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partitions: their M6 supply pins join the top's M7 straps
define_pdn_grid -name partitions -macro -cells {fib_bank fib_dispatch} -voltage_domains CORE \
  -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

pdngen

# the M7 pair over the middle of each partition, and no strap at its edges beside a channel
set edge_clearance 0.9
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  foreach net {VDD VSS} {
    set nearest ""
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
          continue
        }
        foreach edge [list [$box xMin] [$box xMax]] {
          set die_box [$block getDieArea]
          if {$edge - [$die_box xMin] < 5 * $dbu || [$die_box xMax] - $edge < 5 * $dbu} {
            continue
          }
          if {[$wire xMin] - $edge_clearance * $dbu < $edge && $edge < [$wire xMax] + $edge_clearance * $dbu} {
            error "pdn: an M7 $net strap stands within $edge_clearance um of an edge of [$inst getName]"
          }
        }
        set gap [expr {max([$wire xMin] / double($dbu) - $middle, $middle - [$wire xMax] / double($dbu), 0.0)}]
        if {$nearest eq "" || $gap < $nearest} {
          set nearest $gap
        }
      }
    }
    puts [format "pdn: %s %s M7 strap %.3f um from the middle" [$inst getName] $net $nearest]
    if {[string match u_bank* [$inst getName]] && $nearest > [dict get {VDD 0.0 VSS 0.25} $net]} {
      error "pdn: the $net strap over [$inst getName] misses its middle by $nearest um"
    }
  }
}

# the bump list for signoff, and every feed point on an M9 strap of its net
set die [$block getDieArea]
set sources $build_dir/power_sources.toml
exec python3 flow/fib_top/bumps.py --settings $level_dir/settings.tcl --out $sources \
  --die [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]

set missed 0
set count 0
set net ""
set channel [open $sources]
foreach line [split [read $channel] \n] {
  if {[regexp {^sources\.(\w+)} $line -> net]} {
    continue
  }
  if {![regexp {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $line -> x y]} {
    continue
  }
  incr count
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr missed
    puts "pdn: feed point of $net at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) is on no M9 strap"
  }
}
close $channel
if {$missed || !$count} {
  error "pdn: $missed of $count feed points miss the M9 straps"
}
puts "pdn: $count feed points on the M9 straps"

# sign-off reads the committed copy of the bump list, which must match this die
if {[catch {exec cmp $sources signoff/$level.bumps.toml}]} {
  error "pdn: signoff/$level.bumps.toml differs from the bumps of this die, write it again with flow/fib_top/bumps.py"
}
