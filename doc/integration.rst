Integration notes
=================

Lobaye-FIB is one of the 32 lookup engines of the router ASIC. Each engine holds one shard of the host routes, and the chip selects the engine by a hash of the destination. The engine is a hard macro of 347.760 um by 215.460 um (fib_top) that contains four bank partitions and one dispatch partition. It ships in two revisions, the base and revision B, which share the outline, the pins, the clock tree and the bump pattern. This page lists what the chip must provide and what it must respect. The measured values are kept in one table (Measured figures), so that a later run changes them in one place.

Clock entry
-----------

core_clk enters the block at its southwest corner from the chip's shared root, and ring_clk enters next to it. The insertion delay from the core_clk pin to any register of any level is at most 595 ps, and the skew at most 100 ps, both measured flat over every register of every level, so the chip can balance the block against the neighbouring pipeline stages. The measured values are core_clk insertion, flat, and core_clk skew, flat (Measured figures). They include the driving cell that the SDC assumes on core_clk (BUFx4_ASAP7_75t_R), which adds about 25 to 35 ps.

Inside the block the trunk runs east along the south margin and climbs the two 8 um channels beside the dispatch to the partition clock pins at the middle of the die height. The top's own registers in the south margin branch off the trunk below the dispatch, and those in the channel between the west banks branch off at the top of the west climb. Every partition is built to 300 ps +/- 15 ps of internal latency at SS, and the top's own registers are balanced to the partitions' mean register arrival (specification, Clocking).

Both clocks must run during either reset. In shift mode both clocks run at 100 MHz with scan_en at 1, and every clock gate passes its clock.

Pins
----

Every pin is on the die edge. The positions below are those of the frozen top, read from fib_top.lef of the hand-off, in um from the southwest corner. Buses run from the most significant bit to the least, in the order of the table.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 10 34

   * - interface
     - edge
     - span (um)
     - layer
     - order, south to north or west to east
   * - lookup request
     - west
     - y = 108.496 to 117.520
     - M6
     - req_valid, req_ready, req_tag, req_key
   * - result
     - west
     - y = 108.012 to 109.884
     - M4
     - rsp_valid, rsp_ready, rsp_tag, rsp_hit, rsp_class, rsp_next_hop
   * - core_clk, ring_clk, core_rst_n, ring_rst_n
     - south
     - x = 2.988, 5.004, 7.020, 7.980
     - M5
     - as listed
   * - ring
     - south
     - x = 21.708 to 23.196
     - M5
     - ring_in, ring_out
   * - scan_en and the top's own chains
     - south
     - x = 59.772 to 59.964
     - M5
     - scan_en, scan_in[10], scan_out[10], scan_in[11], scan_out[11]
   * - chains of banks 0 and 1 and the dispatch
     - south
     - x = 143.580 to 144.108
     - M5
     - scan_in[k], scan_out[k] for k = 0, 1, 2, 3, 8, 9
   * - update
     - south
     - x = 164.604 to 172.908
     - M5
     - upd_valid, upd_ready, upd_bank, upd_row, upd_slot, upd_key, upd_result
   * - chains of banks 2 and 3
     - south
     - x = 203.724 to 204.060
     - M5
     - scan_in[k], scan_out[k] for k = 4 to 7

The request and result pins sit at the west end of the 12 um channel between the west banks, with their port registers behind them. The update pins sit below the dispatch. The ports and their handshakes are given in Ports and registers.

Port budgets
------------

Each budget is the delay outside the block, on inputs and outputs alike. It counts from the mean clock arrival of the top's own registers of the port's clock, which the SDC names as the reference pin of every port delay. The hold budget is 0 ps from that arrival on every port.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - interface
     - clock
     - func
     - shift
   * - lookup request
     - core_clk
     - 400 ps
     - 3 ns
   * - result
     - core_clk
     - 450 ps
     - 3 ns
   * - update
     - core_clk
     - 550 ps
     - 3 ns
   * - scan chains 0 to 10
     - core_clk
     - 500 ps
     - 3 ns
   * - ring, scan chain 11
     - ring_clk
     - 5 ns (scan 500 ps)
     - 3 ns

The SDC assumes a BUFx4_ASAP7_75t_R driving every input, 5 fF on every output and 10 fF on upd_ready. core_rst_n and ring_rst_n are asynchronous. Inside the block their path to the first synchronizer stage is bounded to 1 ns, and they have no hold check.

Power feed
----------

The chip feeds each rail of the block on M9 from a bump array at a 40 um pitch, with the VSS bumps offset from the VDD bumps by 20 um in both directions. A bump is placed only where its 16 um pad lies inside the die.

.. list-table::
   :header-rows: 1
   :widths: 12 12 38 38

   * - rail
     - bumps
     - columns (x, um)
     - rows (y, um)
   * - VDD
     - 45
     - 9, from 10 to 330
     - 5, from 10 to 170
   * - VSS
     - 40
     - 8, from 30 to 310
     - 5, from 30 to 190

Each bump feeds the three M9 straps of its rail under its pad, and sign-off draws each bump's current at nine points 5 um apart (signoff/fib_top.bumps.toml, written by flow/fib_top/bumps.py for the frozen die). The block carries its grid on M7 to M9 and joins the partitions' M6 supply pins through M7. M7 holds VDD and VSS straps in pairs every 4.091 um, with a VDD strap over the middle of every bank, M8 carries 2.0 um straps every 5 um per rail and M9 carries 1.6 um straps in groups of three under each bump column (specification, Power).

The static IR-drop limit of 3% per rail is shared as 2.0% at the top and 1.0% in each partition, because the drops of the levels add. Each of the 20 SRAMs is taken at 6 mW. Sign-off checks each level on its own and draws a partition's current at the middle of each of its supply pins. The stack analysis (make stack-ir) solves the whole block at once, with every partition's grid and cells in place, and is the figure that the chip's own analysis of the block should be compared with. The measured drops and powers are in Measured figures.

Resets
------

core_rst_n and ring_rst_n are asynchronous and active low, and each passes through a two-stage synchronizer in its own domain. Both clocks must run while either reset is asserted. The resets can be asserted and released in any order, and each must last at least its minimum length.

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - reset
     - minimum length
     - the block is ready
   * - core_rst_n
     - 40 ns (4 ring_clk periods) and 8 core_clk cycles
     - req_ready and upd_ready rise at the 6th core_clk edge after core_rst_n rises, and by the 8th at the latest
   * - ring_rst_n
     - 4 ring_clk periods
     - words on ring_in are handled from the 4th ring_clk edge after ring_rst_n rises

At power-up both resets are asserted with both clocks running and released in either order. Software then clears the table (Software duties). A core reset alone keeps the table contents and the ring, and a ring reset alone sets control to 16'h0007, which ends a lookup fence. The edges and the effects of each reset are given in the specification (Resets).

Register ring
-------------

The block holds one node of the chip's register ring, on ring_in[15:0] and ring_out[15:0] in the ring_clk domain. The node forwards every word two ring_clk cycles later. A frame is a header and one data word, and the node answers the frame whose hop count reaches zero at it. The frame format is given in the specification (Register ring).

.. list-table::
   :header-rows: 1
   :widths: 14 18 10 58

   * - address
     - register
     - access
     - use
   * - 8'h00
     - control
     - rw
     - enable_lookup, enable_update, enable_count and parity_clear, reset value 16'h0007
   * - 8'h01
     - status
     - ro
     - parity_error and core_reset_seen of the read copy, idle and core_in_reset live
   * - 8'h04
     - hit_low
     - ro
     - loads the read copy of the counters, then returns hit[15:0]
   * - 8'h05 to 8'h09
     - hit_high, miss_low, miss_high, conflict_low, conflict_high
     - ro
     - the rest of the read copy

Other addresses read as zero and ignore writes. A status read sees a control write, or a request or update taken by the dispatch, only when its header enters ring_in at least 4 ring_clk cycles (40 ns) after that event.

Revisions
---------

Revision B makes entry moves atomic without a software fence. When an update writes the row of a probe in the probe's read cycle (the update's gap cycle), the probe's hit is suppressed, its pass sends no response, and the probe issues again from its bank queue and answers from the new row. Both revisions ship.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - base
     - revision B
   * - probe issued in an update's gap cycle
     - answers from the row before the update
     - no response, issues again at the 3rd cycle after the update's read or later and answers from the new row
   * - entry moves
     - fenced by software (specification, Enables and fences)
     - no fence, provided the copy is transferred before the clear
   * - longest lookup latency of the update burst run (test=update_burst); bound under an update stream to one bank
     - 45 cycles; bound 169
     - 46 cycles; bound 169
   * - fib_bank
     - base database
     - ECO on the routed base bank, with the same outline, pins, macro placement and clock tree
   * - fib_dispatch
     - base database
     - the base dispatch
   * - fib_top
     - base database
     - the base top's layout with revision B's bank GDS merged, timed on revision B's bank views

The latencies come from the bench (test=update_burst) of each revision, against the specification's bound of 169 cycles. The outline, pins and bump pattern are identical, so the chip's floorplan, bump map and port timing serve both. The outcome of a lookup and an update on one row in each revision is given in Ports and registers (Requests that meet).

Hand-off views
--------------

``make handoff`` writes the views of both revisions, one folder per revision and level (build/handoff/base/LEVEL and build/handoff/revb/LEVEL), for fib_bank, fib_dispatch and fib_top. Each revision folder holds a README.txt that lists every file with the database it was written from, the commit and the die of each level. ``make handoff-base`` and ``make handoff-revb`` build one revision each and check its folder. The 1.1 GHz grade gets a third folder, build/handoff/f1100, from ``make handoff-f1100``, with the revision B bank, the grade's dispatch and top, and constraints and views at 909 ps (specification, 1.1 GHz grade). The release 2.1 run wrote and checked it (run records, Release 2.1 run), as the release 2.0 run had. In release 2.0 the grade's flat timing missed its port budgets at SS on the scan inputs of the upper banks and on the update inputs, and at FF on a request input's hold, and its views carried those misses. In release 2.1 the grade's flat timing passes at SS, TT and FF, the scan inputs under a multicycle in func mode (specification, 1.1 GHz grade, Closing the flat timing), and its top views equal flat timing within the tolerances at every compared port. The top's views are written from the flat design, so each port carries the setup or hold requirement that flat timing finds.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - LEVEL.gds
     - layout of the level, the partitions merged into the top
   * - LEVEL.lef
     - abstract, with the die as SIZE and the occupied layers blocked
   * - LEVEL.v
     - final netlist, without fill and tap cells
   * - LEVEL_slow.lib, LEVEL_typ.lib, LEVEL_fast.lib
     - timing views at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - fib_top_slow_early.lib, fib_top_typ_early.lib, fib_top_fast_early.lib
     - early timing views of the top at the same corners, for the chip's min analysis
   * - LEVEL_slow.spef, LEVEL_typ.spef, LEVEL_fast.spef
     - parasitics extracted from the final database
   * - LEVEL_func.sdc, LEVEL_shift.sdc
     - constraints of each mode, one file a mode

The kit has one set of extraction rules and no RC corners, so the three SPEF files of a level hold the same extraction. Each SDC file is written by the timer from the level's committed constraints on its final database, with the clocks propagated and the mode's case analysis applied (scan_en 0 in func, 1 in shift), so it reads alone with the netlist and the Liberty views. Times in the Liberty and SDC files are in ps and capacitances in fF.

The SRAM (fakeram_256x128) has no layout in the kit. The GDS of the bank and of the top carry it as an empty cell of that name, and the chip must merge the SRAM's own layout before DRC and LVS.

The timing views are written without the SDC's driving cells, because the parent level drives their clock pins from its own tree. The partitions' views are those of the flow, each corner written in a session of its own with only that corner's libraries (flow/common/views.tcl), because with several corners loaded the fast view would carry the slow clock-to-output and hide hold misses at the top. The register latency measured in each of those sessions and written beside the view shows the corner: 293.9 ps at SS, 220.1 ps at TT and 180.8 ps at FF in the bank, and 293.0, 219.8 and 180.2 ps in the dispatch (build/views/LEVEL_CORNER.latency, release 1.1 run). The top's views are written by write_timing_model from the flat design of the revision: the folder's netlists of the top and of both partitions, every partition copy annotated with its level's SPEF of the view's corner, as flat timing reads them. Each session reads the kit's libraries of its own corner and the SRAM's typical view, and stops when a cell is defined by two libraries. The top's constraints are read with scan_en left free, so that the view carries the functional and the shift paths of every port, each arc the worse of the two.

Each arc of a top view holds the following, for an ideal input slew and without derates or clock uncertainty, which the chip applies itself:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - arc
     - contents
   * - setup_rising, hold_rising
     - the latest and earliest input arrival against the clock edge at the port, over every register that the input reaches
   * - rising_edge
     - the clock-to-output, late in fib_top_CORNER.lib and early in fib_top_CORNER_early.lib, tabulated against the net's whole load (the pin capacitance, which holds the output wire, plus the chip's load)
   * - min_clock_tree_path, max_clock_tree_path
     - the earliest and latest register clock pin of core_clk and ring_clk

A chip timed with propagated clocks reads the arcs as written. With an ideal clock, OpenSTA takes max_clock_tree_path as the clock's insertion inside the block and subtracts it from the clock-to-output.

write_timing_model gives the late clock-to-output only, and the early arrival at an output lies below it by up to the figure in the column early below late view of the table below. The chip must therefore read the early view of each corner for its min analysis (read_liberty -min in OpenSTA, set_min_library in other timers), or its hold checks at the receivers of the top's outputs are optimistic. The early view is written in the same session as the late one and differs from it only in its library name and in the cell_rise and cell_fall tables of the clock-to-output arcs. For each index point, every output is loaded with that point less its pin capacitance, the parasitics are read again, and the table takes the earliest flat arrival from the clock edge at that load. Index points at or below the pin capacitance cannot be loaded, and no timer reads them alone. They continue the line from the unloaded port to the first index point above it, so that interpolation below that point is exact at the unloaded port. The transition tables are the late view's, because the early slew at an output is at most 3.3% below the late slew. The setup and hold constraints need no early copy, because write_timing_model already takes the hold constraint from the early data path, and it agrees with the flat hold slack (table below).

The late table is the output driver's own table, offset to the flat arrival of the unloaded port, so it leaves out the resistance of the output wire, whereas the early table is measured through that wire. The two agree at the SDC's port load within the tolerance below. At loads far beyond it, an output with a long wire shows an early table above the late one (scan_out[7], 3.9 kohm, by 1.76 ns at 737 fF at SS), so the late view must not be used for such loads.

``make handoff`` compares the late and the early view of every corner with an independent flat timing session of the same files and corner (scripts/check_views.py) and fails when a figure differs beyond the specification's tolerance (Top timing views). The late clock-to-output is compared with the latest flat arrival and the early one with the earliest, each within the same per-output tolerance, and the early table must also repeat the flat early arrival within 0.01 ps at the index points on either side of the port load. The early view must equal the late view in everything else. Every data port is compared except core_rst_n and ring_rst_n, which are asynchronous and bounded only by set_max_delay to their synchronizers, and scan_en, whose paths carry a ten-cycle multicycle that a Liberty view cannot hold. The per-port figures are in the hand-off work folder (views_REVISION/compare_CORNER.csv), and each revision's README.txt carries the summaries. ``make handoff-base`` and ``make handoff-revb`` also check that every file equals its source and that each late and early top view is the one that passed its comparison.

The table gives the largest difference between view and flat timing at each corner over all compared ports, and the insertion of core_clk on its rising edge (earliest to latest register clock pin). The late clock-to-output differences lie at outputs with long, resistive output wires (scan_out[7] has 3.9 kohm), within each port's tolerance. The early clock-to-output differences are the error of interpolating between two index points. The column early below late view is the largest amount by which the flat early arrival lies below the late view, which a chip that read only the late views would miss. The last column is the insertion_max of flat timing on the sign-off layouts (build/flat, build/flat_revb). The figures come from ``make handoff`` of the release 1.1 run (commit 02a63ed), and the first release 1.1 run (commit c03e6f4) and a trial run on the release 1.0 databases gave the same.

.. list-table:: Top views against flat timing (ps), make handoff of the release 1.1 run
   :header-rows: 1
   :widths: 8 7 7 7 10 10 10 14 14 8

   * - revision
     - corner
     - setup
     - hold
     - late clock-to-output
     - early clock-to-output
     - early below late view
     - view insertion
     - flat insertion
     - flat timing
   * - base
     - SS
     - 0.002
     - 0.000
     - 12.1
     - 0.45
     - 29.6
     - 404.5 to 488.7
     - 404.5 to 488.7
     - 486.7
   * - base
     - TT
     - 0.002
     - 0.000
     - 12.6
     - 0.30
     - 20.0
     - 308.1 to 379.8
     - 308.1 to 379.8
     - 377.9
   * - base
     - FF
     - 0.002
     - 0.000
     - 12.9
     - 0.22
     - 14.9
     - 254.1 to 322.2
     - 254.1 to 322.2
     - 320.5
   * - B
     - SS
     - 0.002
     - 0.000
     - 12.1
     - 0.45
     - 29.6
     - 403.9 to 488.7
     - 403.9 to 488.7
     - 486.6
   * - B
     - TT
     - 0.002
     - 0.000
     - 12.6
     - 0.30
     - 20.0
     - 307.6 to 379.8
     - 307.6 to 379.8
     - 377.9
   * - B
     - FF
     - 0.002
     - 0.000
     - 12.9
     - 0.22
     - 14.9
     - 253.7 to 322.2
     - 253.7 to 322.2
     - 320.5

The latest register clock pin of the flat design without derates is the figure to balance against, beside the insertion and skew of flat timing (Clock entry), which take the mean of early and late at each register on the sign-off parasitics.

Estimates
---------

The kit's SRAM model has a typical-corner Liberty view only. The bank uses it at every corner (flow/fib_bank/settings.tcl), derated by 10% early and late (flow/fib_bank/fib_bank.sdc), so every path that starts or ends at an SRAM pin is an estimate at SS and FF. This covers the bank's read cycle into its compare flops, the SRAM input hold and the SRAM clock offsets against their input flops. Every bank port is driven by a flop or feeds a flop, so the arcs of the bank's Liberty views at its pins do not pass through an SRAM. The SRAM's 6 mW is the requirement's figure and not a model, so the block's power and IR drop are estimates as well.

Outline and scan
----------------

The outline frozen after the first routed runs is 347.760 um by 215.460 um (1.61:1, east-west). The derivation is in the specification (Floorplan).

The block has twelve scan chains on scan_in[11:0] and scan_out[11:0], each in one clock domain. Chain 11 is clocked by ring_clk and the others by core_clk (specification, Scan). The chains and their pins are the same in both revisions.

Table capacity
--------------

An engine has 4,096 slots, which equals the 4,096 host routes that an engine gets on average when 128K routes are spread over 32 engines. A two-choice cuckoo table with four-slot buckets cannot fill every slot, and the shards are not equal, so the fullest engines cannot hold every route.

The placeable load was measured with the specification's hash functions by model/capacity.py, which finds the largest set of entries that fits by exact matching of entries to their two candidate rows. The figures below come from this command, run for the seeds 1 to 10:

.. code-block:: text

   for seed in 1 2 3 4 5 6 7 8 9 10; do python3 model/capacity.py --seed $seed --entries 4096; done

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - figure (4,096 entries offered)
     - lowest
     - highest
   * - placeable entries, all /128
     - 4,002 (97.7%)
     - 4,033 (98.5%)
   * - placeable entries, 25% /64
     - 4,014 (98.0%)
     - 4,038 (98.6%)
   * - entries of the fullest of 32 shards of 131,072 routes
     - 4,197
     - 4,265
   * - shortfall of the fullest shard against the placeable load
     - 178
     - 232

With all /128 entries, the first entry that found no place came at entry 3,993 to 4,026 of the 4,096. Every bank held between 987 and 1,017 entries, and at most two of the 1,024 rows were left empty. The mixed fill gave the same picture. The chip must therefore plan for at most about 4,000 entries in its fullest engine, /64 copies included, and not for 4,096.

Shard hash
----------

The cuckoo table assumes that the keys inside one engine are spread uniformly by the engine's own hash. The chip's shard hash must therefore be independent of the engine's hash (neither the same matrices nor a function of the same folded bits). With a dependent shard hash the keys of one engine cluster in a few rows, and far fewer entries can be placed.

Subnet routes
-------------

The shard hash selects the engine from the whole destination, so the destinations under one /64 are spread over all 32 engines. A /64 route written into one engine only is found by only about 1 in 32 of its destinations. Every /64 route must therefore be written into all 32 engines, and each copy counts in each engine's placeable load.

Software duties
---------------

* Clear all 4,096 slots of every engine with result word zero after power-up and before sending lookups, because the hardware does not initialize the SRAMs.
* Compute the candidates with the specification's fold and hash, and place entries so that each engine stays within its placeable load.
* Compute the parity bit of every result word and write bits 31:27 as zero.
* Move an entry by writing its new place first and clearing its old slot afterwards. In the base design, clear enable_lookup and wait for status idle, write the new place and wait for idle, clear the old slot and wait for idle, and then set enable_lookup again. Revision B needs no fence.
* Issue again every update that may have been lost in a core reset, and discard the tags of lookups that were outstanding at the reset.

Measured figures
----------------

The figures below are the ones that a later release run replaces. Unless the run column names another, they come from the release 1.1 run (a clean clone of commit 02a63ed on an empty build folder, one make signoff), whose record is in the run records (Closure runs, Release 1.1 run) and in runs/signoff.csv. Every sign-off figure of that run equals release 1.0's. Timing is at the sign-off corners with 5% derates, and the figures marked as estimates rest on the SRAM's typical-only view (Estimates). Where revision B differs from the base, both are given.

.. list-table::
   :header-rows: 1
   :widths: 28 14 36 22

   * - figure
     - limit
     - measured
     - run
   * - core_clk insertion, flat
     - 595 ps
     - 486.7 ps (SS), 377.9 ps (TT), 320.5 ps (FF); revision B 486.6, 377.9 and 320.5 ps
     - release, make flat-timing and flat-timing-revb
   * - core_clk skew, flat
     - 100 ps
     - 32.4 ps (SS), 29.8 ps (TT), 33.3 ps (FF); revision B 32.5, 30.1 and 33.6 ps
     - release, make flat-timing and flat-timing-revb
   * - partition internal latency at SS
     - 300 +/- 15 ps
     - bank 299.1 ps (skew 30.2 ps), revision B bank 299.3 ps (30.3 ps), dispatch 298.2 ps (skew 22.8 ps)
     - release sign-off runs
   * - top's own core_clk register skew
     - 40 ps
     - 16.1 ps (SS), 23.0 ps (FF)
     - release, final stage of the top
   * - spread of the partitions' register latency (pin arrival plus view latency)
     -
     - 2.6 ps (SS), 6.2 ps (FF)
     - release, final stage of the top
   * - ring_clk insertion and skew, flat
     -
     - 163.7 ps and 10.3 ps (SS), 121.5 ps and 11.1 ps (TT), 98.7 ps and 11.7 ps (FF)
     - release, make flat-timing
   * - port budget reference, top against flat
     - 5 ps
     - -0.2 ps (SS), -0.9 ps (TT), -3.2 ps (FF); revision B -0.3, -1.1 and -3.4 ps
     - release, make flat-timing and flat-timing-revb
   * - setup slack, func, SS
     - 0
     - top +44.2 ps, flat +39.3 ps (revision B +38.7 ps), bank +133.0 ps (revision B +138.4 ps), dispatch +48.6 ps
     - release
   * - hold slack, FF
     - 0
     - top +11.6 ps, flat +3.7 ps, bank +3.7 ps (both revisions), dispatch +10.4 ps
     - release
   * - setup slack, shift, SS
     - 0
     - top +0.408 ns, bank +6.653 ns (revision B +6.658 ns), dispatch +6.569 ns
     - release
   * - SRAM input hold, flat
     - 0
     - +8.6 ps (FF), +59.5 ps (SS); revision B +12.2 and +67.1 ps, estimate
     - release, make flat-timing and flat-timing-revb
   * - SRAM clock ahead of its input flops
     - 0 to 100 ps
     - 18.7 to 59.3 ps at SS and FF, estimate (the clock tree is frozen in revision B)
     - release, bank final stage
   * - static IR drop
     - 2% top, 1% partition
     - top 1.54% (VDD) and 1.51% (VSS), bank 0.57%, dispatch 0.22%, the same in revision B, estimate
     - release sign-off runs
   * - static IR drop of the whole stack
     - 3%
     - 0.757% (VDD) and 0.676% (VSS), of which 0.79 and 0.48 mV in the top's grid; revision B 0.757% and 0.674%, estimate
     - release, make stack-ir and stack-ir-revb
   * - top views against flat timing
     - Top timing views
     - setup 0.002 ps, hold 0.000 ps, insertion 0.000 ps, late clock-to-output 12.9 ps at most (scan_out[7]), early 0.45 ps at most, both revisions
     - release, make handoff
   * - power, workload
     -
     - 194.7 mW for the block (revision B 194.8 mW), of which 47.1 mW a bank and 5.0 mW the dispatch, estimate
     - release sign-off runs
   * - lookup latency without conflicts
     - 18 cycles
     - 13 cycles
     - bench, test=workload
   * - throughput
     - 500 per 1,000 cycles
     - 817 lookups per 1,000 cycles
     - bench, test=workload
   * - revision B: ECO cells added and moved per bank
     - 400
     - 137 added, 0 moved (0 resized, 41 removed, no flop)
     - release, sign-off of fib_bank_revb
   * - revision B: sign-off of fib_bank and fib_top
     -
     - SIGNOFF PASS at both, and with ``--release``
     - release
