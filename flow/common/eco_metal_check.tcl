source flow/common/flow.tcl
set report $::env(ECO_REPORT)

read_physical
read_def $::env(ECO_DEF)

# the router's rule check over the changed region, with every wire as written
file delete $report
drt::check_drc -box $::env(ECO_BOX) -output_file $report
set violations 0
if {[file exists $report]} {
  set channel [open $report]
  set violations [regexp -all -line {^violation type:} [read $channel]]
  close $channel
}
puts "eco_check: drc $violations in ($::env(ECO_BOX))"

set antennas [check_antennas -report_file [file rootname $report]_antennas.rpt]
puts "eco_check: antennas $antennas"
