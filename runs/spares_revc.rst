Spare cells and revision C, development runs
============================================

These runs build the 1.1 GHz grade again with spare cells and try revision C's metal-only
ECO on the new grade bank. They ran on the development build folder of this session (six
threads a stage unless given), from commits 5680ede to the commit that adds this record.
Release 3.0's run has not been made yet, so no figure here is a release figure.

Grade bank with spares
----------------------

The grade's bank is now built in full from the grade's RTL (synthesis 11,618 cells, against
11,623 for the revision B bank at 1,000 ps) on the revision B bank's outline, pins and SRAM
places, with the core width fixed at 140.940 um. The first build seeded its clusters to reach
16 um. The routed bank then failed the 20 um reach of the spare-cells check by 0.3 um: four
cells that repair had added after the stage stood up to 20.3 um from their nearest complete
cluster (``wire2671``, a BUFx4f, to spare_11), against 18.5 um at detailed placement. The
seeds now aim at 14.5 um, which gives 31 clusters in the bank.

.. list-table:: Grade bank, second build (build/fib_bank_f1100, signoff run build/signoff/fib_bank_f1100)
   :header-rows: 1

   * - figure
     - value
   * - sign-off
     - SIGNOFF PASS, 27 passed (frozen, antenna, rebuilt, levels, goals, faults, record not applicable)
   * - setup at SS, hold at FF
     - +103.2 ps, +6.6 ps (release 2.1's revision B bank at 909 ps: +92.4 ps, +3.7 ps)
   * - power
     - 48.78 mW
   * - spares
     - 31 clusters of 22 cells, all complete, 682 cells, 88.6 um2, 2.87% of 3,083.7 um2 of other cells
   * - farthest cell from a complete cluster
     - 17.7 um (limit 20 um), ties and open outputs pass
   * - floorplan check
     - 7 of 7, utilization 53.9% without spares (target 53% within one point)
   * - SLVT share, scan shift
     - 8.35%; 2 chains of 4,958 flops shift, 62 spare flops apart

A repeat of the bank's stages from detailed placement at six threads, caused by a stamp
whose date was renewed by hand, gave the same netlist and parasitics (only the date line of
the SPEF differs), so the sign-off run above stands for the final database.

Grade dispatch with spares
--------------------------

The dispatch's first build with spares (setup +46.6 ps, hold +12.9 ps in the flow) failed
sign-off's electrical check: 32 pins over the 320 ps slew limit, all loads of net2425, a
BUFx10 with 72 loads over 212 um of wire, which reached 379 ps at SS. Placement's parasitics
had given 124 ps, so a slew margin in repair could not have caught it. The grade dispatch's
repair now keeps every net to 64 loads (flow/fib_dispatch_f1100/place.tcl). The second build
routed at +38.1 ps setup at SS and +9.5 ps hold at FF in the flow's own timing, with 33
clusters (726 spares, 94.3 um2, 2.34% of its other cells), the farthest cell 18.1 um from a
cluster, utilization 51.9% without spares (floorplan check 7 of 7) and an SLVT share of
13.88%. Its sign-off run (build/signoff/fib_dispatch_f1100) gave SIGNOFF PASS with 26
checks passed, +38.1 ps of setup at SS, +9.5 ps of hold at FF and 5.51 mW, against +60.4 ps
and +12.1 ps in release 2.1.

Grade top with spares, trial
----------------------------

The top legalizes its moved port and partition buffers before the spares are seeded,
because some of them lie in the blocked channels beside the dispatch until legalization
moves them out. Seeding on the unlegalized cells found no cluster place within reach of
such a buffer at (203.0, 199.0) um, and the greedy step then repeated without end. spares.tcl
now stops with that cell's place instead.

A trial of the top on the views of the second bank and the first spare dispatch gave 34
clusters (748 cells, 97.2 um2), the farthest cell 13.1 um from a seed, and setup at SS of
-34.4 ps after repair and -27.3 ps at global route, against -22.2 ps and 0.0 ps in release
2.1's top. Its final stage, with the port trade, ended at -37.7 ps setup at SS and +10.2 ps
hold at FF in the flow's own timing. The failing endpoints are the scan outputs of the north
banks (scan_out[3] -37.7 ps, scan_out[7] -22.4 ps), the class whose 200 um wires the 60 um
repeater limit closed in release 2.1, and two bank inputs (-2.8 and -1.4 ps); the update and
request inputs meet their margins. The top's closure with spares is open, and it must be
built again on the second dispatch's views.

Revision C's edit
-----------------

scripts/revc_edit.py finds each slot's parity net in the routed grade bank by simulation of
512 random patterns, as the one net whose value is the parity of the row register's word
bits 26:0 or its complement and which no other such net drives. Slots 0, 1 and 3 carry the
bad polarity and slot 2 the good one, so the edit takes an OR5 and an OR2 (bad) or a NOR5 and
an AND2 (good) from one cluster per slot, eight spares in all, and moves every load of the
parity net to the new gate.

.. list-table:: Revision C's edit on the second grade bank (build/fib_bank_revc/logs/edit.log)
   :header-rows: 1

   * - slot
     - parity net
     - loads moved
     - spares
   * - 0
     - _06842_ (bad)
     - 27
     - spare_00_OR5x1, spare_00_OR2x2
   * - 1
     - _06782_ (bad)
     - 4
     - spare_24_OR5x1, spare_24_OR2x2
   * - 2
     - _06812_ (good)
     - 3
     - spare_09_NOR5xp2, spare_09_AND2x2
   * - 3
     - _06752_ (bad)
     - 2
     - spare_16_OR5x1, spare_16_OR2x2

The reserved bits come from nets that carry the row register's true value, which for most
bits are the write-data nets of the result SRAM. None of the 32 nets that the edit changes
has wiring on M5, V4, V5 or M6.

Metal-only routing attempts
---------------------------

The stage (flow/common/eco_metal.tcl) holds every unchanged net as special wiring and routes
the new branches in a scratch session. Each attempt takes some 25 minutes, most of it in the
router's 64 iterations when it does not converge.

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - attempt
     - change
     - result
   * - 1
     - all branches on M2 to M4, spares from the nearest clusters (two slots in cluster 0)
     - 11 router violations: 7 end-of-line faults at the SRAM pin wd_in[61] on the buffered write-data net net1560, and 4 shorts near clusters 0 and 25
   * - 2
     - one cluster per slot, second bank (31 clusters)
     - 11: 7 end-of-line faults at wd_in[30], 4 shorts near cluster 9
   * - 3
     - nets within 1 um of the spares taken and without held wiring routed again whole (276 nets); the kept wire's shapes within 0.5 um of an SRAM made obstructions
     - 2 router violations (a short against a clock net by the SRAM and a cut short); held layers unchanged; the compare step then refused the rerouted nets, which it did not yet know
   * - 4
     - as 3, SRAM nets never rerouted, kept shapes within 3 um of an SRAM made obstructions, the full-layout check made the judge
     - 7 router violations (end-of-line at an SRAM pin, where the scratch session takes the pin off its net), and 10 new markers in the full-layout check on M4: end-of-line and corner spacing between rerouted nets (net2167, net3167) and held wires, which the scratch router did not see
   * - 5
     - as 4 on M2 and M3 only, nets with M4 wiring held (123 nets routed again whole); kept wire shapes above M3 made obstructions
     - 5 router violations, shorts and a spacing fault on M2 and M3 against a clock net, VDD and held nets by clusters 16 and 9, and 5 new markers in the full-layout check; M5, V4, V5 and M6 unchanged, all 163 changed nets connected

No attempt has given a clean layout yet, so fib_bank_revc and fib_top_revc have no routed
database, sign-off or mask list in this record. The held layers stayed unchanged in every
attempt that reached the compare step. The causes left are the spares' pin access under the
held M2 and M3 wiring of the hit-term region, and the scratch router's blindness to some
M4 rules against special wiring.

Revision C's bench
------------------

The sign-off command runs an extra bench only for coverage and mutants, so scripts/bench_revc.py
runs the revision C bench's three runs (parity_cases, reserved_bits, clean_words) on the RTL
and on the final netlists with the kit's cell models, from a random start state.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - make bench-revc (revision C's RTL)
     - PASS, all three runs (1 min 49 s)
   * - make bench-revc-grade (the grade's RTL)
     - parity_cases and reserved_bits end in BENCH FAIL as they must ("hit 1 class 1 next_hop 00001f, expected hit 0"), clean_words passes
   * - make bench-revc-netlist-grade (the grade's netlists with spares)
     - the same two runs fail as they must, clean_words passes (7 min 22 s)
   * - a bank netlist written from the fifth attempt's final DEF, with the grade's top and second dispatch
     - PASS, all three runs (8 min 31 s); this shows the edit's logic at gate level, but it is not the stage's output

make bench-revc-netlist has not run, because the stage has written no final.v.

The grade bank with spares, routed (development build, scripts/layout_png.tcl):

.. image:: fib_bank_f1100_routed.png
