set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core_clk
set core_period 1000
if {$mode eq "shift"} {
  set core_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# ring_clk
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan_en holds the scan flops in capture and lets the clock gates follow their enables
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
# shift mode: scan_en high for the whole shift, every clock gate open
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports upd_ready]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

proc set_port_budget {outside budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

set shift_budget 3000

# core_clk: lookup request, west edge
set budget 400
if {$mode eq "shift"} {
  set budget $shift_budget
}
set_port_budget $core_outside $budget [get_ports {req_valid req_key[*] req_tag[*]}] [get_ports req_ready]

# core_clk: result, west edge
set budget 450
if {$mode eq "shift"} {
  set budget $shift_budget
}
set_port_budget $core_outside $budget [get_ports rsp_ready] \
  [get_ports {rsp_valid rsp_tag[*] rsp_hit rsp_class rsp_next_hop[*]}]

# core_clk: update, south edge
set budget 550
if {$mode eq "shift"} {
  set budget $shift_budget
}
set_port_budget $core_outside $budget \
  [get_ports {upd_valid upd_bank[*] upd_row[*] upd_slot[*] upd_key[*] upd_result[*]}] \
  [get_ports upd_ready]

# core_clk: scan chains 0 to 9 of the partitions and 10 of the top's core_clk flops
set budget 500
if {$mode eq "shift"} {
  set budget $shift_budget
}
set_port_budget $core_outside $budget \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
    scan_in[7] scan_in[8] scan_in[9] scan_in[10]}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
    scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]

# In func mode scan_en is low, so no scan flop samples SI, but the kit's scan flops check SI
# at every clock edge. A scan input changes only between shift edges, 10 ns apart, and the
# equivalence check with scan_en low shows that no register's next state depends on it, so
# its paths get ten cycles for setup, with hold kept at the launch edge. The ports keep their
# budget. scripts/scan_in_reach.py checks that each bit reaches only buffers and one SI pin
# (own checks scan-in-reach and scan-in-reach-revb).
if {$mode eq "func"} {
  set_multicycle_path 10 -setup -from [get_ports {scan_in[*]}]
  set_multicycle_path 9 -hold -from [get_ports {scan_in[*]}]
}

# the flow leaves scan_en free, so shift paths get hold repair with the functional clocks
if {$mode eq "flow"} {
  set_port_budget $core_outside 500 [get_ports scan_en] {}
}
# scan_en switches only between shift and capture, and a shift cycle lasts ten core_clk
# cycles, so in the flow its paths to either clock may take that long
if {$mode eq "flow"} {
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
  set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# ring_clk: ring, south edge
set budget 5000
if {$mode eq "shift"} {
  set budget $shift_budget
}
set_port_budget $ring_outside $budget [get_ports {ring_in[*]}] [get_ports {ring_out[*]}]

# ring_clk: scan chain 11 of the top's ring_clk flops
set budget 500
if {$mode eq "shift"} {
  set budget $shift_budget
}
set_port_budget $ring_outside $budget [get_ports {scan_in[11]}] [get_ports {scan_out[11]}]

# asynchronous resets
# core_rst_n and ring_rst_n change at any time and meet a two-flop synchronizer first, so
# only the wire to it is bounded, within one core_clk period.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
# check_setup counts a synchronizer input reached only through set_max_delay as
# unconstrained, so the flow also gives each reset an arrival on its own clock. The
# bound above still decides the path, and sign-off reads the resets as asynchronous.
if {$mode eq "flow"} {
  set_input_delay 0 -clock core_clk [get_ports core_rst_n]
  set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
}
# a synchronizer's first stage has no hold relation to an asynchronous pin
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# core_clk and ring_clk crossings
# Every crossing goes through a synchronizer or a request and acknowledge handshake
# whose data is stable while it is sampled, so each path is bounded to one core_clk
# period to keep the bits of a word together instead of being timed against either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# the two clocks have no phase relation, so no hold check applies across them
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
