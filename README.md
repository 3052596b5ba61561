# Lobaye-FIB

Lobaye-FIB is the IPv6 host-route exact-match lookup engine of a core router ASIC. It holds
4,096 /128 and /64 entries in a two-choice cuckoo table of four banks, each a queue and five
256x128 SRAMs, and answers lookups in request order from a dispatch partition that hashes,
issues and reorders. It is built in ASAP7 at 1.0 GHz as a top with one dispatch partition and
four bank partitions. The specification is in doc/ (start at doc/index.rst).

![routed top](runs/fib_top_routed.png)

## Release 1.0

Release 1.0 is signed off in both revisions at every level. One `make signoff` on an empty
build folder from a clean clone of commit 430e9f1 (7,523 s, six threads a stage) built the
base and revision B of every level to GDS, ran the sign-off command on all five
configurations with `--record`, and ran every one of the project's own checks. All five
configurations gave SIGNOFF PASS, every own check passed, and `signoff run --release` then
passed on each configuration. signoff/pending is empty. The commits after 430e9f1 carry the
run records and documents only. Run record: runs/closure_runs.rst (Release run).

| revision | fib_bank | fib_dispatch | fib_top | differs from the base by |
|---|---|---|---|---|
| base | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | |
| revision B | SIGNOFF PASS (fib_bank_revb) | the base dispatch, signed off by its base run | SIGNOFF PASS (fib_top_revb) | a probe whose row an update writes during its read cycle is dropped and replays from its queue entry, so moves need no software fence |

Revision B's bank is an ECO of the routed base bank (make build/fib_bank_revb/final.gds):
the patched RTL is synthesized with the base settings, the registers whose next state
differs are found by a per-register equivalence run, and their cones are copied into the
routed database. It added 137 cells, moved none and removed 41 (goal: added plus moved at
most 400), with no new flop. Macro placement, the outline, pins, pin order, ports, the clock
tree and the placement of every other cell are frozen and checked ([frozen] in
signoff/fib_bank_revb.toml). The routed revision B bank is proved equal to its resynthesized
netlist (equiv) and to the patched RTL (rtl). Revision B's top is the base top's layout
with the revision B bank's views and GDS.

## Targets and measured results

Figures come from the release run (build/signoff/CONFIGURATION/report.json, make
flat-timing and make flat-timing-revb) unless the run column names another. Timing is at the
sign-off corners with 5% derates; paths through the SRAM rest on its typical-only view,
derated by 10%, and are estimates. The top is timed by the partitions' Liberty views; flat
timing of all levels together is the project's own check.

| target | specification | base | revision B | run |
|---|---|---|---|---|
| setup at SS, func | no negative slack | bank +133.0 ps, dispatch +48.6 ps, top +44.2 ps; flat +39.3 ps | bank +138.4 ps, top +44.2 ps; flat +38.7 ps | sign-off runs; make flat-timing, flat-timing-revb |
| hold, every corner | no negative slack | bank +3.7 ps (FF), dispatch +10.4 ps (FF), top +11.6 ps (FF); flat +3.7 ps (FF, inside a bank) | bank +3.7 ps (FF), top +11.6 ps (FF); flat +3.7 ps (FF, inside a bank) | sign-off runs; flat timing |
| shift mode | no negative slack | setup at SS: bank +6.65 ns, dispatch +6.57 ns, top +0.41 ns; hold as in func | bank +6.66 ns, top +0.41 ns | sign-off runs |
| partition internal latency | 300 +/- 15 ps at SS, skew under 40 ps | bank 299.1 ps, skew 30.2 ps; dispatch 298.2 ps, skew 22.8 ps | bank 299.3 ps, skew 30.3 ps | sign-off runs (clock_latency_ns, clock_skew_ns) |
| top's own register skew, routed | under 40 ps at SS and FF (closure issue) | 16.1 ps at SS, 23.0 ps at FF | the base top's | build/fib_top/logs/final.log |
| port budget reference | the top's and the flat run's within 5 ps | -0.2 ps (SS), -0.9 (TT), -3.2 (FF) | -0.3 ps (SS), -1.1 (TT), -3.4 (FF) | flat timing |
| partitions' clock spread | | 2.6 ps (SS), 6.2 ps (FF), pin arrival plus view latency | the base top's | build/fib_top/logs/final.log |
| SRAM clocks | 0 to 100 ps before their input flops | 18.7 to 59.3 ps early at SS and FF | the base bank's, clock tree frozen | build/fib_bank/reports/final_clock.rpt |
| clock insertion, flat | at most 595 ps | 486.7 ps (SS), 377.9 (TT), 320.5 (FF) | 486.6 ps (SS), 377.9 (TT), 320.5 (FF) | flat timing |
| clock skew, flat | at most 100 ps | 32.4 ps (SS), 29.8 (TT), 33.3 (FF) | 32.5 ps (SS), 30.1 (TT), 33.6 (FF) | flat timing |
| SRAM input hold (review R2) | no negative slack | +8.6 ps at FF, +59.5 at SS | +12.2 ps at FF, +67.1 at SS | flat timing |
| port budgets | req 400, rsp 450, upd 550 ps, ring 5 ns | met in the top's run and in flat timing | met | sign-off run of the top; flat timing |
| throughput | at least 500 lookups per 1,000 cycles | 817 | 817 | bench test=workload |
| latency without conflicts | at most 18 cycles | 13 | 13 | bench test=workload |
| latency under an update stream | 169 cycles (specification) | 45 | 46 | bench test=update_burst |
| moves without a fence | revision B: every lookup of a present key hits | not allowed (software fences moves) | 0 misses | bench test=move_unfenced |
| ECO size | at most 400 cells added or moved per bank | | 137 added, 0 moved, 0 resized, 41 removed, no flop | sign-off run of fib_bank_revb (goals, frozen) |
| equivalence | final netlist equal to the RTL | every level (equiv, rtl) | bank equal to the patched RTL and its resynthesized netlist | sign-off runs |
| SLVT share | at most 25% per level | bank 8.66%, dispatch 14.12%, top 4.31% (final netlists) | bank 8.95% | scripts/vt_share.py |
| utilization, routed | bank 53%, dispatch 52% | bank 53.5%, dispatch 52.9% | bank 53.6% | scripts/check_floorplan.py |
| die area | bank 13,620, dispatch 8,480, top 75,300 um2 at most | 13,562.4, 8,336.0 and 74,928.4 um2 | the same outlines | sign-off runs (goals) |
| top outline | aspect 1.55 to 1.65, channels at most 12 um | 347.760 x 215.460 um, 1.614:1; widest channel 11.976 um | the same | sign-off run; scripts/check_floorplan.py |
| static IR drop | 2% at the top, 1% in each partition | bank 0.57%, dispatch 0.22%, top 1.54% VDD and 1.51% VSS from the bump array | bank 0.57%, top 1.54% VDD and 1.51% VSS | sign-off runs |
| power (workload, SRAMs at 6 mW) | | bank 47.1 mW each, dispatch 5.0 mW, top 194.7 mW with its partitions | bank 47.1 mW, top 194.8 mW | sign-off runs |
| DRC, LVS | clean | clean at every level (LVS traces metal to cell pins, as the kit has no deck) | clean | sign-off runs |
| scan | chains on every level, one clock each | 12 chains, 26,562 flops, every chain shifts in simulation | the bank's 2 chains shift on the revision B netlist | make scan-shift, scan-shift-bank-revb |
| reset | no control output unknown after reset | passes on the RTL and the final netlists | not run on revision B, whose patch adds no flop and no reset | make reset-sim reset-sim-netlist |
| coverage | 90% lines and branches | 100% | 100% (fib_top_revb) | signoff coverage |
| mutants | 26 of 30, 14 of 20 control | bank 28 of 30 and 20 of 20; dispatch 28 of 30 and 19 of 20; top 30 of 30 and 19 of 20 | bank 28 of 30 and 20 of 20; top 30 of 30 and 19 of 20 | signoff mutants |

Cells per level, sign-off's count (no taps, fill, decap or macros):

| level | synthesis | routed | die (um) | core less macros, cells (um2) | utilization |
|---|---|---|---|---|---|
| fib_bank (QUEUE_DEPTH 24) | 11,574 | 15,662 | 143.100 x 94.776 | 5,877.8, 3,142.1 | 53.5% (target 53%) |
| fib_bank_revb | 11,618 | 15,758 | 143.100 x 94.776 | 5,877.8, 3,152.8 | 53.6% |
| fib_dispatch | 21,641 | 26,417 | 41.364 x 201.528 | 7,811.8, 4,130.6 | 52.9% (target 52%) |
| fib_top (own cells) | 3,713 | 6,728 | 347.760 x 215.460 | | |

Utilization is standard-cell area, taps and the clock tree included, over the core less the
SRAMs (scripts/check_floorplan.py on build/LEVEL/final.odb). Sign-off's utilisation_pct
counts differently (the bank's SRAMs among the cells) and is not the specification's figure.

## RTL freeze

The RTL is frozen as of commit 830f31e (rtl/ has not changed since; the routed runs of this
pass called for no RTL change). An RTL change after it needs a reason from a report, a review
or a failing test, written in its commit message and its run record.

## Test command

    bash .ci/run        # installs what it uses, then: make ci

`make ci` runs the model tests (pytest), `signoff run --only lock,design,bench,coverage,mutants`
for every level (coverage at least 90% of lines and branches), the flow of fib_bank through
global placement with its stage checks, the floorplan check on the placed bank, and
`signoff run --early` on every level.

The whole flow and sign-off are outside CI (2 h 5 min on this machine for both revisions, six
threads a stage, the bank and the dispatch side by side):

| target | does |
|---|---|
| `make build/LEVEL/final.gds` | synthesis, floorplan, placement, scan, clock tree, repair, routing, fill, GDS of a level; the top waits for the partitions' final views |
| `make build/fib_bank_revb/final.gds` | revision B of the bank: patched RTL synthesized, the changed register cones found and copied into the routed base bank, ECO routing, GDS |
| `make signoff` | every level of both revisions to GDS, `signoff run --record` on each of the five configurations into build/signoff/NAME, then `make own-checks` |
| `make own-checks` | the project's own checks: floorplan and utilization on the routed databases, SLVT share, scan shift simulation of every chain, four-state reset simulation, flat timing of each revision |
| `make flat-timing`, `make flat-timing-revb` | flat timing, clock insertion and skew over every register of every level, SRAM input hold (needs the sign-off runs) |
| `make handoff` | the hand-off views of each revision and level into build/handoff/REVISION/LEVEL (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC of each mode), with a completeness check |
| `make model` | the rumur protocol models |
| `make hold-buffers-top` | the top's hold buffers by interface |
| `make pictures` | layout pictures of the final databases, the top drawn with its partitions |
| `make eco-test-bank`, `make eco-test-top` | the ECO stage on a routed level with the trial edit in tests/cases, into build/eco_test |
| `make revb-rtl` | revision B sources: rtl/ copied to build/revb/rtl with eco/revb/rtl.patch applied |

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

- Hold at FF is +11.6 ps at the top, +3.7 ps in the bank (both revisions) and +3.7 ps in
  flat timing inside a bank; a few picoseconds of change can reopen the bank's.
- The top's hold buffers (2,419) are mostly structural: 878 on scan links between the top's
  own registers, whose shift paths have no logic, and 1,447 on the request and update
  inputs, which have a hold budget of 0 ps.
- The top's IR drop passes (1.54%) by a VDD strap over the middle of every bank, where
  sign-off draws each partition pin's current. The VSS straps stand 0.2 um off that point.
- The revision B ECO's [frozen] table lists the 41 gates that the ECO removes by name. They
  follow from the base bank's database, which the flow repeats exactly at six threads. A
  base bank built otherwise gives other names, and the frozen check then fails visibly.
- The ECO stage routes once. A stop on a pin without access (DRT-1231) or a net over the
  antenna ratio fails the stage, and the edit must then be changed. Neither has occurred.
- The top's Liberty views in the hand-off (make handoff) are written like the partitions'
  views, and their clock arcs do not describe the top: at FF the earliest arc (252.5 ps)
  exceeds the latest (144.0 ps). Chip integration should take the flat insertion and skew
  from doc/integration.rst instead. The three SPEF files of a level come from one set of
  extraction rules, as the kit has one.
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
