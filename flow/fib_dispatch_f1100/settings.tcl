set design_name fib_dispatch

# floorplan
# The height follows the two bank rows and the channel between them. Standard-cell area
# after the trial clock tree and repair over the synthesized area (4057.1 over 3142.4 um2,
# scan swap, buffers and taps included).
set utilization 0.52
set growth 1.29
set macro_orients {}
set macro_halo_x 0.54
set macro_halo_y 0.54

# placement
set place_density 0.62

# clock tree
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# routing
set max_routing_layer M6

# The clock gates sit 150 to 180 ps ahead of their registers in the release's tree, which
# at 909 ps leaves their enables the worst paths. Delay that every leaf of a gate needs
# goes in front of the gate, and repair works on every path within 100 ps.
set hoist_gate_delay 1
set setup_repair_margin 100

# Stitching leaves a buffer that placement's repair put in front of a flop's placeholder
# scan input driving nothing (place2586 in the release 2.0 run's dispatch), which flat
# timing reads as an unannotated driver. The grade's dispatch removes such buffers.
set remove_unloaded_scan_buffers 1

# spare cells
# 2% of the grade dispatch's 4,104.9 um2 of routed cells in clusters of 2.858 um2
set spare_clusters 29
