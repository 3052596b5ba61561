set design_name fib_top

# partition views of the 1.1 GHz grade: the grade's bank and dispatch, final or (for the
# trial) the dispatch from an earlier stage
set bank_views build/views_f1100/fib_bank_f1100
set dispatch_views build/views_f1100/fib_dispatch_f1100
if {[info exists ::env(F1100_BANK_VIEWS)]} {
  set bank_views $::env(F1100_BANK_VIEWS)
}
if {[info exists ::env(F1100_DISPATCH_VIEWS)]} {
  set dispatch_views $::env(F1100_DISPATCH_VIEWS)
}
set macro_lefs [list $bank_views.lef $dispatch_views.lef]
set macro_libs {}
foreach views [list $bank_views $dispatch_views] {
  lappend macro_libs [dict create \
    slow ${views}_slow.lib \
    fast ${views}_fast.lib \
    typical ${views}_typ.lib]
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

# A bank's scan outputs run some 200 um to the south pins over two wires, and routing made
# the 110 um one 27 ps slower in one routed top than in another, which took scan_out[3]
# from +14.7 to -12.4 ps. Repair puts a repeater on every wire longer than 60 um.
set max_wire_length 60

# routing
set max_routing_layer M7

# Port margins of the routed top (final_eco.tcl). Flat timing of the release 2.0 top read
# the update inputs 10.4 ps worse at SS and the request inputs' hold 2.6 ps worse at FF than
# the top alone, and the reference register may move by 5 ps more, which sets 16 and 8 ps.
# The stage times the drt parasitics in both corners at once, which read up to 3.5 ps better
# than sign-off's extraction, so it works to 4 ps more.
set window_setup_margin_ps 20
set window_hold_margin_ps 12

# chip bump array on M9, VDD and VSS offset diagonally
set bump_pitch 40.0
set bump_offset 20.0
set bump_first 10.0
set bump_pad 16.0
set bump_strap_spread 5.0

# placement
set place_density 0.45

# repair works on every path within 100 ps at 909 ps
set setup_repair_margin 100

# spare cells
# The top's clusters follow its own cells along the channels and port strips. A pitch of
# 16 um keeps a lattice seed within 16 um of any point, and seeds without a top cell
# within reach are dropped.
set spare_pitch 16.0
