Port ready at the core reset
============================

The requirements say that no port accepts a transfer while the logic behind it is in reset.
The locked testbench checks that req_ready and upd_ready are low from reset age 4 (falling
core_clk edges counted from the fall of core_rst_n) while core_rst_n is low. This record
gives that check's runs before and after the mend, and the layout and sign-off runs of every
configuration that the mend touches.

Cause
-----

fib_reset_control drives port_rst_n low at the 3rd rising core_clk edge after core_rst_n
falls. fib_skid_buffer reset its in_ready flop synchronously from the same port_rst_n, so
req_ready and upd_ready fell only at the 4th edge. At that edge a request or update offered
with valid high was transferred at the pins while the skid buffer took its reset, and the
item entered nothing. The result buffer's skid buffer has the same structure, but its
in_ready is internal, and a result offered at the 4th edge is delivered whole.

Mend
----

fib_reset_control has a new output, port_ready_rst_n, the AND of port_rst_n and the
synchronized core reset. fib_skid_buffer's in_ready flop takes its reset from a new input,
ready_rst_n. The top's request and update buffers get port_ready_rst_n, which falls at the
2nd edge after the fall, so in_ready is low as launched by the 3rd edge, the edge at which
the port logic takes its reset. The synchronized core reset rises three edges before
port_rst_n, so port_ready_rst_n rises with port_rst_n, and req_ready and upd_ready still
rise at the 6th edge after core_rst_n rises. The result buffer passes its own rst_n as
ready_rst_n, so rsp_valid is as it was. Each ready flop stays at its pin.

The grade's RTL is revision B's patch and then eco/f1100/rtl.patch on a copy of rtl/. The
grade's skid buffer replaces the data path and keeps the handshake flops, so the patch was
made again on the mended rtl/: the grade inherits the mend, and the patch's hunk in the
result buffer keeps only the grade's parameter. make f1100-rtl gives the same files as the
grade's RTL at the previous commit with the mend applied by hand (compared with diff -r),
and revision C's patch applies to it unchanged.

Bench before and after
----------------------

Runs of `signoff run CONFIG --only bench -j 6`, with the locked testbench in both trees:

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - configuration
     - before the mend (commit 109b9da's RTL)
     - after the mend
   * - fib_top, base, 1.0 GHz
     - FAIL, 14 of 15 runs: reset_core, "ready high while the port logic is in reset
       (req_ready 1 upd_ready 1 at reset age 4)" at core cycle 16361
     - PASS, 15 of 15 runs
   * - fib_top_f1100, 909 ps
     - FAIL, 14 of 16 runs: reset_core at core cycle 16423 and reset_both at core cycle
       17540, with the same message
     - PASS, 16 of 16 runs

After the mend, on the RTL: the four-state reset simulation (scripts/reset_sim.py) passes on
the base RTL and on the grade's RTL in both reset orders, and revision C's own bench
(scripts/bench_revc.py --view rtl) passes its three runs (parity_cases, reserved_bits,
clean_words).

CI
--

make ci, rehearsed on a clean clone of commit ad48c4b with an empty HOME beside the layout
run below, passed the function checks of all six tops and partitions (fib_bank, fib_dispatch,
fib_top, fib_top_revb, fib_top_f1100, fib_top_revc: lock, design, bench, coverage and
mutants), and stopped at the grade bank's early run on its global-placement database:
"2 of 4 exceptions match no path in any mode" at the func-mode multicycles from scan_in,
which match a path only once the stitch stage has made the chains. The early runs of the
grade's dispatch and revision C's bank on their synthesized netlists failed the same way;
the grade top's passed. With the grade's bank and dispatch judged on their stitch-stage
databases and revision C's bank on the grade bank's (commit d4723c1), make ci-early-patched
passed all four in the same clone (1,541 s, with the layout run beside it).

Layout run
----------

A development build on a new machine, from an empty build folder, `make signoff
NUM_CORES=6` at commit ad48c4b (the later commits change CI and documents alone), started
at 03:08 UTC on 2026-12-28. It was stopped for landing at 08:40 with the partitions run and
the tops in their final stage (fib_top) and detailed routing (fib_top_f1100). The build
folder survived, and at commit 34f7338 the remaining targets were run from the stages that
had ended (10:20 UTC)::

  make -j 3 -k NUM_CORES=6 --eval 'signoff-top-revc: signoff-bank-revc' \
    signoff-bank-revc signoff-top signoff-top-f1100 signoff-top-revb signoff-top-revc

The partitions' sign-off reports were those of the first part of the run, so the tops' runs
read them in place; the --eval line orders revision C's top after its bank's new run.
Flow figures (flow's own report, all corners) of the new tops:

- fib_top: global route +21.3 ps setup, +18.0 ps hold; detailed route +38.8, +15.9; final
  +39.1, +17.2.
- fib_top_f1100: global route -28.7 ps, +13.5 ps; detailed route +7.1, +12.3; final +19.8,
  +11.7, after the final stage's port window trade of the grade (flow/fib_top_f1100/final_eco.tcl),
  which took the port paths from +2.2 to +20.0 ps by 153 flavour swaps.

Sign-off (--record, runs/signoff.csv):

- fib_bank SIGNOFF PASS (28 passed), +133.0 ps at SS and +3.7 ps of hold at FF, 47.08 mW.
  Its synthesis netlist and final DEF, and fib_dispatch's synthesis netlist, equal the
  release 2.1 run's SHA-256 sums (runs/closure_runs.rst). fib_top's synthesis netlist differs,
  as the mend changes it; fib_bank_revb's differs in a file that names its sources by path
  and was not compared further.
- fib_dispatch SIGNOFF PASS (27 passed), +48.6 ps, +10.4 ps. fib_bank_revb SIGNOFF PASS (29
  passed), +138.4 ps, +3.7 ps.
- fib_bank_f1100 SIGNOFF PASS (27 passed), +103.2 ps, +6.6 ps, 48.78 mW, the figures of the
  earlier development build. fib_dispatch_f1100 SIGNOFF PASS (26 passed), +54.8 ps, +9.5 ps
  (earlier development build +38.1 ps; its detailed routing ran under a heavier load).
- fib_bank_revc: the edit took the same 8 spares on the same parity nets, the metal-only ECO
  ended with 0 router violations and 31 check markers before and after (70.4 minutes at four
  threads). Its first sign-off FAILED gatesim, size and equiv with "there is no file
  build/fib_bank_revc/1_synth.v": make signoff never built revision C's resynthesized
  netlist. mk/revc.mk now makes signoff-bank-revc depend on it, and the run again at
  34f7338 gave SIGNOFF PASS (28 passed), +103.2 ps, +6.6 ps, 48.78 mW.
- fib_top SIGNOFF PASS (29 passed), +39.2 ps at SS, +17.2 ps at FF, 194.70 mW, 3,798
  synthesized cells (3,713 before the mend). fib_top_revb SIGNOFF PASS (29 passed), the same
  slacks, 194.74 mW.
- fib_top_f1100 SIGNOFF PASS (29 passed), +19.5 ps, +13.6 ps, 203.51 mW, 4,084 synthesized
  cells (4,062 before). fib_top_revc SIGNOFF PASS (29 passed), the same slacks, 203.51 mW.

The partitions' detailed routing took 50 to 120 minutes each with up to four levels and a CI
rehearsal beside it, and make signoff's three job slots held the partitions' sign-off runs
and revision C's ECO while the tops waited for a slot.

Own checks and hand-off
-----------------------

Run after the sign-off runs, at 14:46 UTC: make own-checks, own-checks-f1100 and
own-checks-revc one after another; make handoff from 15:10 beside them, with every stage
stamp given to make as old (-o), so that it judged no stage again.

- make flat-timing (base): PASS at SS, TT and FF; setup +11.3 ps at SS (+123.1 at TT),
  hold +3.7 ps at FF, 0 unannotated drivers.
- make scan-shift (bank, dispatch, top), reset-sim and reset-sim-netlist: PASS.
- make flat-timing-revb (revision B): FAIL at FF, "flat: FF FAIL reference_offset_ps -5.1
  beyond 5.0". Every path passed: setup +11.5 ps at SS (+123.2 at TT, +191.3 at FF), hold
  +24.8 / +13.2 / +3.7 ps, reference offset +1.0 / -1.6 / -5.1 ps. The base top's offset at
  FF is -4.9 ps, and revision B's bank moves the mean of every register by 0.2 ps. The top's
  final stage balances its own registers by the mean of their errors at SS and FF; its log
  reads a target of 475.9 ps against a mean of 480.3 ps at SS and 307.2 ps against 303.6 ps
  at FF, so the top's tree sits about 8 ps apart between the corners relative to the
  partitions'. The release 2.1 base flat timing read -0.2 ps at SS (runs/signoff_excerpts.rst).
  The rest of make own-checks passed (floorplans, Vt shares, scan shift of revision B's bank,
  stack IR 0.757% VDD, 0.676% VSS and, with revision B, 0.757% and 0.674%).
- make own-checks-f1100: floorplans, Vt shares, scan shift of bank, dispatch and top,
  reset simulation on RTL and netlists, scan-in reach (12 bits) passed; make
  flat-timing-f1100 PASS at SS, TT and FF, setup +20.5 ps at SS (+117.4 at TT, +163.3 at FF),
  hold +25.2 / +15.6 / +6.6 ps, reference offset -1.5 / -1.4 / -2.7 ps; stack IR 0.744% VDD,
  0.664% VSS; spare cells of bank, dispatch and top passed, and the planted cases of
  spare-cells-bad and spare-prefix-test failed as they must. The set was stopped for landing
  (16:03 UTC) during spare-prefix-test, whose three planted cases had failed as expected.
- make own-checks-revc was not run: the chain was stopped for landing before it began.
- make handoff (all four revisions, 15:10 to 16:02 UTC): base, revb, f1100 and revc complete,
  3 levels and 36 files each, equal to their sources; the top's views of every revision PASS
  against flat timing at SS, TT and FF.

Top clock trim
--------------

make flat-timing-revb's FF reference offset (-5.1 ps against 5.0) came from the top's final
stage, which balanced the top's own registers by the mean of their errors at SS and FF against
the partitions' latency as their views project it. Read against the flat runs above, the views
project the partitions' registers early by 3.0 to 3.6 ps at SS and 1.2 to 1.8 ps at FF, on
both tops (make flat-timing and make flat-timing-f1100, clock insertion by level, against the
final stages' "balance: after ... projected_ps" lines), and the top's own tree is slower at SS
against FF than the partitions' (base, flat: 480.3 / 303.6 ps against 479.2 / 308.7 ps for
every register).

Commit b9ba237 adds a trim at the end of flow/fib_top/clock_balance.tcl. It adds that gap
(3.3 ps at SS, 1.5 ps at FF) to the partitions' projected mean and, where the top's register
mean then stands more than 3.0 ps off at SS or FF, times one flavour step of each cell of the
top's register tree above at least 20 registers (43 cells on the base top) and takes steps
one at a time by their summed effect, each the one that most lowers the larger offset. Every
step moves SS 2 to 4 times as much as FF (the timed steps of the base top's cells), so the
offsets end near the mean of their sizes. Before the run, on the routed base top read from
its build folder and written nowhere: a greedy choice by the sum of the squared offsets
stopped after one step at +1.5 / -4.9 ps, and a random-restart local search over sets of the
timed steps (a script outside the tree) found none below 4.0 ps at the larger offset.

The final stages of both tops ran again (`make -j 2 NUM_CORES=6` of build/fib_top/final.gds,
build/fib_top_f1100/final.gds and the revision B and C top GDS, 19:05 to 19:17 UTC on
2026-12-28, with every stage stamp but the two final stages' and every committed file given
to make as old, -o, since the checkout's files are newer than the build):

- fib_top: trim from +1.1 / -5.1 ps (SS / FF) by 2 swaps, clkbuf_core_tap_west L to R and
  clkbuf_delay_17 SL to L, to +4.0 / -4.1 ps. The top's register mean moved from 480.3 to
  483.2 ps at SS and from 303.6 to 304.6 ps at FF; its skew from 19.5 to 14.1 ps at SS and
  from 21.3 to 23.1 ps at FF. Flow: setup +42.7 ps, hold +17.2 ps (before: +39.1, +17.2).
- fib_top_f1100: trim start -1.8 / -2.7 ps, no swap. final.odb, final.def, final.v,
  final.sdc and the scan chain files have the SHA-256 sums of the earlier run; final.spef
  differs only in its *DATE line, and final.gds (and the revision C top's) only in the GDS
  records' dates (compared with those dates zeroed, by a script outside the tree). Its sign-off and revision C's top's
  were not run again.

Sign-off again (`make -j 2 -k SIGNOFF_JOBS=7 signoff-top signoff-top-revb`, with --record,
19:17 to 20:42 UTC):

- fib_top SIGNOFF PASS (29 passed), setup +37.2 ps at SS (+39.2 before the trim), hold
  +17.2 ps at FF, 194.70 mW.
- fib_top_revb SIGNOFF PASS (29 passed), the same slacks, 194.74 mW.

Own checks and hand-off again, each set's checks run by one make each with the same -o
options (make does not pass -o to a set's sub-makes), in the sets' order:

- make flat-timing (base): PASS at SS, TT and FF; setup +11.4 ps at SS (+122.6 at TT,
  +190.6 at FF), hold +24.8 / +13.2 / +3.7 ps, reference offset +4.0 / +0.1 / -4.0 ps.
- make flat-timing-revb: PASS at SS, TT and FF; setup +12.0 ps at SS (+123.5 at TT, +191.3
  at FF), hold +24.8 / +13.2 / +3.7 ps, reference offset +3.9 / -0.0 / -4.1 ps.
- The rest of make own-checks passed: floorplans of bank, dispatch and top (7 of 7 each),
  Vt shares (SLVT 8.66%, 14.12%, 5.38%), scan shift of bank, dispatch and top and of
  revision B's bank, reset simulation on the RTL and the netlists, revision B's bank's
  floorplan and Vt share, stack IR 0.757% VDD and 0.676% VSS, with revision B 0.757% and
  0.674%.
- make own-checks-f1100, the whole set (19:20 to 19:59 UTC): every check passed, with the
  figures of the run above (flat-timing-f1100: setup +20.5 ps at SS, hold +6.6 ps at FF,
  reference offset -1.5 / -1.4 / -2.7 ps; stack IR 0.744% VDD, 0.664% VSS; Vt shares 8.35%,
  13.88%, 6.34% SLVT); spare-cells-bad caught its floating input and spare-prefix-test's
  planted cases failed as they must, every original passing.
- make own-checks-revc (from 19:59 UTC): bench-revc and bench-revc-netlist PASS (parity_cases,
  reserved_bits, clean_words); flat-timing-revc PASS at SS, TT and FF, setup +22.1 ps at SS
  (+115.9 at TT, +162.7 at FF), hold +25.2 / +15.6 / +6.6 ps, reference offset -1.5 / -1.4 /
  -2.7 ps; scan-shift-bank-revc PASS; stack-ir-revc PASS, 0.744% VDD, 0.664% VSS.
  make revc-masks (20:30 to 21:10 UTC): 5 of 45 layers differ, 0 faults, M1, V1, M2, V2 and
  M3, each inside the banks and allowed; make revc-compare-path: worst compare cycle +347.9 ps
  on the grade's bank and +216.5 ps on revision C's at SS. The set passed (21:12 UTC).
- make handoff-base and handoff-revb (19:31 to 20:00 UTC): complete, 3 levels and 36 files
  each, equal to their sources; the top's late and early views PASS against flat timing at
  SS, TT and FF. make handoff-f1100 and handoff-revc again, since the grade's top files were
  written anew (20:08 to 20:37 UTC): complete, 3 levels and 36 files each, equal to their
  sources; the top's views PASS against flat timing at SS, TT and FF.

The top's layout picture (runs/fib_top_routed.png) was not drawn again: the two swaps keep
each cell's footprint and wires.

Clean build of 2026-12-29
-------------------------

One ``make signoff`` on a new machine, from an empty build folder, started at commit 65fdfb6
at 16:44:20 UTC (default NUM_CORES=6; the call runs three targets side by side). Commit
81f9e1c, made during the call, changes only what make signoff and the planted spare cases
print; the own-check sets, which make reads when they start, ran with it. The call's own
last lines are those of the Makefile read at its start.

Stages and sign-off (the times are those of the call's log):

- fib_bank: final 17:18, SIGNOFF PASS 17:47 (28 passed). Its synthesis netlist and final DEF,
  and fib_dispatch's, have the SHA-256 sums of the release 2.1 run (Release 2.1 run), so the
  base partitions and revision B's bank repeat the development build of 2026-12-28 exactly.
- fib_bank_f1100 SIGNOFF PASS 18:16 (27), fib_bank_revb 18:43 (29), fib_dispatch 18:47 (27),
  fib_dispatch_f1100 19:13 (26), fib_bank_revc 19:18 (28), fib_top_revb 20:05 (29), fib_top
  20:05 (29), fib_top_f1100 20:26 (29), fib_top_revc 20:34 (29).
- The grade's dispatch and both tops routed otherwise than in the development build, from the
  same committed files. fib_top: global route +21.3 ps setup and +18.0 ps hold, as before;
  detailed route +39.9 / +15.3 ps (before +38.8 / +15.9); the final stage's trim from
  +1.2 / -5.1 ps by the same 2 swaps to +4.1 / -4.1 ps (estimated). Sign-off: fib_top +30.3
  ps setup at SS (scan_in[3] to bank 1's scan_in[1]; before +37.2 ps at rsp_ready), +16.1 ps
  hold at FF; fib_dispatch_f1100 +38.5 / +12.8 ps (before +54.8 / +9.5 ps); fib_top_f1100
  +10.0 ps (output scan_out[3]) / +10.8 ps (before +19.5 / +13.6 ps). runs/signoff.csv holds
  this call's records.

Own checks:

- make own-checks: failed on flat-timing and flat-timing-revb, every other check passing
  (stack IR 0.757% VDD and 0.676% VSS; revision B 0.757% and 0.674%).
- make flat-timing: FAIL at SS, setup -19.9 ps; TT +93.3 ps and FF +163.8 ps pass; hold
  +24.8 / +13.2 / +3.7 ps; reference offset +4.0 / +0.2 / -4.0 ps. make flat-timing-revb:
  FAIL at SS, -18.5 ps on the same path; TT +94.1 ps, FF +164.2 ps; reference offset +3.9 /
  +0.0 / -4.1 ps. The path, shortened from build/flat/SS.rpt (times in ps)::

    scan_in[3] (in)                      1098.3  (input external delay 500.0 after the reference register's 515.9)
    wire511/Y (BUFx12f_ASAP7_75t_R)      1167.3  18.8 fF
    u_bank1/hold4085/Y (BUFx2)           1265.2  97.9 ps, with the top's wire and the bank's
    u_bank1/... 4 more buffers           1405.6  at u_bank1/u_queue.input_key[99]$_DFF_P_/SI
    clock at that flop                   1434.1  (early), uncertainty 30.0, setup 18.3
    slack                                 -19.9

  The top's own sign-off run times the same path to the bank's pin at +30.3 ps, with the
  net's transition at the pin 121 ps and the bank view's setup of scan_in[1] at -102.1 ps.
  The development build gave this path +11.4 ps in flat timing.
- make own-checks-f1100: flat-timing-f1100 PASS, setup +12.3 ps at SS (upd_key[26]), +110.7
  at TT, +158.6 at FF; hold +17.6 / +13.3 / +6.6 ps; reference offset -1.2 / -1.6 / -2.9 ps.
  Stack IR 0.744% VDD, 0.664% VSS. SLVT 8.35%, 13.87%, 6.15%. Spares: dispatch 726 in 33
  clusters, farthest cell 18.3 um; top 792 in 36, 17.3 um.
- make own-checks-revc: passed (bench-revc and bench-revc-netlist, flat-timing-revc with
  setup +13.3 ps at SS, +111.3 at TT, +158.5 at FF and hold +17.6 / +13.3 / +6.6 ps,
  scan-shift-bank-revc, stack-ir-revc 0.744% VDD and 0.664% VSS, revc-masks with 5 of 45
  layers differing and 0 faults, revc-compare-path +347.9 ps on the grade's bank and +216.5
  ps on revision C's).

The call ended at 22:06:53 UTC after 19,358 s (5 h 22 min 38 s) with exit status 2, on the
two flat timing misses alone. make handoff and make hold-buffers-top were not run on this
build, and the layout pictures in runs/ were not drawn again from it.
