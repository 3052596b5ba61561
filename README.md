# Lobaye-FIB

Lobaye-FIB is the IPv6 host-route exact-match lookup engine of a core router ASIC. It holds
4,096 /128 and /64 entries in a two-choice cuckoo table of four banks, each a queue and five
256x128 SRAMs, and answers lookups in request order from a dispatch partition that hashes,
issues and reorders. It is built in ASAP7 as a top with one dispatch partition and four bank
partitions, in two grades: 1.0 GHz (release 1.1, in the base revision and revision B) and
1.1 GHz (core_clk at 909 ps, with revision B's function). The specification is in doc/
(start at doc/index.rst).

| 1.0 GHz top | 1.1 GHz top |
|---|---|
| ![routed top](runs/fib_top_routed.png) | ![routed grade top](runs/fib_top_f1100_routed.png) |

## Port-ready mend and its layouts

The request and update ports took a transfer at the 4th core_clk edge after core_rst_n fell,
the edge at which the port logic behind them takes its reset, and lost it. Commit 2eb79c7
mends this in rtl/, so in every configuration (base, revision B, the grade and revision C):
the ports' ready flops take their reset one edge ahead of the port logic and leave it with
it, so req_ready and upd_ready are low from the 3rd edge after the fall (specification,
Resets; run record runs/reset_ready.rst). The locked testbench's check fails before the mend
(base at 1.0 GHz: reset_core; grade at 909 ps: reset_core and reset_both) and passes after it.

Only the tops' sources change. Both tops were laid out again from the mended RTL by the
flow (no ECO on an earlier routed top; this machine's build folder started empty), and every
configuration was signed off again. Development build, `make signoff NUM_CORES=6` begun at
commit ad48c4b and resumed at 34f7338 with the remaining sign-off targets (runs/reset_ready.rst,
Layout run). The top's final stage then ran again at commit b9ba237, whose clock balance
trims the mean of the top's own registers toward flat timing's reference at SS and FF
(flow/fib_top/clock_balance.tcl): two flavour swaps on the base top's register tree, and
none on the grade's top, whose database, netlist and parasitics came out unchanged. fib_top
and fib_top_revb were signed off again on the new base top (runs/reset_ready.rst, Top clock
trim). Figures from that build's --record runs (runs/signoff.csv):

| level | sign-off | setup at SS | hold at FF | power |
|---|---|---|---|---|
| fib_bank | SIGNOFF PASS, 28 passed (netlist and final DEF equal release 2.1's SHA-256 sums) | +133.0 ps | +3.7 ps | 47.08 mW |
| fib_dispatch | SIGNOFF PASS, 27 passed | +48.6 ps | +10.4 ps | 5.05 mW |
| fib_top | SIGNOFF PASS, 29 passed | +37.2 ps | +17.2 ps | 194.70 mW |
| fib_bank_revb | SIGNOFF PASS, 29 passed | +138.4 ps | +3.7 ps | |
| fib_top_revb | SIGNOFF PASS, 29 passed (fib_top's layout with the revision B bank) | +37.2 ps | +17.2 ps | 194.74 mW |
| fib_bank_f1100 | SIGNOFF PASS, 27 passed | +103.2 ps | +6.6 ps | 48.78 mW |
| fib_dispatch_f1100 | SIGNOFF PASS, 26 passed | +54.8 ps | +9.5 ps | 5.51 mW |
| fib_top_f1100 | SIGNOFF PASS, 29 passed | +19.5 ps | +13.6 ps | 203.51 mW |
| fib_bank_revc | SIGNOFF PASS, 28 passed (metal-only ECO: 8 spares, 40 nets, 0 router violations) | +103.2 ps | +6.6 ps | 48.78 mW |
| fib_top_revc | SIGNOFF PASS, 29 passed (fib_top_f1100's layout with the revision C bank) | +19.5 ps | +13.6 ps | 203.51 mW |

Own checks and hand-off on the new layouts, after the top clock trim (runs/reset_ready.rst,
Top clock trim; each check of a set run by a make of its own, with the stage stamps and the
committed files given to make as old, since this checkout's files are newer than the build):

| check | result (development build, this run) |
|---|---|
| make own-checks (base and revision B) | PASS, all 16 checks (flat-timing and flat-timing-revb run after the sign-off runs, the rest beside them) |
| make flat-timing (base) | PASS at SS, TT and FF: setup +11.4 ps at SS, hold +3.7 ps at FF, reference offset +4.0 / +0.1 / -4.0 ps |
| make flat-timing-revb | PASS at SS, TT and FF: setup +12.0 ps at SS, hold +3.7 ps at FF, reference offset +3.9 / -0.0 / -4.1 ps (before the trim: FAIL, -5.1 ps at FF) |
| make stack-ir, stack-ir-revb | PASS: 0.757% VDD, 0.676% / 0.674% VSS |
| make own-checks-f1100 | PASS, all 19 checks: flat-timing-f1100 at SS, TT and FF (setup +20.5 ps at SS, hold +6.6 ps at FF, reference offset -1.5 / -1.4 / -2.7 ps); floorplans, Vt shares, scan shift, reset simulation on RTL and netlists, scan-in reach (12 bits), stack IR (0.744% VDD, 0.664% VSS), spare cells; the planted cases of spare-cells-bad and spare-prefix-test fail as they must |
| make own-checks-revc | bench-revc and bench-revc-netlist PASS (3 runs each); flat-timing-revc PASS at SS, TT and FF (setup +22.1 ps at SS, hold +6.6 ps at FF, reference offset -1.5 / -1.4 / -2.7 ps); scan-shift-bank-revc PASS; stack-ir-revc PASS (0.744% VDD, 0.664% VSS); revc-masks: M1, V1, M2, V2 and M3 differ, only inside the banks, 0 faults; revc-compare-path +347.9 ps (grade) and +216.5 ps (revision C) at SS; the set passed |
| make handoff | base, revb, f1100 and revc complete (36 files each, equal to their sources), every top view PASS against flat timing at SS, TT and FF |

The release sections below (release 3.0 in development, release 2.1, targets and measured
results) give the figures of their own runs, made on the RTL before the mend; release 2.1's
layouts build at commit cf969ff.

## Release 3.0, in development

Release 3.0 is to carry spare cells in every level of the 1.1 GHz grade and revision C, a
metal-only ECO on the grade's banks that adds the reserved bits 31:27 to the result word
check (specification, Spare cells and revision C). Its release run has not been made:
release 2.1 below is the current release and builds at its own commit cf969ff, since the
grade's bank is now built in full with spares here. Every figure below comes from the
development build (runs/spares_revc.rst), not from a clean-clone run.

| level | state | figures (development build) |
|---|---|---|
| fib_bank_f1100 | rebuilt in full from the grade's RTL with spares; SIGNOFF PASS (27 passed), run again on its restreamed GDS with the same result | setup +103.2 ps at SS, hold +6.6 ps at FF, 48.78 mW; 31 clusters, 682 spares, 88.6 um2 (2.87%); farthest cell 17.7 um from a cluster; utilization 53.9% without spares |
| fib_dispatch_f1100 | rebuilt with spares (repair limited to 64 loads a net); SIGNOFF PASS (26 passed) | setup +38.1 ps at SS, hold +9.5 ps at FF, 5.51 mW; 33 clusters, 726 spares, 94.3 um2 (2.34%); farthest cell 18.1 um; utilization 51.9% without spares |
| fib_top_f1100 | rebuilt on the second dispatch's views with a spacing rule on the banks' scan nets; its full sign-off run passed 28 checks and failed levels on the bank's restreamed GDS, and levels alone passed once the bank's run had judged that GDS | setup +14.6 ps at SS, hold +10.4 ps at FF (flow: +14.2, +10.1); 35 clusters, 770 spares, 100.0 um2; farthest cell 17.1 um |
| grade flat timing | make flat-timing-f1100: PASS at SS, TT and FF | setup +15.5 ps at SS (+111.8 at TT), hold +6.6 ps at FF; stack IR 0.744% VDD, 0.664% VSS |
| fib_bank_revc | metal-only ECO on 8 spares of 4 clusters (no new marker in the full-layout check); SIGNOFF PASS (28 passed), frozen check 10 of 10 with 0 changes (base_layers, outline, pins, pin_order, ports, clock_tree, M5, V4, V5, M6) | setup +103.2 ps at SS, hold +6.6 ps at FF, 48.78 mW; compare cycle +347.9 ps before and +216.5 ps after the ECO at SS; 0 cells added, removed, resized or moved, 209 nets rerouted |
| fib_top_revc | the grade top's layout with the revision C bank; its sign-off run passed 26 checks, and power, ir and levels, stopped by the bank's unfinished run, passed alone afterwards | setup +14.6 ps at SS, hold +10.4 ps at FF |
| revision C flat timing, masks, hand-off | make flat-timing-revc: PASS at SS, TT and FF; make revc-masks: M1, V1, M2, V2 and M3 differ, only inside the banks; make handoff-revc complete, its top views PASS against flat timing at SS, TT and FF | setup +15.1 ps at SS, hold +6.6 ps at FF; stack IR 0.744% VDD, 0.664% VSS |

What exists for the release: the spare insertion (flow/common/spares.tcl), the spare-aware
flow and own checks with their planted-prefix test (make spare-prefix-test, now with the
top's scan-in reach case), the own check spare-cells for each grade level, revision C's RTL
patch (eco/revc/rtl.patch, make revc-rtl, formally checked against the grade in
tests/test_revc_word_check.py), its bench (tb/revc, seen to fail on the grade's RTL), the
edit mapping (scripts/revc_edit.py), the metal-only ECO stage (flow/common/eco_metal.tcl,
mk/eco_metal.mk, seen to fail on an edit that cuts M5 wiring), the compare-cycle report
(make revc-compare-path), the sign-off configurations, the hand-off of revision C and the
mask change list (scripts/mask_changes.py).

## Release 2.1

Release 2.1 is release 1.1, unchanged, and the 1.1 GHz grade with its flat timing closed at
its causes, built and signed off from one `make signoff` call. A clean clone of commit
8895b38 was built from an empty build folder (six threads a stage, three targets side by
side) from 05:14:27 to 09:16:26 (14,519 s): every level of both grades and revisions,
`signoff run --record` on the eight configurations, then `make own-checks` and `make
own-checks-f1100`. All eight configurations passed at the first call, every own check of
both grades passed ("own checks passed", "own checks of the grade passed"), and the call
ended with exit status 0, the first release call to do so with the grade. `signoff run NAME
--release` ran on each configuration as its record run ended, and `make handoff` wrote and
checked the hand-off folders of both revisions and of the grade on a copy of the run's level
folders, whose files equal the run's byte for byte, with every top view equal to flat timing
within the specification's tolerances (grade: late clock-to-output within 1.66 ps, 414 ports
at each corner). Run record: runs/closure_runs.rst (Release 2.1 run).

| configuration | grade | sign-off with --record | signoff run --release |
|---|---|---|---|
| fib_bank | 1.0 GHz, base | SIGNOFF PASS (28 passed) | SIGNOFF PASS (29 passed) |
| fib_dispatch | 1.0 GHz, base and revision B | SIGNOFF PASS (27 passed) | SIGNOFF PASS (28 passed) |
| fib_top | 1.0 GHz, base | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |
| fib_bank_revb | 1.0 GHz, revision B | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |
| fib_top_revb | 1.0 GHz, revision B | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |
| fib_bank_f1100 | 1.1 GHz (the revision B bank) | SIGNOFF PASS (27 passed) | SIGNOFF PASS (28 passed) |
| fib_dispatch_f1100 | 1.1 GHz | SIGNOFF PASS (26 passed) | SIGNOFF PASS (27 passed) |
| fib_top_f1100 | 1.1 GHz | SIGNOFF PASS (29 passed) | SIGNOFF PASS (30 passed) |

The grade's setup at SS and hold at FF, per level and flat:

| level | setup at SS | hold at FF | clock insertion / skew at SS |
|---|---|---|---|
| fib_bank_f1100 (sign-off) | +92.4 ps | +3.7 ps | 299.3 / 30.3 ps |
| fib_dispatch_f1100 (sign-off) | +60.4 ps | +12.1 ps | 300.0 / 22.0 ps |
| fib_top_f1100 (sign-off, the top with the partitions' views) | +19.3 ps | +14.2 ps | 467.8 / 21.7 ps (top's registers) |
| flat, make flat-timing-f1100 | +23.2 ps (update inputs, upd_key[68]); TT +106.4 ps | +3.7 ps (inside the banks); request inputs +17.1 ps | 481.4 / 32.2 ps (every register) |

Flat timing, the grade's own check, passes at SS, TT and FF, where release 2.0 failed
(SS -86.7 ps, FF hold -0.9 ps). Its reference register stands within 1.9 ps of the top's
own (-1.2 ps at SS, -0.5 at TT, -1.9 at FF), no driver is unannotated, and the scan inputs
read from 8,139 ps (bank 1) upward at SS under their multicycle, with hold from 18.9 ps at
FF. The worst scan output, bank 1's, reads +34.3 ps at SS. signoff/pending held the row
flat-timing-f1100 through the run, which ended PASS for that check, and the row is removed
(the list is empty again). The grade's top's `--release` run passed with that row in the
list, as a row whose key has no colon is the project's own.

The grade's other own checks: floorplan and utilization 7 of 7 at each level (dispatch
4,104.9 um2 of cells over 7,876.3 um2, 52.1%; top 348.192 x 215.460 um, 1.616:1, widest
channel 11.976 um), SLVT share (bank 8.95%, dispatch 14.10%, top 5.52%), scan shift of every
chain (the top's 12 chains, 26,570 flops, and the dispatch's 2, 5,480 flops), the four-state
reset simulation on the grade's RTL and final netlists in both reset orders, scan-in-reach
(12 bits, each to buffers and one SI pin) and the stack IR analysis (VDD 5.762 mV, 0.823%;
VSS 5.155 mV, 0.736%, against 3%). Release 1.1's own checks repeat the release 1.1 run's
figures, flat timing of both revisions included (base SS +39.3 ps, FF hold +3.7 ps).

Release 1.1's files: the synthesis netlists and final DEFs of fib_bank, fib_dispatch,
fib_top and fib_bank_revb match the SHA-256 sums of the release 2.0 run (runs/closure_runs.rst)
except fib_bank_revb's synthesis netlist, which differs only in its source attributes: the
revision B sources are named build/revb/rtl/NAME.sv in this run and ../build/revb/rtl/NAME.sv
in the release 2.0 run, whose build folder was a link to ../build. With those attributes
left out the two netlists are equal, and the same commit built with build as such a link
gave the release 2.0 sum. The final DEF that the ECO makes from that netlist is
byte-identical. The grade's dispatch and top are byte-identical (final DEF and netlist) to
the development build's D2 (runs/f1100_closure.rst), whose dispatch was routed at eight
threads.

What changed from release 2.0 (the RTL of both grades unchanged; release 1.1's scripts
gained only settings whose defaults keep them as they were):

- Scan inputs: in func mode the paths from the scan_in ports carry a multicycle of 10 for
  setup and 9 for hold in the grade's three constraint files. In func mode scan_en is held
  low, so no scan flop samples SI. The proof is each configuration's equivalence check,
  which compares with scan_en at 0, and the own check scan-in-reach-f1100, which traces each
  scan_in bit in the final netlists to buffers and one SI pin and was seen to fail on a
  netlist with a bit wired to a D pin. The ports stay clocked, so sign-off still judges
  their 500 ps budget and their hold, and shift mode times the same paths in full.
- Port inputs: the gap between the top's own timing and flat timing lies in the reference
  register's arrival, 10.4 ps for the update inputs at SS and 2.6 ps for the request
  inputs' hold at FF (runs/f1100_closure.rst, Port gap split). The top now holds its port
  inputs to 16 ps of setup at SS and 8 ps of hold at FF in its own timing: the routed top's
  port paths trade cell flavours under hold and setup guards (flow/fib_top_f1100/final_eco.tcl),
  which took the update inputs from +4.0 to +19.3 ps in the top's own timing and from -6.4
  to +23.2 ps flat, and the flow repairs the request inputs' hold against a budget
  25 ps beyond sign-off's (+1.7 to +41.8 ps own, -0.9 to +17.1 ps flat at FF).
- Scan outputs: repair puts a repeater on every top wire over 60 um (max_wire_length), after
  the scan outputs moved by 27 ps between routed tops; they read +30.4 ps in the top's own
  timing (scripts/port_gap.tcl on D2, the same top) and bank 1's +34.3 ps flat.
- Dispatch: the stitch stage's unloaded buffer (place2586) is traced to a buffer that
  placement put before a flop's temporary scan connection, and removed in the grade
  (remove_unloaded_scan_buffers); flat timing finds no unannotated driver.

## Targets and measured results

Figures come from the release 2.1 run (build/signoff/CONFIGURATION/report.json, make
own-checks, make own-checks-f1100 and make handoff) unless the run column names another.
Release 1.1's figures equal those of the release 1.1 and 2.0 runs. Timing is at the sign-off corners
with 5% derates; paths through the SRAM rest on its typical-only view, derated by 10%, and
are estimates. Each level is timed by its own run, the top by the partitions' Liberty views;
flat timing of all levels together is the project's own check. Each target cites the section
of the specification (doc/spec.rst, or doc/interface.rst for the port budgets) that sets it.
The grade's targets are the same in absolute terms, at a period of 909 ps (specification,
1.1 GHz grade); its bank is the revision B bank.

| target | specification | 1.0 GHz, base | 1.0 GHz, revision B | 1.1 GHz grade | run |
|---|---|---|---|---|---|
| setup at SS, func | no negative slack (Sign-off targets) | bank +133.0 ps, dispatch +48.6 ps, top +44.2 ps; flat +39.3 ps | bank +138.4 ps, top +44.2 ps; flat +38.7 ps | bank +92.4 ps, dispatch +60.4 ps, top +19.3 ps; flat +23.2 ps (TT +106.4 ps) | sign-off runs; make flat-timing, flat-timing-revb, flat-timing-f1100 |
| hold, every corner | no negative slack (Sign-off targets) | bank +3.7 ps (FF), dispatch +10.4 ps (FF), top +11.6 ps (FF); flat +3.7 ps (FF, inside a bank) | bank +3.7 ps (FF), top +11.6 ps (FF); flat +3.7 ps (FF, inside a bank) | bank +3.7 ps, dispatch +12.1 ps, top +14.2 ps (FF); flat +3.7 ps (FF, inside a bank) | sign-off runs; flat timing |
| shift mode | no negative slack (Clocks and modes) | setup at SS: bank +6.65 ns, dispatch +6.57 ns, top +0.41 ns; hold as in func | bank +6.66 ns, top +0.41 ns | bank +6.66 ns, dispatch +6.65 ns, top +0.34 ns | sign-off runs |
| partition internal latency | 300 +/- 15 ps at SS, skew under 40 ps (Clocking) | bank 299.1 ps, skew 30.2 ps; dispatch 298.2 ps, skew 22.8 ps | bank 299.3 ps, skew 30.3 ps | bank 299.3 ps, skew 30.3 ps; dispatch 300.0 ps, skew 22.0 ps | sign-off runs (clock_latency_ns, clock_skew_ns) |
| top's own register skew, routed | within the 30 ps share of the trunk and the top's registers (Clocking) | 16.1 ps at SS, 23.0 ps at FF | the base top's | 21.7 ps at SS, 18.8 ps at FF | build/fib_top/logs/final.log, build/fib_top_f1100/logs/final.log |
| port budget reference | the top's and the flat run's within 5 ps (Clocking) | -0.2 ps (SS), -0.9 (TT), -3.2 (FF) | -0.3 ps (SS), -1.1 (TT), -3.4 (FF) | -1.2 ps (SS), -0.5 (TT), -1.9 (FF) | flat timing |
| SRAM clocks | 0 to 100 ps before their input flops (Clocking) | 18.7 to 59.3 ps early at SS and FF | the base bank's, clock tree frozen | the revision B bank's | build/fib_bank/reports/final_clock.rpt |
| clock insertion, flat | at most 595 ps (Clocking) | 486.7 ps (SS), 377.9 (TT), 320.5 (FF) | 486.6 ps (SS), 377.9 (TT), 320.5 (FF) | 481.4 ps (SS), 372.0 (TT), 315.7 (FF) | flat timing |
| clock skew, flat | at most 100 ps (Clocking) | 32.4 ps (SS), 29.8 (TT), 33.3 (FF) | 32.5 ps (SS), 30.1 (TT), 33.6 (FF) | 32.2 ps (SS), 28.2 (TT), 31.6 (FF) | flat timing |
| SRAM input hold | no negative slack (Clocking) | +8.6 ps at FF, +59.5 at SS | +12.2 ps at FF, +67.1 at SS | +12.2 ps at FF, +67.1 at SS | flat timing |
| port budgets | req 400, rsp 450, upd 550 ps, ring 5 ns (interface, Top ports) | met in the top's run and in flat timing | met | met in the top's run (update inputs +19.3 ps at SS, request inputs' hold +41.8 ps at FF) and in flat timing (update inputs +23.2 ps at SS, request inputs' hold +17.1 ps at FF); scan inputs under their func-mode multicycle | sign-off run of the top; flat timing |
| top views against flat timing | setup and hold within 0.01 ps, clock-to-output within each output's tolerance, insertion within 0.01 ps (Top timing views) | setup 0.002 ps, hold 0.000 ps, insertion 0.000 ps; late clock-to-output 12.1 ps (SS) to 12.9 ps (FF) at scan_out[7] (3.9 kohm), early 0.45 ps at most; 414 ports at SS, TT and FF | the same figures | setup 0.002 ps, hold 0.000 ps, insertion 0.000 ps; late clock-to-output 1.66 ps (SS) to 1.45 ps (FF) at rsp_next_hop[20], early 0.16 ps at most; 414 ports at SS, TT and FF | make handoff (build/handoff_work/views_REVISION) |
| throughput | at least 500 lookups per 1,000 cycles (Throughput) | 817 | 817 | 817 | bench test=workload |
| latency without conflicts | at most 18 cycles (Pipeline and latency) | 13 | 13 | 13 | bench test=workload |
| latency under an update stream | at most 169 cycles (Worst-case latency under updates) | 45 | 46 | 46 | bench test=update_burst |
| moves without a fence | revision B: every lookup of a present key hits (Gap cycle and revision B) | not allowed (software fences moves) | 0 misses | 0 misses | bench test=move_unfenced |
| ECO size | at most 400 cells added or moved per bank (Gap cycle and revision B) | | 137 added, 0 moved, 0 resized, 41 removed, no flop | the revision B bank | sign-off run of fib_bank_revb (goals, frozen) |
| equivalence | final netlist equal to the RTL (Sign-off targets) | every level (equiv, rtl) | bank equal to the patched RTL and its resynthesized netlist | every level, to the grade's RTL | sign-off runs |
| SLVT share | at most 25% per level (Threshold voltage) | bank 8.66%, dispatch 14.12%, top 4.31% (final netlists) | bank 8.95% | bank 8.95%, dispatch 14.10%, top 5.52% | scripts/vt_share.py |
| utilization, routed | bank 53%, dispatch 52% (Frozen outlines) | bank 53.5%, dispatch 52.9% | bank 53.6% | bank 53.6%, dispatch 52.1% | scripts/check_floorplan.py |
| die area | bank 13,620, dispatch 8,480, top 75,300 um2 at most (Frozen outlines); the grade's partitions follow their cell area, its top at most 75,300 um2 (1.1 GHz grade, Floorplan at 909 ps) | 13,562.4, 8,336.0 and 74,928.4 um2 | the same outlines | 13,562.4, 8,401.3 and 75,021.4 um2 | sign-off runs (goals) |
| top outline | aspect 1.55 to 1.65, channels at most 12 um (Frozen outlines) | 347.760 x 215.460 um, 1.614:1; widest channel 11.976 um | the same | 348.192 x 215.460 um, 1.616:1; widest channel 11.976 um | sign-off run; scripts/check_floorplan.py |
| static IR drop, per level | 2% at the top, 1% in each partition (Power) | bank 0.57%, dispatch 0.22%, top 1.54% VDD and 1.51% VSS | bank 0.57%, top 1.54% VDD and 1.51% VSS | bank 0.62% VDD and 0.62% VSS, dispatch 0.19% and 0.23%, top 1.58% and 1.56% | sign-off runs |
| static IR drop, whole stack | 3% per rail (Power) | 0.757% VDD (top's grid 0.79 mV, bank's 4.51 mV), 0.676% VSS (0.48 and 4.25 mV) | 0.757% VDD, 0.674% VSS | 0.823% VDD (top's grid 0.80 mV, bank's 4.97 mV), 0.736% VSS (0.48 and 4.68 mV) | make stack-ir, stack-ir-revb, stack-ir-f1100 |
| power (workload) | SRAMs at 6 mW (Power) | bank 47.1 mW each, dispatch 5.0 mW, top 194.7 mW with its partitions; sign-off adds 6 mW to each SRAM's model power (2.83 mW) | bank 47.1 mW, top 194.8 mW | bank 48.7 mW each, dispatch 5.7 mW, top 203.4 mW with its partitions | sign-off runs |
| DRC, LVS | clean (Sign-off targets) | clean at every level (LVS traces metal to cell pins, as the kit has no deck) | clean | clean | sign-off runs |
| scan | chains on every level, one clock each (Scan) | 12 chains, 26,562 flops, every chain shifts in simulation | the bank's 2 chains shift on the revision B netlist | 12 chains, 26,570 flops, every chain shifts in simulation | make scan-shift, scan-shift-bank-revb, scan-shift-top-f1100 |
| reset | no control output unknown after reset (Sign-off targets) | passes on the RTL and the final netlists | not run on revision B, whose patch adds no flop and no reset | passes on the grade's RTL and final netlists | make reset-sim reset-sim-netlist, reset-sim-f1100 reset-sim-netlist-f1100 |
| coverage | 90% lines and branches (Sign-off targets) | 100% | 100% (fib_top_revb) | 100% at every level | signoff coverage |
| mutants | 26 of 30, 14 of 20 control (Sign-off targets) | bank 28 of 30 and 20 of 20; dispatch 28 of 30 and 19 of 20; top 30 of 30 and 19 of 20 | bank 28 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | bank 28 of 30 and 20 of 20; dispatch 28 of 30 and 19 of 20; top 30 of 30 and 19 of 20 | signoff mutants |

Cells per level, sign-off's count (no taps, fill, decap or macros):

| level | synthesis | routed | die (um) | core less macros, cells (um2) | utilization |
|---|---|---|---|---|---|
| fib_bank (QUEUE_DEPTH 24) | 11,574 | 15,662 | 143.100 x 94.776 | 5,877.8, 3,142.1 | 53.5% (target 53%) |
| fib_bank_revb, also the grade's bank | 11,618 | 15,758 | 143.100 x 94.776 | 5,877.8, 3,152.8 | 53.6% |
| fib_dispatch | 21,641 | 26,417 | 41.364 x 201.528 | 7,811.8, 4,130.6 | 52.9% (target 52%) |
| fib_dispatch_f1100 | 21,403 | 25,584 | 41.688 x 201.528 | 7,876.3, 4,104.9 | 52.1% (target 52%) |
| fib_top (own cells) | 3,713 | 6,728 | 347.760 x 215.460 | | |
| fib_top_f1100 (own cells) | 4,062 | 7,607 | 348.192 x 215.460 | | |

Utilization is standard-cell area, taps and the clock tree included, over the core less the
SRAMs (scripts/check_floorplan.py on build/LEVEL/final.odb). Sign-off's utilisation_pct
counts differently (the bank's SRAMs among the cells) and is not the specification's figure.
The whole engine has 95,793 routed cells in the 1.0 GHz base (4 x 15,662 + 26,417 + 6,728)
and 96,223 in the grade (4 x 15,758 + 25,584 + 7,607).

## The 1.1 GHz grade

The grade runs core_clk at 909 ps with revision B's function (specification, 1.1 GHz grade).
Its RTL is rtl/ with revision B's patch and then eco/f1100/rtl.patch applied to a copy
(`make f1100-rtl` writes build/f1100/rtl), so release 1.1's sources, netlists and layouts are
untouched. The bank is the routed revision B bank, reused as it is with its views, since it
signs off at 909 ps. The dispatch and the top are built in build/fib_dispatch_f1100 and
build/fib_top_f1100 from flow/fib_dispatch_f1100 and flow/fib_top_f1100.

The grade's RTL differences and the path class that calls for each:

| module | change | class |
|---|---|---|
| fib_skid_buffer | the port register (the skid buffer's first entry) has no clock gate and loads every cycle through a hold multiplexer whose selects are flops; the result port's last level is selected by rsp_ready alone (READY_IS_PIN) | req_valid, upd_valid and rsp_ready into the port registers' clock-gate enables |
| fib_port_select (new) | one AND-OR kit cell between a request or update pin and its port register | update and request inputs through the hold multiplexer (trial B -9.0 ps) |
| fib_result_buffer | selects the result port's skid buffer with READY_IS_PIN | rsp_ready |
| fib_dispatch | rst_n registered at the pin and spread through seven replicated region flops | the rst_n pin through the dispatch's reset fan-out |

The latency without conflicts stays 13 cycles and the latency bound under updates stays 169
(specification, 1.1 GHz grade). The locked testbench passes on the grade's RTL at 909 ps:
817 lookups per 1,000 cycles, latency 13, burst latency 46.

The trial of every level through clock tree and repair (runs/f1100_trial.rst) met its gate
in the dispatch (+97.7 ps against a release loss of 76 ps) and by reuse in the bank, and
missed it in the top (+4.4 ps against 91 ps). The top's worst classes are its update and
scan ports, whose outside delays of 550 ps and 500 ps the specification keeps at 909 ps. A
reference-register port budget carries the 5% derates on both clock paths with no common
pessimism removed, and the inputs, which have no hold budget outside, need 60 to 70 ps of
hold delay at FF. Three changes to the port logic and its placement lifted the class from
-9.0 ps to +4.4 ps. The grade's flow adds two level settings: delay in front of a clock gate
whose leaves are all early (hoist_gate_delay, the dispatch) and a 100 ps repair margin
(setup_repair_margin, the dispatch and the top). Release 2.1 adds the grade's closure
settings (release 2.1, above): the port window trade of the routed top (final_eco.tcl), a
request hold budget 25 ps beyond sign-off's in the top's flow mode, repeaters on the top's
wires over 60 um (max_wire_length) and the removal of unloaded scan buffers in the dispatch
(remove_unloaded_scan_buffers). Its routed top signs off with +19.3 ps of setup and +14.2 ps
of hold, and the grade's flat timing passes at SS, TT and FF.

## History

### Release 2.0

Release 2.0 was release 1.1, unchanged, and the 1.1 GHz grade, built and signed off from one
`make signoff` call on a clean clone of commit 60daf53 (15,469 s). All eight configurations
passed with `--record` and with `--release` (the revision B top's `--release` at its second
run, after commit 29cd4c7 named fib_bank_revb's report for its banks: the first had counted
the grade bank run's power and failed its record check). `make handoff` wrote and checked all
three hand-off folders, and release 1.1's synthesis netlists and final DEFs were
byte-identical to a rebuild of release 1.1's commit (02a63ed). Every own check of release
1.1 passed. The grade's flat timing, one of its own checks, failed: at SS -86.7 ps on
scan_in[7] into bank 3 (its SI checked at 909 ps), -17.4 ps on scan_in[2] into bank 1 and
-6.4 ps on the update inputs, and at FF -0.9 ps on a request input's hold; the grade's top
signed off with +4.0 ps of setup and +1.7 ps of hold. Release 2.0's account first said that
signoff/pending held no row, which left that miss out; the row flat-timing-f1100 was added
after it. Three routed attempts on the scan inputs' slow edge had been made and none kept
(runs/f1100_trial.rst). Run record: runs/closure_runs.rst (Release 2.0 run).

### Release 1.1

Release 1.1 was signed off in both revisions at every level from one `make signoff` call. A
clean clone of commit 02a63ed was built from an empty build folder (six threads a stage)
from 06:40:48 to 09:14:16 (9,208 s). All five configurations passed with `--record` at the
first call, and every one of the project's own checks passed in the same call, the stack IR
analysis included. `signoff run --release` then passed on each configuration. The revision
B top's first `--release` run ended SIGNOFF FAIL, its mutants step in ERROR because the
sign-off command could not start its own bench script ("Text file busy"); the same run
passed when run again on the same build. `make handoff` wrote both revisions' hand-off
folders, compared every top view with flat timing and checked each file's content.
signoff/pending was empty. Every sign-off figure equalled release 1.0's. Run record:
runs/closure_runs.rst (Release 1.1 run).

The revision B dispatch is the base dispatch, so its base run signs it off. Revision B's
bank is an ECO of the routed base bank (make build/fib_bank_revb/final.gds): the patched RTL
is synthesized with the base settings, the registers whose next state differs are found by a
per-register equivalence run, and their cones are copied into the routed database. Macro
placement, the outline, pins, ports, the clock tree and the placement of every other cell
are frozen and checked ([frozen] in signoff/fib_bank_revb.toml). Revision B's top is the base
top's layout with the revision B bank's views and GDS.

Changes from release 1.0 to 1.1 (the RTL, the partitions' layouts, the top's layout and the
ECO unchanged):

- The top's hand-off Liberty views are written from the flat design (every level's netlist
  and parasitics), one corner a session, reading only that corner's libraries. A late and
  an early view are written per corner, and `make handoff` compares every port of every top
  view with flat timing of the same revision and corner and fails beyond the
  specification's tolerance (specification, Top timing views). Release 1.0's top views had
  read the base partitions' SS views in every session, and their clock arcs were wrong.
- `make stack-ir` and `make stack-ir-revb` solve the IR drop of the whole stack, with every
  partition's grid and cells in place and the bumps as the only sources. They run in
  `make own-checks`. The top's M7 and M8 are sized from this analysis in the specification
  (Power). The top's grid itself is unchanged: the stack analysis finds it sound with a wide
  margin, and its M7 pairs over the bank middles are kept only for sign-off's per-level
  check, which draws each partition pin's current at the pin's middle.
- The ECO stage routes once and fails on a pin without access or an antenna violation. Its
  retry and antenna-repair branches, which no case had run, are taken out.
- `make handoff`'s check compares each file with its source and each top view with the
  comparison that passed.
- Synthesis calls the kit flow once a step. One call for both steps let a parallel
  `make` start the mapping step beside the canonicalization step whose output it reads, and
  that stopped the top's synthesis in the first release 1.1 run. The netlists are
  unchanged.

A first release 1.1 run, at commit c03e6f4, gave the same figures, but not from one call:
the top's synthesis stopped in the first `make signoff` call, and the top's sign-off, the
own checks and the hand-off ran in later calls on the same build. The cause, found after
that run, was the kit flow's two synthesis steps in one call under a parallel `make`; it is
fixed in 02a63ed (runs/closure_runs.rst, First release 1.1 run).

### Release 1.0

Release 1.0 was signed off from one `make signoff` on an empty build folder at commit
430e9f1 (7,523 s), with all five configurations passing at the first call and
`--release` passing on each (runs/closure_runs.rst, Release run). Its layouts and sign-off
figures are those of release 1.1. Two faults of its hand-off were fixed in 1.1: the top's
Liberty views read the base partitions' SS views in every session, so their clock arcs did
not describe the top (at FF the earliest arc, 252.5 ps, exceeded the latest, 144.0 ps), and
the top's IR figure rested on where the per-level check draws a partition's current. The
first release run, at c4d8091, is recorded before it.

## RTL freeze

The RTL was frozen as of commit 830f31e for release 1.1 and, for the grade (eco/f1100/rtl.patch),
as of commit 86befca; releases 2.0 and 2.1 are built from those sources at commits 60daf53
and 8895b38. The one change since is the port-ready mend of commit 2eb79c7, made for a
failing run of the locked testbench (reset_core: req_ready and upd_ready high at the edge at
which the port logic takes its core reset, so a transfer at that edge was lost). It changes
fib_reset_control, fib_skid_buffer, fib_result_buffer's instance and fib_top, in rtl/ and so
in every configuration, and eco/f1100/rtl.patch was made again on the mended rtl/; the
banks' and dispatches' sources are unchanged (runs/reset_ready.rst). An RTL change needs a
reason from a report, a review or a failing test, written in its commit message and its run
record.

## Test command

    bash .ci/run        # installs what it uses, then: make ci

`make ci` runs the model tests (pytest); `signoff run --only lock,design,bench,coverage,mutants`
(coverage at least 90% of lines and branches) for the base configuration's three levels and
for the tops of revision B, the 1.1 GHz grade and revision C on their patched sources (make
revb-rtl, f1100-rtl and revc-rtl), each top with its partitions in place and revision C's with
its own bench; the flow of fib_bank through global placement with its stage checks and the
floorplan check on the placed bank; and `signoff run --early` on the base configuration's three
levels, on the grade's three (its bank and dispatch on their stitch-stage databases, where
the chains that its func-mode scan_in multicycles need exist, and its top on its synthesized
netlist) and on revision C's bank (on the grade bank's stitch-stage database, whose cells and
placement it keeps).

The whole flow and sign-off are outside CI (4 h 2 min on this machine for both grades and
revisions with the own checks, six threads a stage, three targets side by side; release 2.1
run):

| target | does |
|---|---|
| `make build/LEVEL/final.gds` | synthesis, floorplan, placement, scan, clock tree, repair, routing, fill, GDS of a level; the top waits for the partitions' final views |
| `make build/fib_bank_revb/final.gds` | revision B of the bank: patched RTL synthesized, the changed register cones found and copied into the routed base bank, ECO routing, GDS |
| `make signoff` | every level of both grades and revisions to GDS, `signoff run --record` on each of the eight configurations into build/signoff/NAME, then `make own-checks` and `make own-checks-f1100`; it fails when any of them fails |
| `make own-checks` | the project's own checks: floorplan and utilization on the routed databases, SLVT share, scan shift simulation of every chain, four-state reset simulation, flat timing and the stack IR analysis of each revision |
| `make stack-ir`, `make stack-ir-revb` | static IR drop of the whole stack per rail, every partition's grid and cells in place, fed from the bumps (needs the sign-off runs' power) |
| `make flat-timing`, `make flat-timing-revb` | flat timing, clock insertion and skew over every register of every level, SRAM input hold (needs the sign-off runs) |
| `make handoff` | the hand-off views of each revision and level into build/handoff/REVISION/LEVEL (REVISION base, revb and f1100: GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), the comparison of every top view with flat timing, and a check of each file's content |
| `make model` | the rumur protocol models |
| `make bench-patched`, `make ci-early-patched` | CI's function checks of the tops of revision B, the grade and revision C, and its early runs of the grade's levels and revision C's bank (in `make ci`) |
| `make hold-buffers-top` | the top's hold buffers by interface |
| `make pictures` | layout pictures of the final databases, the top drawn with its partitions |
| `make eco-test-bank`, `make eco-test-top` | the ECO stage on a routed level with the trial edit in tests/cases, into build/eco_test |
| `make revb-rtl` | revision B sources: rtl/ copied to build/revb/rtl with eco/revb/rtl.patch applied |
| `make f1100-rtl`, `make f1100-lint` | the 1.1 GHz grade's sources in build/f1100/rtl (revision B's patch, then eco/f1100/rtl.patch), and their lint |
| `make route-dispatch-f1100`, `make views-f1100`, `make route-top-f1100` | the grade's dispatch to GDS, its views, and the grade's top to GDS on the revision B bank's and the grade dispatch's views |
| `make signoff-bank-f1100`, `make signoff-dispatch-f1100`, `make signoff-top-f1100` | sign-off of the grade's three configurations (in `make signoff`) |
| `make own-checks-f1100` | the project's own checks on the grade (in `make signoff`) |
| `make handoff-f1100` | the grade's hand-off folder build/handoff/f1100 and its check (in `make handoff`) |
| `make trial-top-f1100` | the grade top through clock tree and repair on the dispatch's repair-stage views |
| `make pictures-f1100` | layout pictures of the grade's routed dispatch and top |

## Tools

- `signoff`, the machine's sign-off command: the project's sign-off. Only SIGNOFF PASS is
  signed off. The project writes no copy or wrapper of its checks.
- OpenROAD-flow-scripts (synthesis only), OpenROAD and OpenSTA, Yosys with read_slang,
  Verilator, Icarus Verilog, KLayout, rumur (Debian package) and Python 3 with pytest.
- The ASAP7 kit of the flow, and its fakeram_256x128 SRAM, used where they are installed.
  The SRAM has no layout in the kit and stays a black box in every GDS.

## Layout of the repository

| folder | contents |
|---|---|
| rtl/ | SystemVerilog, one module per file; fib_pkg holds QUEUE_DEPTH and the hash matrices |
| tb/ | the self-checking top-level testbench, the SRAM simulation model, the scan and reset benches |
| model/ | the Python reference model, the table capacity study and the Murphi protocol models |
| doc/ | specification, interface, integration notes, design review, protocol models |
| flow/ | synthesis settings, SDCs by mode and the OpenROAD stage scripts of each level |
| signoff/ | sign-off configurations, the specification's limits, the top's bump list |
| designs/ | the design description of each level |
| runs/ | the run table, run records, sign-off figures and layout pictures |
| scripts/ | the project's own checks and layout pictures |
| tests/ | model tests; tests/cases holds the ECO stage's trial edit |
| eco/ | the revision B patch of rtl/; the ECO of the routed bank is made from it by scripts/eco_cones.py and flow/common/eco.tcl |

## Open items and known weaknesses

- Port-ready mend (runs/reset_ready.rst): both tops were laid out again, the base top's clock
  tree trimmed in its final stage, all ten configurations signed off in the development build,
  every own check set passed and the hand-off made (Port-ready mend and its layouts, above). The base
  top's flat reference offset is +4.0 / -4.0 ps at SS / FF (revision B +3.9 / -4.1) against
  the check's 5.0 ps: a flavour step on the routed tree moves SS 2 to 4 times as much as FF,
  so the trim cannot bring both corners nearer the partitions' mean; that needs a tree whose
  ratio of SS to FF delay is nearer the partitions'. The trim's gap between the views'
  projection and flat timing (3.3 ps at SS, 1.5 ps at FF) is a constant read from this
  build's flat runs, and a new partition layout needs it read again. The sign-off runs of fib_top_f1100 and
  fib_top_revc are those made before the trim, whose rerun of the grade's final stage gave the
  same database, netlist and parasitics. The layouts were built with flow/fib_top/clock_balance.tcl
  at commit b9ba237; a later commit changes only its comments, so a development build's next
  make runs both tops' final stages again (the stamps follow content). No ECO on an earlier
  routed top was made, since this machine's build folder started empty, so no ECO script or
  patch of an earlier top is made obsolete.
- CI judges the grade's bank and dispatch early on their stitch-stage databases, since the
  grade's func-mode multicycles from scan_in match no path before the chains are stitched,
  and revision C's bank on the grade bank's stitch-stage database, since revision C has no
  placed database of its own (its cells and placement are the grade bank's). CI's function
  checks cover revision B, the grade and revision C at their tops only, each with its
  partitions in place; the partitions' own function runs of those configurations are in
  their sign-off runs.
- Release 3.0 (runs/spares_revc.rst): every level of the grade and revision C has been
  routed and signed off in the development build, but the release run of ten configurations
  from a clean clone, with --record and --release, the hand-offs and the comparison of
  release 1.1's files with release 2.1's sums has not been made. The tops' development
  sign-off runs each needed a partial run of the checks that read the partitions' reports
  (levels for fib_top_f1100, after its bank's GDS was streamed again; power, ir and levels
  for fib_top_revc, whose bank's run had not ended); make signoff now orders each top's run
  after its partitions'.
- Revision C's ECO needed three scratch-routing passes: the scratch router does not see M2
  corner spacing against held or cut-back wires, which the stage's full-layout check finds
  and the next pass answers. Its compare cycle keeps +216.5 ps at SS, 131 ps less than the
  grade's, since one OR2x2 spare drives the 27 loads of slot 0's parity net.
- The top's scan-net spacing rule (flow/fib_top_f1100/grt_stage.tcl) wraps the router's
  global_route command to apply itself before each global route.
- Revision C's bench counts in sign-off only for coverage and mutants, and not at a release,
  because the command runs an extra bench nowhere else; the bench and gate-level runs of it
  are an own check (make bench-revc, bench-revc-netlist).
- The spare seeding keeps 5.5 um for legalization and later repair; the first grade bank
  with 4 um of margin failed the 20 um reach by 0.3 um after repair added buffers.
- In development the dpl stamps of the grade bank and dispatch were renewed by hand after
  spares.tcl gained a guard that changes nothing for a run that ends; this cost one repeat
  of the bank, which came out identical. The release run starts from an empty build folder.

- 1.1 GHz grade, flat timing: passes in the release 2.1 run, by +23.2 ps at SS on the
  update inputs, +17.1 ps of hold at FF on the request inputs and +3.7 ps of hold inside the
  banks (as in the bank's own run). The port inputs' margins rest on the reference register,
  which may move by 5 ps between the top's own timing and flat timing, and the update inputs
  on a flavour trade made after the routed top's last repair (final_eco.tcl). A later
  change to a partition or the top can take a few picoseconds from them; flat timing is the
  check to run again. The scan inputs pass only under their func-mode multicycle, which
  rests on the equivalence check with scan_en low and the reach check of the final netlists.
- 1.1 GHz grade, trial gate missed in the top (+4.4 ps after the trial's tree and repair
  against the 91 ps that the release's top lost from placement to routing). Three changes to
  the port logic and its placement did not lift the update and scan port classes further.
  The limits are the port budgets kept at 909 ps (550 ps outside on the update port, 500 ps
  on scan in func mode, no hold budget), the timer's pessimism between a reference register
  and the capturing one, and the reused bank's 102.9 ps scan_in setup. The routed top of
  release 2.1 signs off with +19.3 ps of setup and +14.2 ps of hold after the closure work
  (release 2.0: +4.0 and +1.7 ps).
- 1.1 GHz grade: the grade's dispatch held a buffer without a load (place2586), which flat
  timing read as an unannotated driver. Placement's repair had put it before a flop's
  temporary scan connection, and stitching left it driving nothing. The grade's dispatch
  now removes such buffers at stitching; release 1.1's levels hold none.
- 1.1 GHz grade: the top's move of partition output buffers beside their pins does not
  hold, because the channel beside a bank has no free site and legalization puts them back
  about 80 um away. It is kept in the grade's scripts, which were validated with it.
- The release's final stage looks up a register's clock leaf for hold swaps by its name
  with brackets escaped, but the escape map is written as a list whose backslashes Tcl
  removes, so registers with brackets in their names are never found and their leaves are
  skipped. In the release 2.0 and 2.1 runs' tops that branch found no register with a hold
  miss (the final logs read 0 hold cells). The release's script is left as it is; the grade's
  port trade escapes names correctly.
- The sign-off rules of the tops (make signoff-top, signoff-top-revb, signoff-top-f1100,
  signoff-top-revc) wait for the partitions' sign-off runs, whose reports the top's levels,
  macros, power and ir checks read, only inside `make signoff` (SIGNOFF_ORDERED); called
  alone they run at once.
- The release 1.1 run's own build folder was lost with a machine replacement, so the
  release 2.0 run's release 1.1 files were compared with a rebuild of commit 02a63ed on the
  same machine, and in an earlier, cut-off release 2.0 run with the release 1.1 run's own
  files (runs/closure_runs.rst, Release 2.0 run). The release 2.1 run was compared with the
  release 2.0 run's SHA-256 sums.
- The revision B bank's synthesis netlist names its sources by the path that the flow was
  given, build/revb/rtl/NAME.sv, resolved through build/ when that is a link. Built in a
  build folder that is a link to ../build (release 2.0 run) it reads ../build/revb/rtl, and
  in a plain build folder (release 2.1 run) build/revb/rtl, so the file's hash differs while
  its logic and the final DEF are the same. The base levels' netlists do not carry such paths.
- 1.1 GHz grade: the AND-OR port select is a kit cell instantiated in the RTL, as the clock
  gates are, so the RTL is tied to the kit. The lint and the reset simulation read its kit
  model.
- The sign-off command once failed to start its own mutant bench script ("Text file busy")
  in the revision B top's `--release` run of the release 1.1 run, which ended SIGNOFF
  FAIL; the same run on the same build passed. The error means that the script was still open for
  writing when the command started it, inside the command; it was not traced further. It
  did not recur in the release 2.0 and 2.1 runs' `--release` runs.
- The top's final database is not byte-identical between the two release 1.1 runs (8 bytes
  longer in the second), while its DEF, netlist, SDC, GDS records and every sign-off figure
  are identical; the partitions' databases are identical. The difference was not traced.
- Hold at FF is +11.6 ps at the top, +3.7 ps in the bank (both revisions) and +3.7 ps in
  flat timing inside a bank; a few picoseconds of change can reopen the bank's. The grade's
  top has +14.2 ps of hold at FF and +19.3 ps of setup at SS in its own sign-off in release
  2.1 (+1.7 and +4.0 ps in release 2.0).
- The top's hold buffers (2,419) are mostly structural: 878 on scan links between the top's
  own registers, whose shift paths have no logic, and 1,447 on the request and update
  inputs, which have a hold budget of 0 ps.
- The top's per-level IR drop passes (1.54% VDD, 1.51% VSS) by a VDD strap over the middle
  of every bank, where sign-off draws each partition pin's current. The stack analysis, with
  the current spread over the partitions' real grids, reads 0.757% VDD and 0.676% VSS, and would pass with a
  much lighter M7 (specification, Power). The M7 pairs are kept for the per-level check.
- The stack analysis takes each SRAM at 6 mW, as the specification does. Sign-off's bank run
  adds 6 mW to the SRAM model's own 2.83 mW, so the bank's sign-off power (47.1 mW) is higher
  than the stack's (32.9 mW with the SRAMs).
- The revision B ECO's [frozen] table lists the 41 gates that the ECO removes by name. They
  follow from the base bank's database, which the flow repeats exactly at six threads. A
  base bank built otherwise gives other names, and the frozen check then fails visibly.
- The ECO stage routes once. A stop on a pin without access (DRT-1231) or a net over the
  antenna ratio fails the stage, and the edit must then be changed. Neither has occurred.
- Early views are written for the top only. The partitions' views, which the chip does not
  time, hold the late clock-to-output only; flat timing covers hold across the levels.
- The top's base and revision B views give the same port figures, so the view comparison
  alone cannot tell a view of one revision from the other. The hand-off check tells them
  apart by each file's hash against its source and its comparison.
- The late top view leaves out the output wire's resistance, so at loads far above the
  SDC's 5 fF it is optimistic on outputs with long wires (scan_out[7], 3.9 kohm, 1.76 ns
  below the early table at 737 fF at SS). At the SDC's load it agrees with flat timing.
- The hand-off Liberty views hold no derates and no clock uncertainty (write_timing_model
  sets them aside), so the chip applies its own OCV. Their SRAM paths rest on the SRAM's
  typical-only model. The three SPEF files of a level come from one set of extraction rules,
  as the kit has one.
- The scan chain report (final_scan_chains.json) escapes brackets in names, which is not
  valid JSON; scripts/scan_shift.py strips them.
- Flat insertion counts the SDC's driving cell on core_clk (about 25 to 35 ps), as sign-off
  does.

- Mutant survivors (kept as a record): registers losing their reset (the bank's input valid
  and response valid, the dispatch's crossbar probe_valid) differ only in the first cycle of
  a reset, which the specification makes at least eight cycles long, so no legal test
  reaches them; a stuck bit 30 of a queued result word reaches only the SRAM's bits 31:27,
  which every read ignores; a stuck rank bit in one reorder entry differs only for two
  responses of equal rank, which one lookup never receives; a stuck window-insert term only
  lowers throughput (817 to 769 lookups per 1,000 cycles, still above the specification's
  500), and the bench checks no throughput above that minimum.
- The bench's workload updates never race a lookup; races are tested only in the gap and
  move runs. The conflict counter is checked exactly only for lookups sent one at a time.
- The requirements' estimate of 111,000 placed cells is not reached even at QUEUE_DEPTH 24
  (routed: 4 x 15,662 + 26,417 + 6,728 = 95,793 cells in the base, of which 2,419 are the
  top's hold buffers); the specification's planned sizes are corrected and nothing is padded.
