Runs
====

Each row is a run of one level, at the slow corner with 5% derates and 30 ps of setup
uncertainty. Cells are counted as sign-off counts them (no taps, fill, decap or macros);
area is standard-cell area with taps. Overflow and DRC are blank where the run did not
reach routing. Hold is blank where no clock tree was built. In routed runs hold is the
worst of SS and FF, and DRC is the detailed router's count. The records that decided
something are listed after the table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - first placed, QUEUE_DEPTH 16
     - fib_bank
     - trial tree
     - +140.1
     - 0
     - +6.9
     -
     -
     - 12,558
     - 2,348.0
   * - first placed
     - fib_dispatch
     - trial tree
     - +44.1
     - 0
     - +9.0
     -
     -
     - 25,277
     - 4,054.5
   * - first placed, placeholder views
     - fib_top
     - detailed placement
     - -199.5
     -
     -
     -
     -
     -
     -
   * - first placed, views of the placed partitions
     - fib_top
     - detailed placement
     - +163.2
     - 0
     -
     -
     -
     - 4,048
     - 708.0
   * - QUEUE_DEPTH 24 trial
     - fib_bank
     - trial tree
     - +108.5
     - 0
     - +6.7
     -
     -
     - 15,294
     - 3,050.0
   * - resized, QUEUE_DEPTH 24
     - fib_bank
     - detailed placement
     - +174.1
     - 0
     -
     -
     -
     - 12,094
     - 2,674.8
   * - resized, QUEUE_DEPTH 24
     - fib_bank
     - trial tree (committed script, scratch copy)
     - +128.9
     - 0
     - +5.0
     -
     -
     - 15,385
     -
   * - resized
     - fib_dispatch
     - detailed placement
     - +123.6
     - 0
     -
     -
     -
     - 22,007
     - 3,648.0
   * - resized
     - fib_dispatch
     - trial tree (committed script, scratch copy)
     - +66.0
     - 0
     - +9.2
     -
     -
     - 25,118
     -
   * - resized, views from detailed placement
     - fib_top
     - detailed placement
     - +181.6
     - 0
     -
     -
     -
     - 4,032
     - 707.7
   * - south margin within 12 um
     - fib_top
     - detailed placement
     - +135.5
     - 0
     -
     -
     -
     - 4,024
     - 706.6
   * - routed, one clock gate per queue entry, double-spaced tree
     - fib_bank
     - detailed routing (stopped)
     - +99.9 (global route)
     - 0
     - +4.5
     - 0
     - -
     - 18,436
     - 3,330.0
   * - routed, gates copied per SRAM gap, double-spaced tree
     - fib_bank
     - detailed routing (stopped)
     - +57.9 (global route)
     - 0
     - +6.6
     - 0
     - -
     - 17,102
     - 3,253.5
   * - routed, growth 1.40
     - fib_bank
     - GDS
     - +66.6
     - 0
     - +6.5
     - 0
     - 0
     - 15,974
     - 3,169.1
   * - routed, growth 1.46
     - fib_bank
     - GDS
     - +110.5
     - 0
     - +6.5
     - 0
     - 0
     - 15,403
     - 3,111.4
   * - routed, growth 1.43, root delay stepped
     - fib_bank
     - GDS
     - +127.1
     - 0
     - +3.9
     - 0
     - 0
     - 15,669
     - 3,142.6
   * - routed, growth 1.43, root delay searched
     - fib_bank
     - GDS, sign-off
     - +133.2
     - 0
     - +3.7
     - 0
     - 0
     - 15,662
     - 3,142.1
   * - routed, root delay on one branch
     - fib_dispatch
     - repair (failed)
     - -62.0 (tree)
     - -785.1
     - -38.3
     - -
     - -
     - -
     - -
   * - routed
     - fib_dispatch
     - GDS, sign-off
     - +47.5
     - 0
     - +10.4
     - 0
     - 0
     - 26,417
     - 4,130.6
   * - development, scan pins between ring and update pins
     - fib_top
     - final database
     - -102.0
     - -161.1
     - +15.0
     - 0
     - 0
     - 5,779
     - 879.1
   * - development, scan pins beside the partitions
     - fib_top
     - final database
     - +45.1
     - 0
     - +8.2
     - 0
     - 0
     - 5,867
     - 884.5
   * - routed, hold margin 15 ps at global route
     - fib_top
     - GDS, sign-off
     - +14.8
     - 0
     - -17.0
     - 0
     - 0
     - 5,912
     - 886.3
   * - routed, hold margin 45 ps at global route
     - fib_top
     - GDS, sign-off
     - -74.9
     - -2,717.2
     - +3.7
     - 0
     - 0
     - 10,095
     - 1,191.2
   * - routed, hold margin 30 ps at global route
     - fib_top
     - GDS, sign-off
     - -16.0
     - -37.3
     - -3.8
     - 0
     - 0
     - 7,755
     - 1,020.6
   * - routed, hold margin 30 ps, flavour swaps on the routed database
     - fib_top
     - GDS, sign-off
     - +5.9
     - 0
     - +0.5
     - 0
     - 0
     - 7,755
     - 1,020.6

   * - development, M7 pairs every 4.009 um
     - fib_top
     - detailed route, stopped
     - +16.6 (global route)
     - 0
     - +28.8
     - 0
     - 4 at the 49th pass
     - 7,778
     - 1,022.4
   * - development, M7 pairs every 4.091 um, routed clock balance
     - fib_top
     - final database
     - +14.3
     - 0
     - +2.6
     - 0
     - 0
     - 7,774
     - 1,022.1
   * - release-grade, make signoff at 6b69c15
     - fib_bank
     - GDS, sign-off
     - +133.0
     - 0
     - +3.7
     - 0
     - 0
     - 15,662
     - 3,142.1
   * - release-grade, make signoff at 6b69c15
     - fib_dispatch
     - GDS, sign-off
     - +48.6
     - 0
     - +10.4
     - 0
     - 0
     - 26,417
     - 4,130.6
   * - release-grade, make signoff at 6b69c15
     - fib_top
     - GDS, sign-off
     - +13.7
     - 0
     - +2.6
     - 0
     - 0
     - 7,774
     - 1,022.1
   * - development scratch_cts2, channel tap on the west climb, south registers after the second trunk segment, SLVT delay cells, two-corner region targets
     - fib_top
     - final database
     - +35.0
     - 0
     - +16.0
     - 0
     - 0
     - 7,749
     - 1,020.6
   * - development scratch_cts3, channel tap fed from a buffer at the top of the climb
     - fib_top
     - final database
     - +17.5
     - 0
     - +22.3
     - 0
     - 0
     - 7,702
     - 1,017.8
   * - development scratch_cts4, trunk nets a track clear of their neighbours
     - fib_top
     - final database
     - +38.5
     - 0
     - +24.0
     - 0
     - 0
     - 7,747
     - 1,020.8
   * - development scratch_cts5, global-route hold margin 20 ps
     - fib_top
     - final database
     - +44.2
     - 0
     - +14.4
     - 0
     - 0
     - 6,728
     - 946.5
   * - first release, make signoff at c4d8091
     - fib_bank
     - GDS, sign-off
     - +133.0
     - 0
     - +3.7
     - 0
     - 0
     - 15,662
     - 3,142.1
   * - first release, make signoff at c4d8091
     - fib_dispatch
     - GDS, sign-off
     - +48.6
     - 0
     - +10.4
     - 0
     - 0
     - 26,417
     - 4,130.6
   * - first release, make signoff at c4d8091
     - fib_top
     - GDS, sign-off
     - +44.2
     - 0
     - +11.6
     - 0
     - 0
     - 6,728
     - 946.5
   * - first release, make signoff at c4d8091 (ECO of the routed bank)
     - fib_bank_revb
     - GDS, sign-off
     - +138.4
     - 0
     - +3.7
     - 0
     - 0
     - 15,758
     - 3,152.8
   * - first release, make signoff-top-revb at 331d2a7
     - fib_top_revb
     - sign-off on the base top with the revision B bank
     - +44.2
     - 0
     - +11.6
     - 0
     - 0
     - 6,728
     - 946.5
   * - release, make signoff at 430e9f1
     - fib_bank
     - GDS, sign-off
     - +133.0
     - 0
     - +3.7
     - 0
     - 0
     - 15,662
     - 3,142.1
   * - release, make signoff at 430e9f1
     - fib_dispatch
     - GDS, sign-off
     - +48.6
     - 0
     - +10.4
     - 0
     - 0
     - 26,417
     - 4,130.6
   * - release, make signoff at 430e9f1
     - fib_top
     - GDS, sign-off
     - +44.2
     - 0
     - +11.6
     - 0
     - 0
     - 6,728
     - 946.5
   * - release, make signoff at 430e9f1 (ECO of the routed bank)
     - fib_bank_revb
     - GDS, sign-off
     - +138.4
     - 0
     - +3.7
     - 0
     - 0
     - 15,758
     - 3,152.8
   * - release, make signoff at 430e9f1
     - fib_top_revb
     - GDS, sign-off (the base top with the revision B bank)
     - +44.2
     - 0
     - +11.6
     - 0
     - 0
     - 6,728
     - 946.5
   * - first release 1.1 run at c03e6f4
     - fib_bank
     - GDS, sign-off
     - +133.0
     - 0
     - +3.7
     - 0
     - 0
     - 15,662
     - 3,142.1
   * - first release 1.1 run at c03e6f4
     - fib_dispatch
     - GDS, sign-off
     - +48.6
     - 0
     - +10.4
     - 0
     - 0
     - 26,417
     - 4,130.6
   * - first release 1.1 run at c03e6f4
     - fib_top
     - GDS, sign-off
     - +44.2
     - 0
     - +11.6
     - 0
     - 0
     - 6,728
     - 946.5
   * - first release 1.1 run at c03e6f4 (ECO of the routed bank)
     - fib_bank_revb
     - GDS, sign-off
     - +138.4
     - 0
     - +3.7
     - 0
     - 0
     - 15,758
     - 3,152.8
   * - first release 1.1 run at c03e6f4
     - fib_top_revb
     - GDS, sign-off (the base top with the revision B bank)
     - +44.2
     - 0
     - +11.6
     - 0
     - 0
     - 6,728
     - 946.5
   * - release 1.1, one make signoff at 02a63ed
     - fib_bank
     - GDS, sign-off
     - +133.0
     - 0
     - +3.7
     - 0
     - 0
     - 15,662
     - 3,142.1
   * - release 1.1, one make signoff at 02a63ed
     - fib_dispatch
     - GDS, sign-off
     - +48.6
     - 0
     - +10.4
     - 0
     - 0
     - 26,417
     - 4,130.6
   * - release 1.1, one make signoff at 02a63ed
     - fib_top
     - GDS, sign-off
     - +44.2
     - 0
     - +11.6
     - 0
     - 0
     - 6,728
     - 946.5
   * - release 1.1, one make signoff at 02a63ed (ECO of the routed bank)
     - fib_bank_revb
     - GDS, sign-off
     - +138.4
     - 0
     - +3.7
     - 0
     - 0
     - 15,758
     - 3,152.8
   * - release 1.1, one make signoff at 02a63ed
     - fib_top_revb
     - GDS, sign-off (the base top with the revision B bank)
     - +44.2
     - 0
     - +11.6
     - 0
     - 0
     - 6,728
     - 946.5
   * - grade trial 1, release clock tree and 20 ps repair margin (909 ps)
     - fib_dispatch_f1100
     - trial tree and repair
     - +31.5
     - 0
     - +14.2
     - -
     - -
     - 25,991
     - 4,142.2
   * - grade trial 2, gate delay hoisted and 100 ps repair margin (a1c2170)
     - fib_dispatch_f1100
     - trial tree and repair
     - +97.7
     - 0
     - +14.7
     - -
     - -
     - 25,537
     - 4,101.0
   * - grade trial A, dispatch view latency misread
     - fib_top_f1100
     - trial tree and repair
     - -6.9
     - -42.7
     - +14.6
     - -
     - -
     - 6,158
     - 923.7
   * - grade trial B, views fixed, input data at the last level
     - fib_top_f1100
     - trial tree and repair
     - -8.2
     - -21.7
     - +14.4
     - -
     - -
     - 6,151
     - 924.8
   * - grade trial C, AND-OR select and port buffers beside pins (86befca)
     - fib_top_f1100
     - trial tree and repair
     - +4.7
     - 0
     - +14.2
     - -
     - -
     - 5,883
     - 907.1
   * - grade trial D, C with ungated skid entries and 50 um repeaters
     - fib_top_f1100
     - trial tree and repair
     - -19.6
     - -44.8
     - +14.2
     - -
     - -
     - 6,964
     - 1,019.6
   * - release 2.0, one make signoff at 60daf53
     - fib_bank
     - GDS, sign-off
     - +133.0
     - 0
     - +3.7
     - 0
     - 0
     - 15,662
     - 3,142.1
   * - release 2.0, one make signoff at 60daf53
     - fib_dispatch
     - GDS, sign-off
     - +48.6
     - 0
     - +10.4
     - 0
     - 0
     - 26,417
     - 4,130.6
   * - release 2.0, one make signoff at 60daf53
     - fib_top
     - GDS, sign-off
     - +44.2
     - 0
     - +11.6
     - 0
     - 0
     - 6,728
     - 946.5
   * - release 2.0, one make signoff at 60daf53 (ECO of the routed bank)
     - fib_bank_revb
     - GDS, sign-off
     - +138.4
     - 0
     - +3.7
     - 0
     - 0
     - 15,758
     - 3,152.8
   * - release 2.0, one make signoff at 60daf53
     - fib_top_revb
     - GDS, sign-off (the base top with the revision B bank)
     - +44.2
     - 0
     - +11.6
     - 0
     - 0
     - 6,728
     - 946.5
   * - release 2.0, one make signoff at 60daf53 (the revision B bank at 909 ps)
     - fib_bank_f1100
     - GDS, sign-off
     - +92.4
     - 0
     - +3.7
     - 0
     - 0
     - 15,758
     - 3,152.8
   * - release 2.0, one make signoff at 60daf53
     - fib_dispatch_f1100
     - GDS, sign-off
     - +59.7
     - 0
     - +12.9
     - 0
     - 0
     - 25,585
     - 4,105.0
   * - release 2.0, one make signoff at 60daf53
     - fib_top_f1100
     - GDS, sign-off
     - +4.0
     - 0
     - +1.7
     - 0
     - 0
     - 7,130
     - 1,000.4
   * - grade closure A1: the release 2.0 top's final stage again with the port window trade (top's own timing of the port classes)
     - fib_top_f1100
     - final stage
     - +14.7
     - 0
     - +5.1
     - 0
     - 0
     - 7,130
     - 1,000.4
   * - grade closure A2: request flow hold budget -15 ps (port classes)
     - fib_top_f1100
     - final stage
     - -8.4
     - -8.4
     - +6.9
     - 0
     - 0
     - 7,299
     - 1,013.2
   * - grade closure A3: budget -25 ps, window 20/12 ps, partition output buffers (port classes)
     - fib_top_f1100
     - final stage
     - -12.4
     - -20.0
     - +13.4
     - 0
     - 
     - 7,400
     - 1,020.1
   * - grade closure A4: A3 with repeaters on wires over 60 um (port classes)
     - fib_top_f1100
     - final stage
     - +18.6
     - 0
     - +19.5
     - 0
     - 0
     - 7,618
     - 1,052.1
   * - grade closure D1: A3's scripts on the rebuilt dispatch, development build (port classes)
     - fib_top_f1100
     - GDS, sign-off
     - +17.8
     - 0
     - +18.9
     - 0
     - 0
     - 7,401
     - 1,019.3
   * - grade closure D2: A4's scripts on the rebuilt dispatch, development build (port classes)
     - fib_top_f1100
     - GDS, sign-off
     - +19.3
     - 0
     - +17.6
     -
     -
     - 7,607
     - 1,051.7
   * - release 2.1, one make signoff at 8895b38
     - fib_bank
     - GDS, sign-off
     - +133.0
     - 0
     - +3.7
     - 0
     - 0
     - 15,662
     - 3,142.1
   * - release 2.1, one make signoff at 8895b38
     - fib_dispatch
     - GDS, sign-off
     - +48.6
     - 0
     - +10.4
     - 0
     - 0
     - 26,417
     - 4,130.6
   * - release 2.1, one make signoff at 8895b38
     - fib_top
     - GDS, sign-off
     - +44.2
     - 0
     - +11.6
     - 0
     - 0
     - 6,728
     - 946.5
   * - release 2.1, one make signoff at 8895b38 (ECO of the routed bank)
     - fib_bank_revb
     - GDS, sign-off
     - +138.4
     - 0
     - +3.7
     - 0
     - 0
     - 15,758
     - 3,152.8
   * - release 2.1, one make signoff at 8895b38
     - fib_top_revb
     - GDS, sign-off (the base top with the revision B bank)
     - +44.2
     - 0
     - +11.6
     - 0
     - 0
     - 6,728
     - 946.5
   * - release 2.1, one make signoff at 8895b38 (the revision B bank at 909 ps)
     - fib_bank_f1100
     - GDS, sign-off
     - +92.4
     - 0
     - +3.7
     - 0
     - 0
     - 15,758
     - 3,152.8
   * - release 2.1, one make signoff at 8895b38
     - fib_dispatch_f1100
     - GDS, sign-off
     - +60.4
     - 0
     - +12.1
     - 0
     - 0
     - 25,584
     - 4,104.9
   * - release 2.1, one make signoff at 8895b38
     - fib_top_f1100
     - GDS, sign-off
     - +19.3
     - 0
     - +14.2
     - 0
     - 0
     - 7,607
     - 1,051.7
   * - 1.0 GHz top, scan_in multicycle alone (scratch worktree, 2026-12-30)
     - fib_top
     - final, flat timing
     - +42.9 (flat)
     - 0
     - +15.3
     - 0
     - 0
     - 6,823
     - 961.2
   * - 1.0 GHz top, scan_in multicycle and repeaters (commit 17006d4)
     - fib_top
     - GDS, sign-off
     - +25.8
     - 0
     - +17.0
     - 0
     - 0
     - 7,082
     - 992.5

Records
-------

- first_placed_runs.rst: growth from synthesis to the trial tree, and QUEUE_DEPTH 24.
- resized_runs.rst: the outlines for QUEUE_DEPTH 24 and a 1.6:1 top, and the SRAM halo fix.
- routed_runs.rst: the first routed runs, the clock-tree faults found at global route, and the
  bank core from the routed growth.
- signoff_excerpts.rst: the verdicts of the whole sign-off runs and the flat timing summary.
- checks_seen_failing.rst: each of the project's own checks on a bad input.
- closure_runs.rst: the closure by class (top clock balance and its second attempt, top IR
  drop, the ECO stage), the first release-grade run and the release run, with per-level
  verdicts and slacks, the top's clock groups, IR drop per rail and layer, hold buffers by
  interface and flat timing of both revisions; the top grid against the stack analysis with
  the grid attempts, the first release 1.1 run and its synthesis stop, the release 1.1
  run, the release 2.0 run with release 1.1's files against a rebuild of its commit, and
  the release 2.1 run with the grade's flat timing passing and release 1.1's files against
  the release 2.0 sums.
- f1100_closure.rst: the grade's flat timing after release 2.0, with the split of the port
  gap between the top's own timing and flat timing, the scan input exception and its check,
  the unloaded dispatch buffer and the closure attempts A1 to A4 and D1 to D2 with their flat
  timing. Their rows above give the top's own setup at SS and hold at FF over the port
  classes (scripts/port_gap.tcl), not over every path. A3's DRC count was not kept, and D2's
global and detailed routing logs were overwritten by a later rerun of the same stages that
was stopped in detailed routing; D2's sign-off passed its routing and drc checks.
- closure_runs.rst, Scan inputs of the 1.0 GHz top: the func-mode scan_in multicycle and the
  repeater rule on the 1.0 GHz tops, with and without the repeaters. The first of its rows
  above gives flat setup at SS and the detailed route's hold; the second the top's sign-off.
- f1100_trial.rst: the 1.1 GHz grade's trial through clock tree and repair, its path classes
  and the gate. Its rows above give the repair stage's own summary, within 0.8 ps of the
  path-class reports.
