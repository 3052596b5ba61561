set corner $::env(GAP_CORNER)
set out_file $::env(GAP_OUT)
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tag [dict get {slow SS fast FF typ TT} $corner]

# kit libraries at the corner, the clock gate's clock arc read without its condition as in
# scripts/flat_timing.tcl
suppress_msg 1212
file mkdir [file dirname $out_file]/liberty
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz] {
    read_liberty $kit_dir/asap7sc7p5t_$name
  }
  set source $kit_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  set channel [open $source]
  set text [string map [list {when : "(ENA) + (!ENA * SE)";} {}] [read $channel]]
  close $channel
  set copy [file dirname $out_file]/liberty/[file tail $source]
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  read_liberty $copy
}
read_liberty $kit_dir/fakeram_256x128.lib
foreach view $::env(GAP_VIEWS) {
  read_liberty $view
}

# the top with its partitions as views, as the top's own sign-off reads it
read_db $::env(GAP_ODB)
read_spef $::env(GAP_SPEF)
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(GAP_SDC)
foreach clock [all_clocks] {
  set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
read_spef $::env(GAP_SPEF)

set channel [open $out_file w]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $channel "port budgets from: [join [split $key ,] { at }]"
}
lassign [::clock_arrival::measure core_clk] name pins means
puts $channel "core_clk registers of the top: [dict size $pins], mean arrival [format %.1f [expr {[lindex [dict values $means] 0] * 1e12}]] ps"
close $channel

# worst slack of each port class at this corner
set classes [list \
  request_in {req_valid req_key[*] req_tag[*]} request_ready {req_ready} \
  result_ready {rsp_ready} result_out {rsp_valid rsp_tag[*] rsp_hit rsp_class rsp_next_hop[*]} \
  update_in {upd_valid upd_bank[*] upd_row[*] upd_slot[*] upd_key[*] upd_result[*]} update_ready {upd_ready} \
  scan_in {scan_in[*]} scan_out {scan_out[*]}]
set channel [open $out_file a]
foreach {class names} $classes {
  set ports [get_ports $names]
  set direction [expr {[get_property [lindex $ports 0] direction] eq "input" ? "-from" : "-to"}]
  set row [list $class]
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side $direction $ports -sort_by_slack -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      lappend row [format %.1f [sta::time_sta_ui [$path slack]]] [get_full_name [$path pin]]
    } else {
      lappend row none -
    }
  }
  puts $channel [format "class %-14s setup %8s %-50s hold %8s %s" {*}$row]
}
close $channel

# each path as side, from and to pins
foreach {side from to} $::env(GAP_PATHS) {
  report_checks -path_delay $side -from [get_ports $from] -to [get_pins $to] -format full_clock_expanded \
    -fields {slew cap fanout input_pins} -digits 1 >> $out_file
}
