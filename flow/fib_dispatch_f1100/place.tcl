# Repair buffers no net beyond 64 loads. With the spares in place, one 72-load net of the
# grade's dispatch (a BUFx10 over a wire of 212 um) routed to a slew of 379 ps at SS against
# the 320 ps limit, where placement's parasitics gave 124 ps.
set_max_fanout 64 [current_design]
