set design_name fib_top

# partition abstracts
set abstract_dir build/fib_top/abstracts
if {[info exists ::env(TOP_ABSTRACTS)]} {
  set abstract_dir $::env(TOP_ABSTRACTS)
}
set macro_lefs [list $abstract_dir/fib_bank.lef $abstract_dir/fib_dispatch.lef]
set macro_libs {}
foreach partition {fib_bank fib_dispatch} {
  lappend macro_libs [dict create \
    slow $abstract_dir/${partition}_slow.lib \
    fast $abstract_dir/${partition}_fast.lib \
    typical $abstract_dir/${partition}_typ.lib]
}

# floorplan margins in um, row_channel as an upper bound
set edge_margin 2.0
set dispatch_channel 8.0
set row_channel 12.0
set south_margin 12.0
set macro_halo_x 1.08
set macro_halo_y 1.08
set macro_orients {R0 MX MY R180}

# repair: the inputs' hold paths need more buffers than the resizer's default share
set hold_buffer_percent 60

# A long top wire reaches a partition pin with a slow edge, and the partition's view reads
# its setup looser at that edge than flat timing through the partition does. Repair puts a
# repeater on every top wire longer than 60 um, as in the grade's top.
set max_wire_length 60

# routing
set max_routing_layer M7

# chip bump array on M9, VDD and VSS offset diagonally
set bump_pitch 40.0
set bump_offset 20.0
set bump_first 10.0
set bump_pad 16.0
set bump_strap_spread 5.0

# placement
set place_density 0.45
