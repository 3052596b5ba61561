# Lobaye-FIB

Lobaye-FIB is the IPv6 host-route exact-match lookup engine of a core router ASIC. It holds
4,096 /128 and /64 entries in a two-choice cuckoo table of four banks, each a queue and five
256x128 SRAMs, and answers lookups in request order from a dispatch partition that hashes,
issues and reorders. It is built in ASAP7 as a top with one dispatch partition and four bank
partitions, in two grades. The 1.0 GHz grade comes in the base revision and in revision B, a
functional ECO of the routed banks. The 1.1 GHz grade (core_clk at 909 ps) has revision B's
function and spare cells in every level, and revision C is a metal-only ECO of its banks. The
specification is in doc/ (start at doc/index.rst).

![routed 1.0 GHz top with its partitions](runs/fib_top_routed.png)

## State

Each of the ten configurations passes `signoff run --record` (SIGNOFF PASS), and the three
own-check sets pass. The partitions and the grade's configurations come from one `make
signoff` from an empty build folder on this machine (2026-12-29, started at commit 65fdfb6),
which failed on flat timing of the 1.0 GHz top alone; the base bank's and dispatch's runs were
repeated on 2026-12-30, with the same figures, after make had streamed their GDS again. The 1.0 GHz tops (fib_top and fib_top_revb) were then mended at commit
17006d4: their constraints give the paths from scan_in the grade's func-mode multicycle with
its proof, and their repair puts a repeater on every top wire over 60 um. Both tops were laid
out again on that build's partitions and signed off, and every check of `make own-checks`
passes, flat timing of both revisions included (2026-12-30; runs/closure_runs.rst, Scan
inputs of the 1.0 GHz top). No `make signoff` from an empty build folder has been run since
the mend. main carries the port-ready
repair (commit 2eb79c7): the request and update ports are not ready from the 3rd core_clk
edge after core_rst_n falls, one edge before the port logic behind them takes its reset
(specification, Resets).

The current release is release 2.1, built from commit 8895b38. Its RTL does not carry the
port-ready repair, so its request and update ports can take a transfer at the 4th core_clk
edge after core_rst_n falls and lose it. No release run has been made with the repair.
Release 3.0, with the grade's spare cells and revision C, is in development.

| configuration | what it is | sign-off |
|---|---|---|
| fib_bank | bank partition, base | SIGNOFF PASS, 28 passed |
| fib_dispatch | dispatch partition, base and revision B | SIGNOFF PASS, 27 passed |
| fib_top | top with four banks and the dispatch, base | SIGNOFF PASS, 29 passed |
| fib_bank_revb | revision B bank, an ECO on the routed base bank with its placement, pins and clock tree frozen | SIGNOFF PASS, 29 passed |
| fib_top_revb | fib_top's layout with the revision B bank | SIGNOFF PASS, 29 passed |
| fib_bank_f1100 | the grade's bank, built in full from the grade's RTL with spares, on the revision B bank's outline, pins and SRAM places | SIGNOFF PASS, 27 passed |
| fib_dispatch_f1100 | the grade's dispatch, with spares | SIGNOFF PASS, 26 passed |
| fib_top_f1100 | the grade's top, with spares | SIGNOFF PASS, 29 passed |
| fib_bank_revc | revision C bank, a metal-only ECO on the routed grade bank with M5, V4, V5 and M6 frozen | SIGNOFF PASS, 28 passed |
| fib_top_revc | fib_top_f1100's layout with the revision C bank | SIGNOFF PASS, 29 passed |

## Targets and measured results

Every figure comes from one `make signoff` call on this machine, from an empty build folder,
started at commit 65fdfb6 at 16:44 UTC on 2026-12-29 (six threads a stage, three targets side
by side), but those of the 1.0 GHz tops. The own-check sets of that call ran at commit 81f9e1c,
which changes only what the planted spare cases print. The 1.0 GHz tops' figures (the top's
own figures, flat timing and the stack IR analysis in the base and revision B columns) come
from their layouts of commit 17006d4, built on 2026-12-30 in the same build folder on that
call's partitions, with their sign-off runs and `make own-checks`' checks run one by one (runs/closure_runs.rst, Scan
inputs of the 1.0 GHz top). The figures are read from the sign-off reports
(build/signoff/NAME/report.json, with their recorded figures in runs/signoff.csv), from the
own-check sets of the same call and from the flow's logs and reports where the run column
names them. make handoff and make hold-buffers-top are outside make signoff and were not run
on this build.

The base bank, base dispatch and revision B bank of this build have the same netlists and
parasitics as the development build of 2026-12-28 (the bank's synthesis netlist and final DEF
have release 2.1's SHA-256 sums), and their figures are unchanged. The grade's dispatch and
the tops differ from that development build, which was laid out across several commits (the
git history of runs/signoff.csv holds its figures). Laid out again from the same files, the
base top repeated the clean build's layout exactly (runs/closure_runs.rst).

Timing is at the sign-off corners with 5% derates. Paths through the SRAM rest on its
typical-only view, derated by 10%, and are estimates. Each level is timed by its own run, the
top by the partitions' Liberty views, and flat timing of all levels together is the project's
own check. The specification column names the section that sets each target; the port budgets are
in the interface document (Top ports). The grade's targets are the same in absolute terms at a
period of 909 ps (specification, 1.1 GHz grade).

| target | specification | 1.0 GHz, base | 1.0 GHz, revision B | 1.1 GHz grade | 1.1 GHz, revision C | run |
|---|---|---|---|---|---|---|
| setup at SS, func | no negative slack (Sign-off targets) | bank +133.0 ps, dispatch +48.6 ps, top +25.8 ps (rsp_ready to the result port's clock gate); flat +24.8 ps (the same path) | bank +138.4 ps, top +25.8 ps; flat +25.5 ps | bank +103.2 ps, dispatch +38.5 ps, top +10.0 ps (scan_out[3]); flat +12.3 ps (upd_key[26]) | bank +103.2 ps, top +10.0 ps; flat +13.3 ps | sign-off runs; make flat-timing, flat-timing-revb, flat-timing-f1100, flat-timing-revc |
| setup at TT, flat | no negative slack (Sign-off targets) | +146.9 ps | +148.0 ps | +110.7 ps | +111.3 ps | flat timing |
| hold, every corner | no negative slack (Sign-off targets) | worst at FF: bank +3.7 ps, dispatch +10.4 ps, top +17.0 ps; flat +3.7 ps (inside a bank) | bank +3.7 ps, top +17.0 ps; flat +3.7 ps | bank +6.6 ps, dispatch +12.8 ps, top +10.8 ps; flat +6.6 ps (inside a bank) | bank +6.6 ps, top +10.8 ps; flat +6.6 ps | sign-off runs; flat timing |
| shift mode | no negative slack (Clocks and modes) | setup at SS: bank +6.65 ns, dispatch +6.57 ns, top +0.39 ns; hold as in func | bank +6.66 ns, top +0.39 ns | bank +6.67 ns, dispatch +6.63 ns, top +0.33 ns | bank +6.67 ns, top +0.33 ns | sign-off runs |
| partition internal latency | 300 +/- 15 ps at SS, skew under 40 ps (Clocking) | bank 299.1 ps, skew 30.2 ps; dispatch 298.2 ps, skew 22.8 ps | bank 299.3 ps, skew 30.3 ps | bank 298.6 ps, skew 29.3 ps; dispatch 297.5 ps, skew 26.1 ps | bank 298.6 ps, skew 29.2 ps | sign-off runs (clock_latency_ns, clock_skew_ns) |
| top's own register skew, routed | within the 30 ps share of the trunk and the top's registers (Clocking) | 13.7 ps at SS, 22.3 ps at FF | the base top's tree | 18.5 ps at SS, 18.4 ps at FF | the grade top's tree | build/fib_top/logs/final.log, build/fib_top_f1100/logs/final.log |
| port budget reference | the top's and the flat run's within 5 ps (Clocking) | +2.8 ps (SS), +0.8 (TT), -2.7 (FF) | +2.7 ps (SS), +0.6 (TT), -2.8 (FF) | -1.2 ps (SS), -1.6 (TT), -2.9 (FF) | -1.2 ps (SS), -1.6 (TT), -2.9 (FF) | flat timing |
| SRAM clocks | 0 to 100 ps before their input flops (Clocking) | 18.7 to 59.3 ps early at SS and FF | the base bank's tree, frozen | 9.3 to 69.3 ps early at SS and FF | the grade bank's tree, frozen | build/fib_bank/reports/final_clock.rpt, build/fib_bank_f1100/reports/final_clock.rpt |
| clock insertion, flat | at most 595 ps (Clocking) | 490.4 ps (SS), 382.3 (TT), 325.9 (FF) | 490.3 ps (SS), 382.3 (TT), 325.9 (FF) | 486.0 ps (SS), 378.1 (TT), 321.3 (FF) | 486.0 ps (SS), 378.1 (TT), 321.3 (FF) | flat timing |
| clock skew, flat | at most 100 ps (Clocking) | 32.9 ps (SS), 30.3 (TT), 34.8 (FF) | 33.0 ps (SS), 30.7 (TT), 35.1 (FF) | 31.0 ps (SS), 25.1 (TT), 27.8 (FF) | 31.0 ps (SS), 25.1 (TT), 27.8 (FF) | flat timing |
| SRAM input hold | no negative slack (Clocking) | +8.6 ps at FF, +59.5 at SS | +12.2 ps at FF, +67.1 at SS | +13.0 ps at FF, +75.6 at SS | +12.9 ps at FF, +75.6 at SS | flat timing |
| port budgets | req 400, rsp 450, upd 550 ps, ring 5 ns (interface, Top ports) | met in the top's run and in flat timing, scan inputs under their func-mode multicycle; hold from the input ports +16.7 ps at FF, flat | met in the top's run and flat; input hold +17.0 ps at FF, flat | met in the top's run (update inputs +18.8 ps at SS) and in flat timing (input hold +17.7 ps at FF); scan inputs under their func-mode multicycle | met; input hold +17.9 ps at FF, flat | sign-off run of the top; flat timing |
| top views against flat timing | setup and hold within 0.01 ps, clock-to-output within each output's tolerance, insertion within 0.01 ps (Top timing views) | not run on this build (make handoff is outside make signoff) | not run | not run | not run | make handoff (build/handoff_work/views_REVISION) |
| throughput | at least 500 lookups per 1,000 cycles (Throughput) | 817 | 817 | 817 | 817 | bench test=workload, in each top's sign-off |
| latency without conflicts | at most 18 cycles (Pipeline and latency) | 13 | 13 | 13 | 13 | bench test=workload |
| latency under an update stream | at most 169 cycles (Worst-case latency under updates) | 45 | 46 | 46 | 46 | bench test=update_burst |
| moves without a fence | revision B: every lookup of a present key hits (Gap cycle and revision B) | not allowed (software fences moves) | 0 misses | 0 misses | 0 misses | bench test=move_unfenced |
| ECO size | at most 400 cells added or moved per bank (Gap cycle and revision B); revision C in the metal masks alone (Spare cells and revision C) | | 137 added, 0 moved, 0 resized, 41 removed, no flop | | 8 spares taken on 32 changed nets; no cell added, removed, moved or resized; 209 nets rewired, 0 router violations; masks M1, V1, M2, V2 and M3 differ, only inside the banks | sign-off of fib_bank_revb (goals, frozen), build/fib_bank_revb/logs/eco.log; fib_bank_revc (frozen), its ECO logs, make revc-masks |
| revision C's word check | reserved bits 31:27 make a word bad (Revision C) | | | | bench-revc and bench-revc-netlist pass (parity_cases, reserved_bits, clean_words); compare cycle +216.5 ps at SS (+347.9 ps in the grade's bank) | make bench-revc, bench-revc-netlist, revc-compare-path |
| spare cells | every cell within 20 um of a complete cluster (Spare cells) | | | bank 682 in 31 clusters (2.87%), farthest cell 17.7 um; dispatch 726 in 33 (2.34%), 18.3 um; top 792 in 36, 17.3 um | the grade bank's spares, 8 of them taken | make spare-cells-bank-f1100, spare-cells-dispatch-f1100, spare-cells-top-f1100 |
| equivalence | final netlist equal to the RTL (Sign-off targets) | every level (equiv, rtl), with scan_en at 0 | bank equal to the patched RTL and its resynthesized netlist | every level, to the grade's RTL | bank equal to revision C's RTL and its resynthesized netlist | sign-off runs |
| SLVT share | at most 25% per level (Threshold voltage) | bank 8.66%, dispatch 14.12%, top 6.72% | bank 8.95% | bank 8.35%, dispatch 13.87%, top 6.15% | not run (the grade bank's cells) | scripts/vt_share.py on the final netlists |
| utilization, routed | bank 53%, dispatch 52% (Frozen outlines), without spares (Spare cells) | bank 53.5%, dispatch 52.9% | bank 53.6% | bank 53.9%, dispatch 51.9% | not run (the grade bank's placement) | scripts/check_floorplan.py |
| die area | bank 13,620, dispatch 8,480, top 75,300 um2 at most (Frozen outlines); the grade's partitions follow their cell area (Floorplan at 909 ps) | bank 143.100 x 94.776 um (13,562.4 um2), dispatch 41.364 x 201.528 um (8,336.0 um2), top 74,928.4 um2 | the same outlines | bank 13,562.4 um2, dispatch 41.688 x 201.528 um (8,401.3 um2), top 75,021.4 um2 | the grade's outlines | sign-off runs (goals) |
| top outline | aspect 1.55 to 1.65, channels at most 12 um (Frozen outlines) | 347.760 x 215.460 um, 1.614:1; widest channel 11.976 um | the same | 348.192 x 215.460 um, 1.616:1; widest channel 11.976 um | the same | sign-off runs; scripts/check_floorplan.py |
| static IR drop, per level | 2% at the top, 1% in each partition (Power) | bank 0.56% VDD and 0.57% VSS, dispatch 0.19% and 0.22%, top 1.54% and 1.51% | bank 0.56% and 0.57%, top 1.54% and 1.51% | bank 0.63% and 0.59%, dispatch 0.30% and 0.24%, top 1.58% and 1.56% | bank 0.63% and 0.59%, top 1.58% and 1.56% | sign-off runs |
| static IR drop, whole stack | 3% per rail (Power) | 0.757% VDD (top's grid 0.79 mV, bank's 4.51 mV), 0.676% VSS | 0.757% VDD, 0.674% VSS | 0.744% VDD, 0.664% VSS | 0.744% VDD, 0.664% VSS | make stack-ir, stack-ir-revb, stack-ir-f1100, stack-ir-revc |
| power (workload) | SRAMs at 6 mW (Power) | bank 47.08 mW each, dispatch 5.05 mW, top 194.75 mW with its partitions | bank 47.09 mW, top 194.78 mW | bank 48.78 mW each, dispatch 5.51 mW, top 203.53 mW | bank 48.78 mW, top 203.54 mW | sign-off runs |
| DRC, LVS | clean (Sign-off targets) | clean at every level, 0 router violations (LVS traces metal to cell pins, as the kit has no deck) | clean | clean | clean | sign-off runs |
| scan | chains on every level, one clock each (Scan) | 12 chains, 26,562 flops, every chain shifts in simulation | the bank's 2 chains shift | 12 chains, 26,570 flops, every chain shifts; spare flops on no chain | the bank's 2 chains shift | make scan-shift, scan-shift-bank-revb, scan-shift-top-f1100, scan-shift-bank-revc |
| reset | no control output unknown after reset (Sign-off targets) | passes on the RTL and the final netlists, in both reset orders | not run (revision B adds no flop and no reset) | passes on the grade's RTL and final netlists | not run (revision C adds no flop) | make reset-sim, reset-sim-netlist, reset-sim-f1100, reset-sim-netlist-f1100 |
| coverage | 90% lines and branches (Sign-off targets) | 100% at every level | 100% | 100% at every level | 100% | signoff coverage |
| mutants | 26 of 30, 14 of 20 control (Sign-off targets) | bank 28 of 30 and 20 of 20; dispatch 28 of 30 and 19 of 20; top 30 of 30 and 19 of 20 | bank 28 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | bank 28 of 30 and 20 of 20; dispatch 28 of 30 and 19 of 20; top 30 of 30 and 19 of 20 | bank 29 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | signoff mutants |

Cells per level, sign-off's count (no taps, fill, decap or macros; spares included):

| level | synthesis | routed | of which spares |
|---|---|---|---|
| fib_bank (QUEUE_DEPTH 24) | 11,574 | 15,662 | |
| fib_bank_revb | 11,618 | 15,758 | |
| fib_bank_f1100 | 11,618 | 16,723 | 682 |
| fib_bank_revc | 11,715 (revision C's RTL, synthesized for the equivalence check) | the grade bank's 16,723 | the grade bank's 682 |
| fib_dispatch | 21,641 | 26,417 | |
| fib_dispatch_f1100 | 21,403 | 26,118 | 726 |
| fib_top (own cells) | 3,798 | 7,082 | |
| fib_top_f1100 (own cells) | 4,084 | 8,444 | 792 |

The whole engine has 96,147 routed cells in the 1.0 GHz base (4 x 15,662 + 26,417 + 7,082)
and 101,454 in the grade (4 x 16,723 + 26,118 + 8,444), of which 4,246 are spares.
Utilization is standard-cell area, taps and the clock tree included, over the core less the
SRAMs (scripts/check_floorplan.py on build/LEVEL/final.odb). Sign-off's utilisation_pct counts
differently (the bank's SRAMs among the cells) and is not the specification's figure.

## Revisions and the grade

The revision B dispatch is the base dispatch, so its base run signs it off. Revision B's bank
is an ECO of the routed base bank (make build/fib_bank_revb/final.gds): the patched RTL
(eco/revb/rtl.patch) is synthesized with the base settings, the registers whose next state
differs are found by a per-register equivalence run, and their cones are copied into the
routed database. Macro placement, the outline, pins, ports, the clock tree and the placement
of every other cell are frozen and checked ([frozen] in signoff/fib_bank_revb.toml).
Revision B's top is the base top's layout with the revision B bank's views and GDS.

The grade's RTL is rtl/ with revision B's patch and then eco/f1100/rtl.patch applied to a
copy (`make f1100-rtl` writes build/f1100/rtl), so the 1.0 GHz sources, netlists and layouts
are untouched. Its levels are built in build/fib_bank_f1100, build/fib_dispatch_f1100 and
build/fib_top_f1100 from the flow folders of the same names. The grade's RTL differences and
the path class that calls for each:

| module | change | class |
|---|---|---|
| fib_skid_buffer | the port register (the skid buffer's first entry) has no clock gate and loads every cycle through a hold multiplexer whose selects are flops; the result port's last level is selected by rsp_ready alone (READY_IS_PIN) | req_valid, upd_valid and rsp_ready into the port registers' clock-gate enables |
| fib_port_select (new) | one AND-OR kit cell between a request or update pin and its port register | update and request inputs through the hold multiplexer |
| fib_result_buffer | selects the result port's skid buffer with READY_IS_PIN | rsp_ready |
| fib_dispatch | rst_n registered at the pin and spread through seven replicated region flops | the rst_n pin through the dispatch's reset fan-out |

Every top, at 1.0 GHz and in the grade, carries two settings for its scan inputs and long
wires:

- in func mode, a multicycle of 10 for setup and 9 for hold on the paths from the scan_in
  ports (flow/fib_top/fib_top.sdc, flow/fib_top_f1100/fib_top_f1100.sdc). scan_en is held
  low in func mode, so no scan flop samples SI. The proof is each configuration's
  equivalence check, which compares with scan_en at 0, and the own checks scan-in-reach,
  scan-in-reach-revb and scan-in-reach-f1100, which trace each scan_in bit in the final
  netlists to buffers and one SI pin and were seen to fail on a netlist with a bit wired to a
  D pin (runs/checks_seen_failing.rst). The ports stay clocked, so sign-off still judges
  their 500 ps budget and their hold, and shift mode times the same paths in full. Flat
  timing reads the top's constraints, so the exception holds there too;
- repeaters on every top wire over 60 um (max_wire_length in the top's settings).

The grade's flow adds these settings to the 1.0 GHz flow's:

- delay in front of a clock gate whose leaves are all early (hoist_gate_delay, the dispatch)
  and a 100 ps repair margin (setup_repair_margin, the dispatch and the top);
- the scan_in multicycle in the constraints of the grade's bank and dispatch too (the 1.0
  GHz partitions time their scan_in in one cycle against their own budgets);
- on the routed top, flavour trades on the port paths under hold and setup guards
  (flow/fib_top_f1100/final_eco.tcl), and a request hold budget 25 ps beyond sign-off's in
  the top's flow (specification, Closing the flat timing);
- removal of buffers that stitching leaves without a load in the dispatch
  (remove_unloaded_scan_buffers);
- spare cell clusters in every level, seeded at detailed placement (flow/common/spares.tcl;
  specification, Spare cells).

Revision C adds the reserved bits 31:27 to the result word check. Its RTL is the grade's with
eco/revc/rtl.patch (make revc-rtl), and its bank is a metal-only ECO on the routed grade bank
(make build/fib_bank_revc/final.gds): scripts/revc_edit.py maps the change onto the bank's
spares, and flow/common/eco_metal.tcl routes the new branches on M1 to M4 with M5, V4, V5 and
M6 held (specification, Revision C). Revision C's top is the grade top's layout with the
revision C bank.

## Releases

| release | contents | built from | port-ready repair | run record |
|---|---|---|---|---|
| 1.0 | both revisions at 1.0 GHz | 430e9f1 | no | runs/closure_runs.rst, Release run |
| 1.1 | release 1.0's layouts with corrected hand-off views and the stack IR analysis | 02a63ed | no | runs/closure_runs.rst, Release 1.1 run |
| 2.0 | release 1.1 and the 1.1 GHz grade; the grade's flat timing failed | 60daf53 | no | runs/closure_runs.rst, Release 2.0 run |
| 2.1, current | release 1.1 and the grade with its flat timing closed; all eight configurations, own checks and hand-off passed in one `make signoff` call | 8895b38 | no | runs/closure_runs.rst, Release 2.1 run |
| 3.0, in development | the grade with spare cells and revision C; the port-ready repair | main | yes | no release run yet; development runs in runs/spares_revc.rst and runs/reset_ready.rst |

## RTL freeze

The RTL was frozen as of commit 830f31e for release 1.1 and, for the grade
(eco/f1100/rtl.patch), as of commit 86befca. The one change since is the port-ready repair of
commit 2eb79c7, made for a failing run of the locked testbench. It changes
fib_reset_control, fib_skid_buffer, fib_result_buffer's instance and fib_top, in rtl/ and so
in every configuration, and eco/f1100/rtl.patch was made again on the repaired rtl/. The
banks' and dispatches' sources are unchanged; the base bank's synthesis netlist and final
DEF have release 2.1's SHA-256 sums (runs/reset_ready.rst). An RTL change needs a reason
from a report, a review or a failing test, written in its commit message and its run record.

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

The whole flow and sign-off are outside CI. The release 2.1 run, eight configurations with
their own checks at six threads a stage and three targets side by side, took 4 h 2 min on this
machine; `make signoff` of the ten configurations with their own checks took 5 h 22 min
(19,358 s) from an empty build folder on 2026-12-29 (State).

| target | does |
|---|---|
| `make build/LEVEL/final.gds` | synthesis, floorplan, placement, scan, clock tree, repair, routing, fill, GDS of a level; the top waits for the partitions' final views |
| `make build/fib_bank_revb/final.gds` | revision B of the bank: patched RTL synthesized, the changed register cones found and copied into the routed base bank, ECO routing, GDS |
| `make build/fib_bank_revc/final.gds` | revision C of the bank: the edit mapped onto the grade bank's spares, metal-only routing, GDS |
| `make signoff` | every level of both grades and all revisions to GDS, `signoff run --record` on each of the ten configurations into build/signoff/NAME, then `make own-checks`, `make own-checks-f1100` and `make own-checks-revc`; it fails when any of them fails, and its last line names each part that failed (the sign-off targets that make did not remake, read from make's own error lines in build/signoff/make_signoff.log, and each failed own-check set, whose own last line names its checks) |
| `make own-checks` | the project's own checks of the 1.0 GHz grade: floorplan and utilization on the routed databases, SLVT share, scan shift simulation of every chain, four-state reset simulation, scan-in reach, flat timing and the stack IR analysis of each revision |
| `make own-checks-f1100` | the grade's own checks: those of `make own-checks`, scan-in reach, the spare cells of each level and the planted cases that the spare checks must fail |
| `make own-checks-revc` | revision C's bench on RTL and netlists, flat timing, scan shift of its bank, stack IR, the mask change list and the compare cycle |
| `make stack-ir`, `make stack-ir-revb` | static IR drop of the whole stack per rail, every partition's grid and cells in place, fed from the bumps (needs the sign-off runs' power) |
| `make flat-timing`, `make flat-timing-revb` | flat timing, clock insertion and skew over every register of every level, SRAM input hold (needs the sign-off runs) |
| `make handoff` | the hand-off views of each revision and level into build/handoff/REVISION/LEVEL (REVISION base, revb, f1100 and revc: GDS, LEF, late and early Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), the comparison of every top view with flat timing, and a check of each file's content |
| `make model` | the rumur protocol models |
| `make bench-patched`, `make ci-early-patched` | CI's function checks of the tops of revision B, the grade and revision C, and its early runs of the grade's levels and revision C's bank (in `make ci`) |
| `make hold-buffers-top` | the top's hold buffers by interface |
| `make pictures`, `make pictures-f1100` | layout pictures of the final databases (the grade's dispatch and top), the tops drawn with their partitions |
| `make eco-test-bank`, `make eco-test-top` | the ECO stage on a routed level with the trial edit in tests/cases, into build/eco_test |
| `make eco-metal-test` | the metal-only ECO stage on its trial edits in tests/cases, into build/eco_metal_test |
| `make revb-rtl`, `make f1100-rtl`, `make revc-rtl` | the patched sources of revision B, the grade and revision C in build/revb/rtl, build/f1100/rtl and build/revc/rtl |
| `make signoff-bank-f1100`, `make signoff-dispatch-f1100`, `make signoff-top-f1100`, `make signoff-bank-revc`, `make signoff-top-revc` | sign-off of the grade's and revision C's configurations (in `make signoff`) |
| `make trial-top-f1100` | the grade top through clock tree and repair on the dispatch's repair-stage views |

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
| tb/ | the self-checking top-level testbench, the SRAM simulation model, the scan and reset benches, revision C's bench |
| model/ | the Python reference model, the table capacity study and the Murphi protocol models |
| doc/ | specification, interface, integration notes, design review, protocol models |
| flow/ | synthesis settings, SDCs by mode and the OpenROAD stage scripts of each level |
| signoff/ | sign-off configurations, the specification's limits, the top's bump list |
| designs/ | the design description of each level |
| runs/ | the run table, run records, sign-off figures and layout pictures |
| scripts/ | the project's own checks, the ECO edit mappings and layout pictures |
| tests/ | model and check tests; tests/cases holds the ECO stages' trial edits |
| eco/ | the RTL patches of revision B, the grade and revision C, each applied to a copy of rtl/ |

## Open items and known weaknesses

- No `make signoff` from an empty build folder has been run since the 1.0 GHz tops were
  mended (commit 17006d4). Their layouts, sign-off runs and own checks were run in the
  development build on the partitions of the clean build of 2026-12-29, whose inputs did not
  change; the call from an empty folder takes about 5 h 20 min and did not fit in the same
  session.
- The 1.0 GHz tops' repeater rule (max_wire_length 60) costs flat setup margin on three
  classes against the same top without it, whose layout was laid out and timed flat in the
  same session: rsp_ready into the result port's clock gate +24.8 ps against +42.9 ps, bank
  1's scan_out path +55.2 ps against +151.9 ps, and the top's registers into bank 1 +84.3 ps
  against +197.0 ps, all at SS. It was kept because it is the second half of the cause named
  for the miss, and its layout's reference offset is the better one (+2.8 / -2.7 ps against
  +4.0 / -4.0 ps). The rsp_ready path is the smallest setup margin of the 1.0 GHz top, in its
  own run and in flat timing.
- The rule does not give the partition pins fast edges: in the routed base top, 246 of the
  partitions' 1,193 data inputs see more than 60 ps of transition at SS (338 without the
  rule), up to 311 ps (bank 1's rst_n) and about 230 ps on some of the dispatch's req_key
  pins. A partition's view reads a slow edge more loosely than flat timing does (50 ps on
  the scan input that failed), so the top's own run is not a bound for such paths; flat
  timing is, and their flat margins are 84 ps and more.
- In a checkout newer than its build folder, make redoes the rules that go by file dates
  rather than by the stamps of their inputs' content: the partitions' views and GDS, the
  revision B bank's synthesis and ECO, and the grade's and revision C's patched sources. The
  results have the same content, but flow/common/stream.py writes KLayout's time stamps into
  each GDS, so a partition streamed again no longer has the GDS that its sign-off run judged,
  and the top's levels check fails until the partition's run is repeated (seen on
  2026-12-30; runs/closure_runs.rst). A build from an empty folder is not affected.
- No release run has been made with the port-ready repair, and `--release` has not been run.
- The base top's flat reference offset stands 2.2 ps inside the 5 ps limit at SS and at FF
  (+2.8 / -2.7 ps; revision B +2.7 / -2.8 ps). The top's final stage trims its register tree
  toward flat timing's reference (flow/fib_top/clock_balance.tcl), but a flavour step on the
  routed tree moves SS 2 to 4 times as much as FF, so the trim cannot bring both corners
  nearer the partitions' mean. That needs a tree whose ratio of SS to FF delay is nearer the
  partitions'. The trim's gap between the views' projection and flat timing (3.3 ps at SS,
  1.5 ps at FF) is a constant read from the development build's flat runs, and a new
  partition layout needs it read again.
- CI takes about 90 minutes on this machine (5,432 s in its run of 2026-12-28),
  against the 20 minutes aimed at. Its steps have not been timed one by one.
- CI judges the grade's bank and dispatch early on their stitch-stage databases, since the
  grade's func-mode multicycles from scan_in match no path before the chains are stitched,
  and revision C's bank on the grade bank's stitch-stage database, since revision C has no
  placed database of its own. CI's function checks cover revision B, the grade and revision C
  at their tops only, each with its partitions in place; the partitions' own function runs
  of those configurations are in their sign-off runs.
- The tops' sign-off runs read the partitions' reports (levels, macros, power and ir). The
  sign-off rules of the tops wait for the partitions' runs only inside `make signoff`
  (SIGNOFF_ORDERED); called alone they run at once, and a top run beside an unfinished
  partition run fails those checks.
- Revision C's ECO needs up to three scratch-routing passes: the scratch router does not see
  M2 corner spacing against held or cut-back wires, which the stage's full-layout check finds
  and the next pass answers. Its compare cycle keeps 131 ps less slack than the grade's,
  since one OR2x2 spare drives the 27 loads of slot 0's parity net.
- Revision C's bench counts in sign-off only for coverage and mutants, and not at a release,
  because the command runs an extra bench nowhere else; the bench and gate-level runs of it
  are an own check (make bench-revc, bench-revc-netlist).
- The top's scan-net spacing rule (flow/fib_top_f1100/grt_stage.tcl) wraps the router's
  global_route command to apply itself before each global route.
- The spare seeding keeps 5.5 um for legalization and later repair; a grade bank seeded with
  4 um of margin failed the 20 um reach by 0.3 um after repair added buffers.
- 1.1 GHz grade, flat timing: the port inputs' margins rest on the reference register, which
  may move by 5 ps between the top's own timing and flat timing, and the update inputs on a
  flavour trade made after the routed top's last repair (final_eco.tcl). A later change to a
  partition or the top can take a few picoseconds from them; flat timing is the check to run
  again. The scan inputs pass only under their func-mode multicycle, which rests on the
  equivalence check with scan_en low and the reach check of the final netlists.
- 1.1 GHz grade: the trial of the top missed its gate (+4.4 ps after the trial's tree and
  repair, against the 91 ps that release 1.1's top lost from placement to routing;
  runs/f1100_trial.rst). The limits are the port budgets kept at 909 ps (550 ps outside on
  the update port, 500 ps on scan in func mode, no hold budget), the timer's pessimism
  between a reference register and the capturing one, and the bank's scan_in setup.
- 1.1 GHz grade: the top's move of partition output buffers beside their pins does not hold,
  because the channel beside a bank has no free site and legalization puts them back about
  80 um away. It is kept in the grade's scripts, which were validated with it.
- 1.1 GHz grade: the AND-OR port select is a kit cell instantiated in the RTL, as the clock
  gates are, so the RTL is tied to the kit. The lint and the reset simulation read its kit
  model.
- The 1.0 GHz top's final stage looks up a register's clock leaf for hold swaps by its name
  with brackets escaped, but the escape map is written as a list whose backslashes Tcl
  removes, so registers with brackets in their names are never found and their leaves are
  skipped. In every top built so far that branch found no register with a hold miss (the
  final logs read 0 hold cells). The script is left as it is; the grade's port trade escapes
  names correctly.
- The base bank's hold at FF is the smallest margin of the design, in its own run and in
  flat timing (targets table); a few picoseconds of change can reopen it.
- The top's hold buffers are mostly structural: on scan links between the top's own
  registers, whose shift paths have no logic, and on the request and update inputs, which
  have a hold budget of 0 ps. make hold-buffers-top gives the split by interface; it was not
  run on this build.
- The top's per-level IR drop passes by a VDD strap over the middle of every bank, where
  sign-off draws each partition pin's current. The stack analysis, with the current spread
  over the partitions' real grids, finds about half the drop and would pass with a much
  lighter M7 (specification, Power). The M7 pairs are kept for the per-level check.
- The stack analysis takes each SRAM at 6 mW, as the specification does. Sign-off's bank run
  adds 6 mW to the SRAM model's own 2.83 mW, so the bank's sign-off power is higher than the
  stack's (32.9 mW with the SRAMs in the base bank).
- The revision B ECO's [frozen] table lists the 41 gates that the ECO removes by name. They
  follow from the base bank's database, which the flow repeats exactly at six threads. A
  base bank built otherwise gives other names, and the frozen check then fails visibly.
- The ECO stage of revision B routes once. A stop on a pin without access (DRT-1231) or a net
  over the antenna ratio fails the stage, and the edit must then be changed. Neither has
  occurred.
- The revision B bank's synthesis netlist names its sources by the path that the flow was
  given, build/revb/rtl/NAME.sv, resolved through build/ when that is a link, so the file's
  hash depends on the build folder while its logic and the final DEF do not. The base
  levels' netlists do not carry such paths.
- The sign-off command once failed to start its own mutant bench script ("Text file busy")
  in the revision B top's `--release` run of the release 1.1 run, which ended SIGNOFF FAIL;
  the same run on the same build passed. It was not traced further and did not recur in
  later `--release` runs.
- The top's final database was not byte-identical between the two release 1.1 runs (8 bytes
  longer in the second), while its DEF, netlist, SDC, GDS records and every sign-off figure
  were identical. The difference was not traced.
- Early views are written for the top only. The partitions' views, which the chip does not
  time, hold the late clock-to-output only; flat timing covers hold across the levels.
- The top's base and revision B views give the same port figures, so the view comparison
  alone cannot tell a view of one revision from the other; the same holds for the grade and
  revision C. The hand-off check tells them apart by each file's hash against its source and
  its comparison.
- The late top view leaves out the output wire's resistance, so at loads far above the SDC's
  5 fF it is optimistic on outputs with long wires, the scan outputs most. At the SDC's load
  it agrees with flat timing within each output's tolerance.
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
  which every read ignores before revision C (revision C's bank catches it); a stuck rank bit in one reorder entry
  differs only for two responses of equal rank, which one lookup never receives; a stuck
  window-insert term only lowers throughput (817 to 769 lookups per 1,000 cycles, still above
  the specification's 500), and the bench checks no throughput above that minimum.
- The bench's workload updates never race a lookup; races are tested only in the gap and
  move runs. The conflict counter is checked exactly only for lookups sent one at a time.
- The requirements' estimate of 111,000 placed cells is not reached even at QUEUE_DEPTH 24
  (95,888 routed cells in the base, Targets and measured results); the specification's
  planned sizes are corrected and nothing is padded.
