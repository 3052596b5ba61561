Checks seen to fail
===================

Each check that the project writes was run once on a deliberately bad input, made in a
scratch copy that is not committed. What was changed and what the check printed:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - flow stage checks (make ci-bank)
     - credit_return removed from the bank SDC's outputs
     - check_setup: an output port without set_output_delay and one unconstrained endpoint; the stage fails
   * - flow stage checks
     - ``set_false_path -to [get_ports resp_nexthop*]`` added
     - ``[WARNING STA-0366] port 'resp_nexthop*' not found.``; the stage fails
   * - flow stage checks
     - key_upper1 placed R180; a macro moved onto another, off the site grid, 0.27 um off the M4 tracks, below the core
     - "is in R180, allowed are R0 MY"; "overlaps key_upper1"; "off the M4 tracks"; "lies outside the core"
   * - flow stage checks
     - the SRAM grid removed; VSS connected to the SRAMs only
     - PSM-0069 "Check connectivity failed on VDD"; "supply: _07995_/VSS is not connected"
   * - scripts/utilization.tcl
     - MAX_PCT=10 on the placed bank
     - exit 1 (MAX_PCT=60: exit 0)
   * - scripts/vt_share.py
     - ``--max-pct 15`` on the dispatch netlist
     - "SLVT share 19.74% is above 15.0%"
   * - scripts/check_floorplan.py
     - dispatch utilization setting 50%; growth 1.0; a channel blockage deleted; zero halo; req_valid moved off the west edge; u_bank1 in R0; an SRAM in R90 and one lifted off the south edge; the pre-swap database; scan_out[11] deleted; a chain through a ring_clk and a core_clk flop; max_routing_layer M8
     - each check fails with its message (for example "chain 11 mixes clocks core_clk ring_clk")
   * - scripts/check_floorplan.py
     - the first QUEUE_DEPTH 24 global placement, saved before legalization
     - "FAIL keepouts: place1966 sits in the halo of key_lower0.u_macro" (a real fault, fixed in the flow)
   * - tests/test_model.py, tests/test_capacity.py
     - a changed hash row (model or package), /64 ranked over /128, candidate 1 over 0, highest slot wins, odd parity, no latch on the hit_low read, no hop decrement, a wrong candidate-1 bank rule, placement without augmenting paths
     - 1 to 7 tests fail for each
   * - make model
     - expected-pass constants changed; an unknown constant; rumur missing
     - make model fails; five expected-failure configurations are kept in make model
   * - testbench
     - a stand-in top that never answers; ``+watchdog=20000``; a counter read from the live shadow
     - BENCH FAIL with $error in each case
   * - scripts/check_floorplan.py, outline
     - u_bank1 moved 4 um north on the placed top
     - "FAIL outline: 15.976 um between u_bank0 and u_bank1"
   * - top grid stage, bump list
     - the committed bump list of a 345.060 um die against a top of 350.352 um
     - "pdn: signoff/fib_top.bumps.toml differs from the bumps of this die"; the stage fails
   * - scripts/flat_timing.py
     - bank SRAM clock buffer swapped to HB4xp67_ASAP7_75t_R; a partition's SPEF missing; the dispatch netlist left out; the bank's SPEF read as the dispatch's; a truncated SPEF; 20 nets deleted from a SPEF; sta missing
     - "FAIL key_upper0.u_macro: hold -108.6 ps at key_upper0.u_macro/wd_in[102]" at FF; "no parasitics of fib_bank"; "1 instances not linked"; read_spef warning 1648; error 1670; "unannotated 20 drivers, above 5"; "cannot start"; exit 1 in each case
   * - scripts/scan_shift.py (make scan-shift-bad)
     - copies of the routed bank netlist: two flops' SI swapped; one SI tied to 0; one SE tied to 0; the test enable of clock gate u_hit_select.u_field_gate tied to 0
     - chain 0 fails in each case
   * - scripts/reset_sim.py (make reset-sim-bad)
     - the reset of rsp_valid removed from a copy of rtl/fib_result_buffer.sv; also the resets of the input buffer, the credit counter and the counter block
     - rsp_valid is x after reset, both reset orders fail; the others show as status 000X in the ring reads. Resets of the bank's input_valid and the ring node's forwarding registers are not caught: idle inputs flush them within two cycles
   * - scripts/flat_timing.py, reference check
     - the first pass's sign-off outputs, whose top registers were balanced to the views' clock tree midpoints
     - "flat: SS FAIL reference_offset_ps -15.3 beyond 5.0"
   * - top grid stage, M7 straps at partition edges
     - the pair pitch at the bank middles' distance over 50 (4.009 um), with a VSS strap across the dispatch's west edge
     - "pdn: an M7 VDD strap stands within 0.9 um of an edge of u_bank0"; the stage fails
   * - flow/common/eco.tcl
     - a trial edit that places a buffer over a register; one that puts an M2 obstruction over buffered register pins
     - DPL-0033 in the stage's placement check; "2 router violations" left; the stage fails in both
   * - scripts/check_handoff.py
     - fib_dispatch_typ.lib deleted in a scratch copy of build/handoff/base; then a LEF SIZE off the die, the shift SDC replaced by the func one, a file left out of README.txt, an empty SPEF, a slow Liberty in the fast place, the wrong cell and a renamed core_clk in a Liberty
     - "fib_dispatch_typ.lib is missing", exit 1; with every fault in, all 8 reported, exit 1
   * - scripts/eco_cones.py (revision B edit)
     - the base bank's synthesized netlist given as the revision
     - "eco_cones: no register changes its next-state function", exit 1
   * - stack IR analysis (scripts/stack_ir.py)
     - the top's V6 arrays left out (--drop-layer-vias V6), on the release 1.0 databases
     - ``stack_ir: VDD is not connected, 1000 unconnected shapes reported`` and ``stack_ir: FAIL openroad stopped (exit 1)``; make stops
   * - grid what-if (scripts/grid_variant.tcl)
     - M7 every 400 um, its only pair in a channel
     - ``grid_variant: u_bank0 VDD V6 arrays on its pins 0`` and ``[ERROR PSM-0069] Check connectivity failed on VDD.``; no database written
   * - top view comparison (scripts/check_views.py)
     - the FF view given as the SS view; the same with its nom_voltage edited to 0.63 V
     - ``is at 0.77 V, not the slow corner's 0.63 V``; then ``FAIL core_clk insertion_max core_clk rise: view 322.16 ps, flat 488.65 ps, tolerance 0.01 ps`` and setup, hold and clock-to-output faults
   * - top view comparison
     - the base SS view compared against revision B
     - ``FAIL core_clk insertion_min core_clk rise: view 404.51 ps, flat 403.91 ps, tolerance 0.01 ps`` and setup faults
   * - top view comparison
     - the late view given as the early view, renamed
     - ``FAIL req_ready clock_out_min core_clk fall: view 611.77 ps, flat 591.20 ps, tolerance 6.28 ps`` and index-point faults
   * - hand-off check (scripts/check_handoff.py)
     - the revision B bank's SS view copied into the base folder; the base top's SS view copied into the revision B folder; a comparison summary removed; the early view overwritten by the late one
     - ``differs from its source build/views/fib_bank_slow.lib``; ``is not the view that ... compare_slow.txt compared``; ``no comparison with flat timing``; the library-name and hash faults
   * - partition views (flow/common/views.tcl)
     - a renamed copy of the SRAM's library read beside the kit's
     - ``views: 1 cells defined by two libraries, first fakeram_256x128 {fakeram_256x128 fakeram_256x128_copy}``
   * - scan input reach (scripts/scan_in_reach.py, make scan-in-reach-f1100)
     - the D pin of the dispatch's upd_key_q[5] moved onto the net of its scan_in buffer, in a copy of the release 2.0 run's dispatch netlist
     - ``scan_in[8]: FAIL, D of u_dispatch/upd_key_q[5]$_DFF_P_ (SDFHx1_ASAP7_75t_L)``; ``scan-in-reach: FAIL, 1 of 12 bits``; the pytest cases also fail a bit that reaches a logic gate, one that reaches two SI pins and a missing netlist
   * - scan input reach of the 1.0 GHz top (make scan-in-reach, scan-in-reach-revb)
     - the D pin of the top's u_counter_block.conflict_count[0] moved onto scan_in[3], in a copy of the base top's final netlist from the clean build of 2026-12-29, with that build's bank and dispatch netlists
     - ``scan_in[3]: FAIL, D of u_counter_block.conflict_count[0]$_SDFF_PN0_ (SDFHx1_ASAP7_75t_L); reached 6 buffers, u_bank1/scan_in[1], SI of u_bank1/u_queue.input_key[99]$_DFF_P_``; ``scan-in-reach: FAIL, 1 of 12 bits``, exit status 1
   * - CI's function checks of the patched configurations (make bench-patched)
     - the grade's patch as it stood before the port-ready mend (eco/f1100/rtl.patch of commit 109b9da) on the mended rtl/
     - ``1 out of 3 hunks FAILED``; ``f1100-rtl: eco/f1100/rtl.patch does not apply after eco/revb/rtl.patch``; make stops with exit status 2
