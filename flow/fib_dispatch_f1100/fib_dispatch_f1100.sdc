set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# core_clk
set period 909
if {$mode eq "shift"} {
  set period 10000
}
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# test modes
if {$mode eq "func"} {
  # capture: scan_en low selects D on every scan flop
  set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
  # shift: scan_en high for the whole shift selects SI and opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# banks, the top's port logic and ring node, reset and scan
set input_names {resp*_* credit*_return req_valid req_key[*] req_tag[*] rsp_ready upd_valid upd_bank[*] upd_row[*] upd_slot[*] upd_key[*] upd_result[*] enable_* rst_n scan_in[*]}
if {$mode eq "flow"} {
  lappend input_names scan_en
}
set inputs [get_ports $input_names]
set outputs [get_ports {probe*_* req_ready rsp_valid rsp_tag[*] rsp_hit rsp_class rsp_next_hop[*] upd_ready event_* status_idle scan_out[*]}]
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 3000 $inputs
  set_output_delay {*}$outside -max 3000 $outputs
} else {
  # Each partition keeps 404 ps inside for a port path. The 475 ps outside are the other
  # side's 404 ps, the setup uncertainty and 40 ps for the channel and the skew between levels,
  # rounded up, as in the release's 1 ns budget.
  set_input_delay {*}$outside -max 475 $inputs
  set_output_delay {*}$outside -max 475 $outputs
}
# The hold budget starts at the mean arrival, because the sending flop's clock to output at
# the fast corner (36 ps for SDFHx1) exceeds the 30 ps of skew allowed between levels.
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -min 0 $outputs

# In the flow's own mode scan_en is timed, so that shift paths get hold repair, but it
# switches only between shift and capture, so its setup check spans ten cycles.
if {$mode eq "flow"} {
  set_multicycle_path 10 -setup -from [get_ports scan_en]
  set_multicycle_path 9 -hold -from [get_ports scan_en]
}

# In func mode scan_en is low, so no scan flop samples SI, but the kit's scan flops check SI
# at every clock edge. A scan input changes only between shift edges, 10 ns apart, and the
# equivalence check with scan_en low shows that no register's next state depends on it, so
# its paths get ten cycles for setup, with hold kept at the launch edge. The ports keep their
# budget. scripts/scan_in_reach.py checks that each bit reaches only buffers and one SI pin.
if {$mode eq "func"} {
  set_multicycle_path 10 -setup -from [get_ports {scan_in[*]}]
  set_multicycle_path 9 -hold -from [get_ports {scan_in[*]}]
}
