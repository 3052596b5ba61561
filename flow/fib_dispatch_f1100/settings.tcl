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
