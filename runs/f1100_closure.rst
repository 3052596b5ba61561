Closing the grade's flat timing
===============================

Release 2.0 signed off the grade's three configurations, but its flat timing failed at SS
on the scan inputs (-86.7 and -17.4 ps) and the update inputs (-6.4 ps), and at FF on a
request input's hold (-0.9 ps). This record covers the work on those classes after
release 2.0: the split of the port gap, the scan input exception, the unloaded dispatch
buffer and the routed attempts, each judged by flat timing on its final database.

Port gap split
--------------

scripts/port_gap.tcl times the top alone as its own sign-off does: the release 2.0 run's
final database and extracted parasitics of the top (build/signoff/fib_top_f1100), the
partitions' views, the kit libraries with the clock gate's arc read without its condition,
and the grade's constraints in func mode. It gives the top's sign-off figures again (+4.0 ps
setup at SS on upd_key[91], +1.7 ps hold at FF on req_key[113]). The flat figures are the
release 2.0 run's make flat-timing-f1100 reports. Both reports expand the clock paths.

.. list-table:: Update input setup at SS, upd_key[91] into u_update_buffer.out_data[123] (ps)
   :header-rows: 1

   * - part
     - top alone
     - flat
     - flat worse by
   * - reference register
     - u_counter_block.miss_count[5]
     - u_dispatch/u_lookup_buffer.g_entry[1].data[130]
     -
   * - mean register arrival
     - 474.5 (1,005 top registers)
     - 477.5 (26,317 registers)
     - 3.0
   * - reference register, late arrival
     - 505.7
     - 516.1
     - 10.4
   * - of which late minus mean
     - 31.2
     - 38.6
     - 7.4
   * - data, port to D
     - 245.8
     - 245.7
     - -0.1
   * - capture clock, early arrival
     - 444.4
     - 444.4
     - 0.0
   * - slack
     - +4.0
     - -6.4
     - 10.4

.. list-table:: Request input hold at FF, req_key[113] into u_request_buffer.skid_data[125] (ps)
   :header-rows: 1

   * - part
     - top alone
     - flat
     - flat worse by
   * - reference register
     - u_update_buffer.out_data[137]
     - u_bank0/u_queue.entry_data[1762]
     -
   * - mean register arrival
     - 306.6
     - 306.8
     - -0.2
   * - reference register, early arrival
     - 287.3
     - 284.7
     - 2.6
   * - of which early minus mean
     - -19.3
     - -22.1
     - 2.8
   * - data, port to D
     - 49.8
     - 49.9
     - -0.1
   * - capture clock, late arrival
     - 327.0
     - 327.0
     - 0.0
   * - slack
     - +1.7
     - -0.9
     - 2.6

Both gaps lie wholly in the reference arrival. The budgets count from the register nearest
the mean of early and late arrival, but a port path launches at that register's late
arrival for setup and its early arrival for hold, and clock reconvergence pessimism removal
gives a port path no credit for the tree it shares with the capture register. The flat
session picks a partition register whose clock passes a clock gate and more cells, so its
arrival spreads 77 ps between early and late at SS against 62 ps for the top's register.
The rest is the mean of every register standing 3.0 ps later than the top's own at SS. The
capture clock and the data agree to 0.1 ps.

The top's own targets on its port inputs follow from the split plus the 5 ps by which the
reference may move: setup at SS at least 10.4 + 5 = 15.4 ps, taken as 16 ps, and hold at FF
at least 2.6 + 5 = 7.6 ps, taken as 8 ps.

The update window
-----------------

In the same top the update inputs have far more hold than they need. upd_key[91] holds
+51.0 ps at FF, +76.0 ps at TT and +132.6 ps at SS, and the worst update hold is +16.8 ps at
FF (skid_data[20]). The path carries five RVT hold buffers and its input buffer, 169 ps at
SS. Repair placed them against an FF hold of -41.4 ps with the placement's parasitics and
the 15 ps repair margin. On the routed top the data reads 22.6 ps slower at FF and the final
clock balance moved the capture register 8 ps closer to the reference, so about 40 ps of FF
hold was left over. A BUFx2 is about 2.5 times slower at SS than at FF, so that surplus is
worth some 100 ps of setup.

The change named before routing was a flavour trade on the routed top
(flow/fib_top_f1100/final_eco.tcl, after the release's ECO loop): each cell on an update,
request or result-ready input path below 16 ps of setup at SS takes a faster flavour, kept
only if every path through it still holds 8 ps at FF and no slew limit is broken, and each
cell on such a path below 8 ps of hold at FF takes a slower flavour while every path
through it keeps 16 ps of setup. Footprints and pins do not change, so the wires stay as
routed. Expected gain on the update class: the port select cell (AO22, RVT) alone some 10
to 14 ps at SS, and the shared hold buffers up to the 8.8 ps of FF hold left on the worst
update path, some 20 ps at SS. The request class cannot gain much this way, since its hold
buffer is RVT already. Its flow-mode hold budget was set 15 ps below the sign-off budget,
so that repair gives it 15 ps more delay, against the 12.8 ps that its FF hold lost between
repair and sign-off in release 2.0. Its setup at SS was +80.6 ps.

The scan input exception
------------------------

In func mode scan_en is held low and no scan flop samples SI, but the kit's scan flops
check SI at every clock edge, which put the scan inputs of the upper banks at -86.7 and
-17.4 ps in flat timing. The grade's three constraint files now give the paths from the
scan_in ports a multicycle of 10 for setup and 9 for hold in func mode only. The ports
keep their 500 ps budget and their hold at the launch edge, shift mode times the same
paths at 10 ns, and the scan outputs stay timed in func mode. Release 1.1's constraints are
unchanged.

The exception rests on two facts. Sign-off's equivalence check of each configuration, run
with scan_en low, finds no register whose next state depends on scan_in. And
scripts/scan_in_reach.py (make scan-in-reach-f1100, one of the grade's own checks) finds
that each scan_in bit reaches only buffers and exactly one scan flop's SI pin, through the
partition pins into each partition's netlist. On the release 2.0 netlists it passed with 12
bits (4 to 7 buffers each, first flops such as u_bank3/u_queue.input_key[99] for
scan_in[7]). On a copy of the dispatch netlist with the D pin of upd_key_q[5] moved to the
net of the dispatch's scan_in buffer it failed::

    scan_in[8]: FAIL, D of u_dispatch/upd_key_q[5]$_DFF_P_ (SDFHx1_ASAP7_75t_L); reached 6 buffers, u_dispatch/scan_in[0], SI of u_dispatch/enable_update_q$_SDFF_PN0_
    scan-in-reach: FAIL, 1 of 12 bits

The unloaded dispatch buffer
----------------------------

The scan stage swaps each flop for its scan twin and ties SI to the flop's own output until
the chains are stitched, so that the output carries the load of one scan input. In the
grade's dispatch global placement's repair put a buffer (place2586, BUFx2) between
u_crossbar.g_bank[3].key_q[30]'s output and its own SI. Stitching moved that SI to the
previous flop of its chain and left the buffer driving nothing, which flat timing then read
as an unannotated driver. The databases show the buffer loaded up to 10_cts.odb and
without a load from 11_stitch.odb on. The stitch stage now removes any buffer left without a
load on a former scan input net, and any buffer before it left so in turn, where a level
sets remove_unloaded_scan_buffers; the grade's dispatch sets it. A stitch of the release 2.0
run's clock-tree database with the setting removed place2586 and nothing else (25,065
instances against 25,066). The final databases of release 1.1's bank, dispatch, top and
revision B bank hold no cell without a load, so release 1.1 has no such buffer.

Attempts
--------

Each candidate was judged by flat timing of its final database (scripts/flat_timing.py on the
flow's final netlist and extraction, the partitions as noted) and by the top's own timing
(scripts/port_gap.tcl on the same files). Global route served only to follow a run. A1 to A4
were built in scratch clones on the release 2.0 run's partition views, so that they compare
with the release top. D1 is the development build itself, on the grade's dispatch rebuilt
with the stitch fix, and its sign-off run is recorded below. Six threads a stage, except the
dispatch rebuild (eight).

.. list-table:: Port classes in the top's own timing (ps; setup at SS, hold at FF)
   :header-rows: 1

   * - attempt
     - change
     - update setup
     - request hold
     - request setup
     - scan_out setup
   * - release 2.0
     - none
     - +4.0
     - +1.7
     - +80.6
     - +14.7
   * - A1
     - the release 2.0 top's final stage run again with the port window trade at 16 and 8 ps
     - +19.8
     - +5.1
     - +80.6
     - +14.7
   * - A2
     - whole top again, with the request inputs' flow hold budget at -15 ps
     - +12.7
     - +6.9
     - +66.5
     - -8.4
   * - A3
     - budget at -25 ps, window at 20 and 12 ps, partition output buffers moved beside their pins
     - +22.6
     - +36.7
     - +43.0
     - -12.4
   * - A4
     - A3 with every wire over 60 um given a repeater at repair
     - +18.6
     - +41.5
     - +65.9
     - +31.7
   * - D1
     - A3's scripts on the rebuilt dispatch
     - +21.2
     - +39.8
     - +31.1
     - +17.8
   * - D2
     - A4's scripts on the rebuilt dispatch, the grade's scripts at this record
     - +19.3
     - +41.8
     - +37.9
     - +30.4

.. list-table:: Flat timing of each candidate (ps)
   :header-rows: 1

   * - attempt
     - partitions
     - SS setup
     - TT setup
     - FF hold
     - update inputs at SS
     - request hold at FF
     - bank 1 scan_out at SS
     - verdict
   * - release 2.0
     - sign-off files
     - -86.7
     - +11.2
     - -0.9
     - -6.4
     - -0.9
     - +34.6
     - FAIL
   * - A1
     - sign-off files
     - +9.4
     - +101.4
     - +2.5
     - +9.4
     - +2.5
     - +34.6
     - PASS
   * - A2
     - sign-off files
     - +1.9
     - +81.7
     - +3.7
     - +1.9
     - +3.8
     - +11.4
     - PASS
   * - A3
     - release 2.0 views' netlists and parasitics
     - +1.6
     - +73.8
     - +3.7
     - +18.0
     - +16.8
     - +1.6
     - PASS
   * - A4
     - release 2.0 views' netlists and parasitics
     - +19.4
     - +114.9
     - +3.7
     - +19.4
     - +18.9
     - +40.9
     - PASS
   * - D1
     - flow builds (make flat-timing-f1100 FLAT_DIR=build)
     - +15.3
     - +109.5
     - +3.7
     - +15.3
     - +17.4
     - +70.0
     - PASS
   * - D2
     - flow builds (make flat-timing-f1100 FLAT_DIR=build)
     - +23.2
     - +106.4
     - +3.7
     - +23.2
     - +17.1
     - +34.3
     - PASS

The FF hold of +3.7 ps from A2 on lies inside the banks, as in the bank's own sign-off. From
A1 on the scan inputs read some 8,100 ps of setup under the multicycle. D1 and D2 read
no unannotated driver, where every earlier top read one (place2586).

Per class: the scan inputs were closed by the exception, without a routed attempt. The
update inputs met their margin at A1, A3, A4 and D1, and missed it at A2 (+12.7 ps), where
the window trade worked on the router's parasitics and sign-off's extraction read 3.5 ps
less, which set the stage's own margins 4 ps higher. The request inputs' hold missed its
margin at A1 (+5.1 ps) and A2 (+6.9 ps), where flavour swaps and a 15 ps flow budget left too
little, and met it from A3 on. The scan outputs, which no change aimed at before A3, varied
with routing: bank 1's 110 um wire to the south pins was 27 ps slower in A3 than in the
release top, and the partition output buffers could not stand beside the pins, because the
channel beside a bank has no free site; the legalizer put them back 80 um below. A4's
repeater on every wire over 60 um gave +31.7 ps, and D2 +30.4 ps on the rebuilt dispatch. A4's
scripts are the grade's. The partition output buffer move stays in them, although its
buffers do not stay beside the pins. A4 and D2 carry 217 and 206 more cells than A3 and D1,
most of them the repeaters.

D2's routed top with its partitions is drawn in runs/fib_top_f1100_routed.png (make
pictures-f1100 in the release 2.1 run, whose grade top is byte-identical to D2; the picture
of D2 made on the development build was the same file).

Sign-off on the development build
---------------------------------

The grade's bank and dispatch and the tops D1 and D2 were signed off on the development
build with ``signoff run NAME -j 2`` (partitions) and ``-j 6`` (tops), without --record,
since the new exceptions change recorded figures and these are not release runs.

.. list-table::
   :header-rows: 1

   * - configuration
     - verdict
     - setup at SS, hold at FF (ps)
     - failed checks
   * - fib_bank_f1100
     - SIGNOFF FAIL, 27 passed
     - +92.4, +3.7
     - record: exceptions 4, recorded as 2; excepted endpoints 4, recorded as 0; multicycles not yet recorded
   * - fib_dispatch_f1100 (rebuilt)
     - SIGNOFF FAIL, 26 passed
     - +60.4, +12.1
     - record, as for the bank
   * - fib_top_f1100 D1
     - SIGNOFF FAIL, 28 passed
     - +17.8, +15.8
     - record (exceptions 10, recorded as 8), levels (the partitions' reports say FAIL)
   * - fib_top_f1100 D2
     - SIGNOFF FAIL, 28 passed
     - +19.3, +14.2
     - record (exceptions, and cell area 1,028.4 against 977.05 um2 and wire length 73,202 against 75,556 um, outside their tolerances), levels

Every other check passed, the exceptions check among them, which notes that the scan_in
multicycles are left to the project's proof. The equivalence check notes that it compared
with scan_en at 0 only, which is the case that the proof needs. The failed checks are
those that a --record run rewrites, and the levels check that reads the partitions'
verdicts. These runs do not sign anything off; the release 2.1 run does, with --record, from
a clean clone. Its dispatch was to be routed at six threads, where this one was routed at
eight, and its top was expected to differ from D2; it did not (below).

On D2 the grade's own checks that its changes touch read: SLVT 5.52% at the top and 14.10%
in the dispatch, floorplan checks 7 of 7 at the top and in the dispatch, scan input reach
PASS on 12 bits, scan shift PASS at the top (12 chains, 26,570 flops) and in the dispatch (2
chains, 5,480 flops), the four-state reset simulation of the final netlists PASS in both
reset orders, stack IR drop 5.762 mV VDD (0.823%) and 5.155 mV VSS (0.736%) against 3%, and
flat timing as above. The bank's checks and the reset simulation of the RTL were not run
again, since neither the bank nor the RTL changed. The final stage was run once more on D2's
routed database after the port trade named its output pins from the timing path instead of
taking Y, and gave a byte-identical DEF and netlist (66 swaps, port setup +1.1 to +20.0 ps in
the stage's own timing).

The release 2.1 run
-------------------

The release 2.1 run (run records, Release 2.1 run), one make signoff on a clean clone of
commit 8895b38, routed the grade's dispatch at six threads and gave the same final DEF and
netlist as the development build's at eight, and a top byte-identical to D2. Its sign-off
runs passed with --record and --release at every grade level, and make flat-timing-f1100
passed with the figures given above for D2: SS +23.2 ps (the update inputs), TT +106.4 ps,
FF hold +3.7 ps (inside the banks), the request inputs' hold +17.1 ps at FF, no unannotated
driver. signoff/pending's row flat-timing-f1100 was removed after that run.
